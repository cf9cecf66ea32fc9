# Die made taller, 183.06 x 146.45 um
# Expected miss: aspect

set die [$block getDieArea]
set height [expr { int([$die dy] * 1.2) }]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMin] + $height }]]
