# Pins of the partition

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set channels 4
set ram_height [expr { double([[[ord::get_db] findMaster $::env(PART_MACRO_MASTER)] getHeight]) / $dbu }]

proc part_pin_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc part_bus_slice { bus lsb width } {
  set names {}
  for { set bit $lsb } { $bit < $lsb + $width } { incr bit } {
    set name "$bus\[$bit\]"
    if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
      utl::error FLW 910 "Pin $name is missing."
    }
    lappend names $name
  }
  return $names
}

# Place a row of pins on their layer's tracks, centred on a point of the edge
proc part_place_row { names layer_name edge centre pitch_tracks } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  if { $edge eq "west" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set origin [lindex $tracks 0]
  set pitch [expr { $step * $pitch_tracks }]
  set span [expr { $pitch * ([llength $names] - 1) }]
  set first [expr { round($centre * $dbu - $span / 2.0) }]
  set first [expr { $origin + int(round(double($first - $origin) / $step)) * $step }]
  set width [$layer getWidth]
  set length [expr { max(4 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)) + $step) }]
  set position $first
  foreach name $names {
    set coordinate [expr { double($position) / $dbu }]
    switch $edge {
      south {
        set location [list $coordinate [expr { double([$die yMin]) / $dbu }]]
        set size [list [expr { double($width) / $dbu }] [expr { double($length) / $dbu }]]
      }
      north {
        set location [list $coordinate [expr { double([$die yMax]) / $dbu }]]
        set size [list [expr { double($width) / $dbu }] [expr { double($length) / $dbu }]]
      }
      west {
        set location [list [expr { double([$die xMin]) / $dbu }] $coordinate]
        set size [list [expr { double($length) / $dbu }] [expr { double($width) / $dbu }]]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  puts [format "Placed %d pins on the %s edge on %s, from %.3f to %.3f um" [llength $names] \
    $edge $layer_name [expr { double($first) / $dbu }] [expr { double($position - $pitch) / $dbu }]]
}

# Pins move by half their length onto the die; the tool reports each one
suppress_message PPL 70

# Channel slices
set core_left [expr { double([$core xMin]) / $dbu }]
set slice_width [expr { double([$core xMax] - [$core xMin]) / $dbu / $channels }]

# Monitor data and PHY commands leave on the south edge under their channel
for { set channel 0 } { $channel < $channels } { incr channel } {
  set names [concat [part_bus_slice mon_data [expr { 256 * $channel }] 256] \
    [part_bus_slice phy_cmd [expr { 48 * $channel }] 48]]
  part_place_row $names M5 south [expr { $core_left + ($channel + 0.5) * $slice_width }] 3
}

# Controller commands and leases cross the RAM row on M5 from the north edge
for { set channel 0 } { $channel < $channels } { incr channel } {
  set names [concat [part_bus_slice ctl_cmd [expr { 48 * $channel }] 48] \
    [part_bus_slice ctl_lease [expr { 24 * $channel }] 24]]
  part_place_row $names M5 north [expr { $core_left + ($channel + 0.5) * $slice_width }] 10
}

# Clock, reset, link and scan pins on the west edge below the RAM row
set placed {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(mon_data|phy_cmd|ctl_cmd|ctl_lease)\[} [$bterm getName]] } {
    lappend placed [$bterm getName]
  }
}
set west {}
foreach pattern {cfg_* seq_* res_* clk rst_n part_* win_* scan_en test_mode scan_in* scan_out*} {
  foreach name [part_pin_names $pattern] {
    if { [lsearch -exact $west $name] < 0 } {
      lappend west $name
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 && [lsearch -exact $west $name] < 0 } {
    lappend west $name
  }
}
set logic_top [expr { double([$core yMax]) / $dbu - $ram_height - $::env(MACRO_ROWS_HALO_Y) }]
set logic_bottom [expr { double([$core yMin]) / $dbu }]
part_place_row $west M4 west [expr { ($logic_top + $logic_bottom) / 2.0 }] 4
