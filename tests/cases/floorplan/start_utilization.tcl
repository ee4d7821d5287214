# core grown by a tenth in each direction after sizing
set core [$block getCoreArea]
set grow [expr {[$core dx] / 10}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [expr {[$core yMax] + $grow}]]
