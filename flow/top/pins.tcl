# Pins by edge

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set top_w [dict get $geometry top_w]
set east_x [dict get $geometry east_x]
set part_w [dict get $geometry part_w]

# Return the bits of a bus from lsb, as pin names
proc top_bus_slice { bus lsb width } {
  set names {}
  for { set bit $lsb } { $bit < $lsb + $width } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Put each partition's controller and PHY bits over and under it
foreach place [dict get $geometry parts] {
  lassign $place inst x y
  set index [lsearch -exact [lmap entry [dict get $geometry parts] { lindex $entry 0 }] $inst]
  set span [format "%.3f-%.3f" $x [expr { $x + $part_w }]]
  set north [concat [top_bus_slice ctl_cmd [expr { 192 * $index }] 192] \
    [top_bus_slice ctl_lease [expr { 96 * $index }] 96]]
  set south [concat [top_bus_slice mon_data [expr { 1024 * $index }] 1024] \
    [top_bus_slice phy_cmd [expr { 192 * $index }] 192]]
  set_io_pin_constraint -region top:$span -pin_names $north
  set_io_pin_constraint -region bottom:$span -pin_names $south
}

# Fabric port, its clock, resets and scan over the top region
set_io_pin_constraint -region top:0-$top_w -pin_names {phy_rst_n ahb_clk ahb_rst_n ahb_* \
  scan_en test_mode scan_in* scan_out*}

# PHY clock from the PHY edge, in the channel west of the second partition,
# which lies about as far from the top region's middle as from the last
# partition's clock pin
lassign [lindex [dict get $geometry parts] 1] inst second_x second_y
set channel_span [format "%.3f-%.3f" [expr { $second_x - [dict get $geometry channel] }] $second_x]
set_io_pin_constraint -region bottom:$channel_span -pin_names {phy_clk}

# Delay-code bus under the top region
set_io_pin_constraint -region bottom:0-$top_w -pin_names {dcb_valid dcb_data*}

# Through-bus from west to east, at band height on both edges like its
# stages. Its 512 bits need about 50 um of an edge at two tracks apart, a
# little more than the band. From the full east edge, the last hop's nets
# left the band for the strips (run top-21c: -213.8 ps into wdb_out).
lassign [dict get $geometry band] band_bottom band_top
set west_span [format "%.3f-%.3f" [expr { $band_bottom - 4.0 }] [expr { $band_top + 1.0 }]]
set_io_pin_constraint -region left:$west_span -pin_names {wdb_in*}
set_io_pin_constraint -region right:$west_span -pin_names {wdb_out*}
