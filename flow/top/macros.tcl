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

# Block the top's M5 over each partition's band. The partition's straps
# and command wires run there on M5, but its layout view leaves M5 open
# over the band, so that the global router offers the band's M6 in full.
lassign [dict get $geometry band] band_bottom band_top
set m5 [[ord::get_db_tech] findLayer M5]
foreach place [dict get $geometry parts] {
  lassign $place inst x y
  odb::dbObstruction_create [ord::get_db_block] $m5 [expr { round(($x + 1.08) * $dbu) }] \
    [expr { round($band_bottom * $dbu) }] [expr { round(($x + [dict get $geometry part_w] - 1.08) * $dbu) }] \
    [expr { round($band_top * $dbu) }]
}
puts [format "M5 blocked over the partitions' bands from y %.3f to %.3f um" $band_bottom $band_top]
