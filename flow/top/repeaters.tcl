# Repeaters across the partitions

# A net that runs past a partition cannot be buffered over it: every buffer
# that the resizer drops on the straight line would land inside a block,
# and legalisation would scatter it far away. The top's long nets run east
# and west in the north strip, so each such net gets one BUFx8 repeater a
# segment, in the strip above the channel at the segment's west end. The
# top region's east edge and the east strip serve as the outer segments'
# ends. A repeater drives the loads of its own segment and the next
# repeater. The resizer then fans out the local loads.

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set part_w [dict get $geometry part_w]
set part_h [dict get $geometry part_h]
set south_h [dict get $geometry south_h]
set channel [dict get $geometry channel]

# Segment ends: x of each segment's repeaters, and the east bound of each
# segment, in DBU. Segment 0 is the top region with the first partition,
# segments 1 to 3 a channel with the partition east of it, segment 4 the
# east strip.
set bounds {}
set ends [list [expr { round(([dict get $geometry top_w] - 3.0) * $dbu) }]]
foreach place [dict get $geometry parts] {
  lassign $place part x y
  lappend bounds [expr { round(($x + $part_w) * $dbu) }]
}
foreach place [lrange [dict get $geometry parts] 1 end] {
  lassign $place part x y
  lappend ends [expr { round(($x - $channel / 2.0) * $dbu) }]
}
lappend ends [expr { round(([dict get $geometry east_x] + 1.5) * $dbu) }]

# Spread the repeaters of a segment over the rows of the north strip
set strip_bottom [expr { $south_h + $part_h + 0.27 }]
set strip_rows [expr { int(([lindex [dict get $geometry core] 3] - 0.27 - $strip_bottom) / 0.27) }]
set placed_counts [dict create 0 0 1 0 2 0 3 0 4 0]

