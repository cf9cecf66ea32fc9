# RAM row of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Find the RAMs, one per channel in name order
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PART_MACRO_MASTER) } {
    lappend rams [list [$inst getName] $inst]
  }
}
set rams [lsort -dictionary -index 0 $rams]
set orients $::env(PART_MACRO_ORIENTS)
if { [llength $rams] != [llength $orients] } {
  utl::error FLW 901 "Found [llength $rams] $::env(PART_MACRO_MASTER) instances, expected [llength $orients]."
}

# Cut the core into channel slices on the site grid
set core_width [expr { [$core xMax] - [$core xMin] }]
set slices [llength $rams]
set edges {}
for { set slice 0 } { $slice <= $slices } { incr slice } {
  set sites [expr { int(round(double($core_width) * $slice / $slices / $site_width)) }]
  lappend edges [expr { min([$core xMin] + $sites * $site_width, [$core xMax]) }]
}

# Place each RAM flush with the north edge, its pins toward its pair's column.
# The pin edge then moves into the column until a global routing gcell line
# lies PART_PIN_EDGE_INSET inside it, so that the gcell holding the pins
# lies outside the RAM. Where that gcell lay mostly over the RAM (0.52 of
# its 0.57 um at channel 2), the router came down M5 over the RAM and ran
# M4 through its obstruction and supply shapes to the pins (run part-23).
set gcell [expr { round($::env(PART_GCELL) * $dbu) }]
set inset [expr { round($::env(PART_PIN_EDGE_INSET) * $dbu) }]
set channel 0
foreach entry $rams orient $orients {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set width [$master getWidth]
  set y [expr { [$core yMax] - [$master getHeight] }]
  if { $orient eq "MY" } {
    set edge [expr { [lindex $edges $channel] + $width }]
    set edge [expr { int(ceil(double($edge - $inset) / $gcell)) * $gcell + $inset }]
    set x [expr { $edge - $width }]
  } else {
    set edge [expr { [lindex $edges [expr { $channel + 1 }]] - $width }]
    set x [expr { int(floor(double($edge + $inset) / $gcell)) * $gcell - $inset }]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "RAM of channel %d: %s %s at (%.3f, %.3f)" $channel \
    [lindex $entry 0] $orient [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr channel
}

# Keep M6 free over the RAM row for the top's through-bus, except for the
# supply strap pair along the north edge
set row_bottom [expr { [$core yMax] - [[[lindex $rams 0 1] getMaster] getHeight] }]
set strap_band_bottom [expr { [$core yMax] - int(round($::env(PART_NORTH_STRAP_BAND) * $dbu)) }]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] $row_bottom [$die xMax] $strap_band_bottom
odb::dbObstruction_create $block $m6 [$die xMin] [$core yMax] [$die xMax] [$die yMax]
puts [format "M6 kept free from y %.3f to %.3f and above %.3f" [expr { double($row_bottom) / $dbu }] \
  [expr { double($strap_band_bottom) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
