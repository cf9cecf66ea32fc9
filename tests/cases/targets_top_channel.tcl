# Partition 3 moved 4 um east, widening its channel to about 12.3 um
# Expected miss: channel_max_um

set part [$block findInst u_part3]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation [expr { $x + 4 * [$block getDbUnitsPerMicron] }] $y
$part setPlacementStatus FIRM