# Move the through-bus's second stage into a grid in the east strip at band
# height. Each flop takes the inverter that follows it, which drives the
# short hop to the wdb_out buffers along the east edge.
set stage2_pairs {}
foreach bterm [$block getBTerms] {
  if { ![string match wdb_out* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set input_net [[[$iterm getInst] findITerm A] getNet]
    foreach driver [$input_net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set flop [$driver getInst]
      set inverter ""
      if { ![regexp {^(DFF|SDF)} [[$flop getMaster] getName]] } {
        set inverter $flop
        foreach term [[[$inverter findITerm A] getNet] getITerms] {
          if { [$term isOutputSignal] } {
            set flop [$term getInst]
          }
        }
      }
      lappend stage2_pairs [list [lindex [$flop getLocation] 1] $flop $inverter]
    }
  }
}
if { [llength $stage2_pairs] != 512 } {
  utl::error FLW 950 "Found [llength $stage2_pairs] second-stage flops of the through-bus, expected 512."
}

# The stages' inverters drive the hops' first segments, 65 to 190 um of
# M6, which an INVx1 took 79 ps to reach the next repeater's input with
# (run top-19). INVx4 in SLVT, like the bus's repeaters.
set stage_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
set stage2_inverters [dict create]
foreach pair $stage2_pairs {
  set inverter [lindex $pair 2]
  if { $inverter ne "" } {
    $inverter swapMaster $stage_inverter
    dict set stage2_inverters [$inverter getName] 1
  }
}

lassign [dict get $geometry stage2] stage2_x0 stage2_y0 stage2_x1 stage2_y1
set pair_w 0.0
foreach pair $stage2_pairs {
  lassign $pair y flop inverter
  set width [expr { double([[$flop getMaster] getWidth]) / $dbu }]
  if { $inverter ne "" } {
    set width [expr { $width + double([[$inverter getMaster] getWidth]) / $dbu }]
  }
  set pair_w [expr { max($pair_w, $width) }]
}
set columns [expr { int(($stage2_x1 - $stage2_x0) / ($pair_w + 0.216)) }]
set rows [expr { int(ceil(512.0 / max($columns, 1))) }]
set free_rows [expr { int(($stage2_y1 - $stage2_y0) / 0.27) }]
if { $columns < 1 || $rows > $free_rows } {
  utl::error FLW 951 "The second stage's 512 pairs do not fit the east strip at band height."
}
set column_pitch [expr { ($stage2_x1 - $stage2_x0) / $columns }]
set index 0
foreach pair [lsort -real -index 0 $stage2_pairs] {
  lassign $pair y flop inverter
  set x [expr { round(($stage2_x0 + ($index % $columns) * $column_pitch) / 0.054) * 0.054 }]
  set row [expr { ($index / $columns) * $free_rows / $rows }]
  set y [expr { $stage2_y0 + $row * 0.27 }]
  $flop setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  if { $inverter ne "" } {
    $inverter setLocation [expr { round($x * $dbu) + [[$flop getMaster] getWidth] }] [expr { round($y * $dbu) }]
  }
  incr index
}
# Keep the hop from stage 2 to the wdb_out buffers from repeaters and
# repair, since it is short
foreach pair $stage2_pairs {
  set inverter [lindex $pair 2]
  if { $inverter ne "" } {
    [[$inverter findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "Moved $index second-stage flops of the through-bus into $columns columns and $rows of $free_rows rows of the east strip"

# Return the segment of an x in DBU
proc repeater_segment { x bounds } {
  set segment 0
  foreach bound $bounds {
    if { $x >= $bound } {
      incr segment
    }
  }
  return $segment
}

# Return the x of a net's pin in DBU, the pin shape's for a partition
proc repeater_pin_x { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$iterm getBBox]
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Tell a clock net, which the tree builder will take
proc repeater_is_clock { net } {
  if { [$net getSigType] eq "CLOCK" } {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in {phy_clk ahb_clk} } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk GCLK} } {
      return 1
    }
  }
  return 0
}

# Collect the nets that cross a partition, with their driver's segment and
# their loads by segment
set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [repeater_is_clock $net] } {
    continue
  }
  set driver ""
  set loads [dict create]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set segment [repeater_segment [expr { ([$box xMin] + [$box xMax]) / 2 }] $bounds]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [list $segment [$box xMin]]
    } else {
      dict lappend loads $segment [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set x [repeater_pin_x $iterm]
    set segment [repeater_segment $x $bounds]
    if { [$iterm isOutputSignal] } {
      set driver [list $segment $x]
    } elseif { [$iterm isInputSignal] } {
      dict lappend loads $segment [list iterm $iterm]
    }
  }
  if { $driver eq "" || [dict size $loads] == 0 } {
    continue
  }
  set segments [dict keys $loads]
  lassign $driver driver_segment driver_x
  if { [tcl::mathfunc::min {*}$segments] == $driver_segment && [tcl::mathfunc::max {*}$segments] == $driver_segment } {
    continue
  }
  lappend crossings [list $net $driver_segment $driver_x $loads]
}

# Tell loads that are all standard cells, such as the second stage. The
# previous band repeater drives them across the partition directly, so
# they need no repeater of their own.
proc repeater_cells_only { loads } {
  foreach load $loads {
    lassign $load kind term
    if { $kind ne "iterm" || [[[$term getInst] getMaster] getType] eq "BLOCK" } {
      return 0
    }
  }
  return 1
}

# Tell a through-bus net by its loads on the second stage's data pins
proc repeater_to_stage2 { loads flops } {
  foreach load $loads {
    lassign $load kind term
    if { $kind eq "iterm" && [[$term getMTerm] getName] eq "D" && [dict exists $flops [[$term getInst] getName]] } {
      return 1
    }
  }
  return 0
}

