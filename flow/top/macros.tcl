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
set south_h [dict get $geometry south_h]
set part_h [dict get $geometry part_h]
set rams [dict get $geometry rams]
set gap 4.32
set stack 0.0
foreach inst $rams {
  set stack [expr { $stack + double([[$inst getMaster] getHeight]) / $dbu }]
}
set stack [expr { $stack + $gap * ([llength $rams] - 1) }]
set x [top_snap [expr { [dict get $geometry top_w] / 2.0 }] 0.432]
set y [top_snap [expr { $south_h + ($part_h - $stack) / 2.0 }] 2.16]
foreach inst $rams {
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f, %.3f)" [$inst getName] $x $y]
  set y [top_snap [expr { $y + double([[$inst getMaster] getHeight]) / $dbu + $gap }] 2.16]
}
