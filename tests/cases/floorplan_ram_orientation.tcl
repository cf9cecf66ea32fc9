# RAM of channel 1 mirrored like channel 0
# Expected miss: rams: channel 1

set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend rams [list [$inst getName] $inst]
  }
}
set ram [lindex [lsort -dictionary -index 0 $rams] 1 1]
set location [$ram getLocation]
$ram setPlacementStatus PLACED
$ram setOrient MY
$ram setLocation {*}$location
$ram setPlacementStatus FIRM
