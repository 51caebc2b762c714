# CORE AND DIE ONE SITE WIDER
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set core [[block] getCoreArea]
set die [[block] getDieArea]
[block] setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $site_width}] [$core yMax]]
[block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