# Place a repeater at a segment's end, on the next row of the north strip,
# or of the band for the through-bus
proc repeater_create { net segment on_band { x "" } } {
  upvar 1 block block repeater_master repeater_master bus_repeater_master bus_repeater_master ends ends \
    dbu dbu placed_counts placed_counts strip_bottom strip_bottom strip_rows strip_rows \
    band_counts band_counts band_bottom band_bottom band_rows band_rows
  set name [scan::unique_name "[$net getName]_repeater_$segment"]
  set master $repeater_master
  if { $on_band } {
    set master $bus_repeater_master
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $on_band } {
    set count [dict get $band_counts $segment]
    dict incr band_counts $segment
    set y [expr { round(($band_bottom + 0.27 * (($count * 7) % $band_rows)) * $dbu) }]
  } else {
    set count [dict get $placed_counts $segment]
    dict incr placed_counts $segment
    set y [expr { round(($strip_bottom + 0.27 * (($count * 7) % $strip_rows)) * $dbu) }]
  }
  if { $x eq "" } {
    set x [lindex $ends $segment]
  }
  set x [expr { $x - [$master getWidth] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set output [odb::dbNet_create $block [scan::unique_name "${name}_out"]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# Move a segment's loads onto a repeater's net
proc repeater_move_loads { loads net } {
  foreach load $loads {
    lassign $load kind term
    $term disconnect
    $term connect $net
  }
}

# The through-bus's repeaters sit in the channels at band height, so that
# its hops run on the band's M6. With its ends in the north strip, the
# global router kept 494 of the 512 first-hop nets on the strip's M2 and M4
# even with the band open (probe on run top-15's tree database). From the
# band's top rows, 3 um below the strip, it still took the strip for some
# (run top-18a), so the top 4 um stay free. Held to the lower 60% of the
# band, the 512 nets had about 440 straight tracks, and 40% of their length
# left M6 (run top-18). Their nets are kept from later repair, whose
# buffers would land on the partitions and be moved off them into the
# strips.
# The bus's repeaters are SLVT, which the top uses little of (4.0% of its
# cells in run top-19, against the 25% allowed).
lassign [dict get $geometry band] band_bottom band_top
set bus_repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set band_bottom [expr { ceil($band_bottom / 0.27 - 1e-6) * 0.27 }]
set band_rows [expr { int(($band_top - 4.0 - $band_bottom) / 0.27) }]
set band_counts [dict create 0 0 1 0 2 0 3 0 4 0]
set stage2_flops [dict create]
foreach pair $stage2_pairs {
  dict set stage2_flops [[lindex $pair 1] getName] 1
}

source [file join [file dirname [info script]] .. common scan.tcl]
set repeaters 0
set skipped 0
set bus_nets 0
set last_segment [llength $bounds]
foreach crossing $crossings {
  lassign $crossing net driver_segment driver_x loads
  set segments [dict keys $loads]
  set on_band [repeater_to_stage2 [concat {*}[dict values $loads]] $stage2_flops]
  set chain [list $net]

  # Drive the through-bus from stage 1 by the stronger inverter
  if { $on_band } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] } {
        [$iterm getInst] swapMaster $stage_inverter
      }
    }
  }

  # Reach the top region's east edge first from a driver deep in it
  set east_net $net
  if { $driver_segment == 0 && [tcl::mathfunc::max {*}$segments] > 0
    && [lindex $ends 0] - $driver_x > round(25 * $dbu) } {
    set east_net [repeater_create $east_net 0 $on_band]
    lappend chain $east_net
    incr repeaters
  }

  # Chain east, then west, from the driver's segment
  set east_end [tcl::mathfunc::max {*}$segments]
  for { set segment [expr { $driver_segment + 1 }] } { $segment <= $east_end } { incr segment } {
    # Other nets keep this repeater, since their previous one stands in the
    # north strip. Without it, the configuration copies in the channel west
    # of the last partition were driven from a buffer in the previous
    # channel, 190 um away, and missed setup by 280 ps (run top-22).
    if { $on_band && $segment == $east_end && $east_net ne $net && [repeater_cells_only [dict get $loads $segment]] } {
      repeater_move_loads [dict get $loads $segment] $east_net
      incr skipped
      continue
    }
    set east_net [repeater_create $east_net $segment $on_band]
    lappend chain $east_net
    incr repeaters
    if { [dict exists $loads $segment] } {
      repeater_move_loads [dict get $loads $segment] $east_net
    }
  }
  set west_net $net
  for { set segment [expr { $driver_segment - 1 }] } { $segment >= [tcl::mathfunc::min {*}$segments] } { incr segment -1 } {
    set west_net [repeater_create $west_net $segment $on_band]
    lappend chain $west_net
    incr repeaters
    if { [dict exists $loads $segment] } {
      repeater_move_loads [dict get $loads $segment] $west_net
    }
  }
  if { $on_band } {
    foreach chain_net $chain {
      $chain_net setDoNotTouch 1
    }
    incr bus_nets
  }
}
puts "Repeaters: $repeaters on [llength $crossings] nets across the partitions, by segment $placed_counts\
  in the north strip and $band_counts at band height, $skipped last segments driven directly"
puts "Through-bus nets at band height: $bus_nets"
