# CORE AND DIE NARROWED TO AN ASPECT OF 1.4
set core [[block] getCoreArea]
set die [[block] getDieArea]
set narrow [expr {round([$core dy] / 1.4)}]
set cut [expr {[$core dx] - $narrow}]
[block] setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]
[block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]]
