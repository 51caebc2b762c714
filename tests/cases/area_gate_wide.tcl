# CORE AND DIE ONE SITE WIDER THAN THE GATE GIVES
set widen [[[lindex [[block] getRows] 0] getSite] getWidth]
set core [[block] getCoreArea]
set die [[block] getDieArea]
[block] setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widen}] [$core yMax]]
[block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
