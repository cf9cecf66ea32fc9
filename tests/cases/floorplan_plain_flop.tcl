# Flop left without its scan twin
# Expected miss: scan: extra_flop

set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $master extra_flop]
set core [$block getCoreArea]
$flop setLocation [expr { [$core xMin] + 20000 }] [expr { [$core yMin] + 20 * 270 }]
$flop setPlacementStatus PLACED
