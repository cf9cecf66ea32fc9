# Partitions and DQ state RAMs

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]

# Place the partitions west to east with channels between them
foreach place [dict get $geometry parts] {
  lassign $place inst x y
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Stack the RAMs in the middle of the top region with their pins facing
# west, so that the area beside the first partition's pins stays free
set x [dict get $geometry ram_x]
set y [dict get $geometry ram_y]
set gap [dict get $geometry ram_gap]
foreach inst [dict get $geometry rams] {
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f, %.3f)" [$inst getName] $x $y]
  set y [top_snap [expr { $y + double([[$inst getMaster] getHeight]) / $dbu + $gap }] 2.16]
}
