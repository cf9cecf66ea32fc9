# Partition west pin repair
#
# Not in the flow. On run top-31's detailed route it cleared 88 of the 123
# markers at the partitions' west pins and stopped with FLW-0996 on the 7
# clusters left (runs/top-west-pins.rst). It would run between the
# detailed route and the fill cells, on 5_2_route.odb, and writes it back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 4_cts.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)/pin_repair
file mkdir $report_dir

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Markers of a checker report: each {type nets layer x0 y0 x1 y1}
proc read_markers { file } {
  if { ![file exists $file] } {
    utl::error FLW 991 "The router's checker wrote no report $file."
  }
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set type ""
  set nets {}
  foreach line $lines {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> srcs] } {
      set nets [regexp -all -inline {net:\S+} $srcs]
      set nets [lmap item $nets { string range $item 4 end }]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $nets $layer [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
        [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
    } elseif { [string trim $line] ne "" } {
      utl::error FLW 992 "Unparsed line in $file: $line"
    }
  }
  return $markers
}

# Check boxes of a database in a session of its own. The router's checker
# keeps the wires it read at its first call, so a session that changes
# wires and checks them again would see the old ones.
proc check_database { odb boxes name } {
  global report_dir
  set script $report_dir/check.tcl
  set output [open $script w]
  puts $output "read_db $odb"
  set files {}
  set index 0
  foreach box $boxes {
    set file $report_dir/${name}_$index.rpt
    file delete $file
    puts $output "drt::check_drc -box {$box} -output_file $file"
    lappend files $file
    incr index
  }
  close $output
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
      >& $report_dir/check.log }] } {
    utl::error FLW 991 "The router's checker stopped, see $report_dir/check.log."
  }
  return [lmap file $files { read_markers $file }]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
}

proc grow { box margin } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

proc merge_boxes { boxes } {
  set x0 {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 eq {} } {
      lassign $box x0 y0 x1 y1
    } else {
      set x0 [expr { min($x0, $bx0) }]
      set y0 [expr { min($y0, $by0) }]
      set x1 [expr { max($x1, $bx1) }]
      set y1 [expr { max($y1, $by1) }]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# The shapes of a wire, one path each as the router writes them:
# {seg layer type x0 y0 ext0 x1 y1 ext1}, {via layer type x y name} or
# {rect layer type x y dx0 dy0 dx1 dy1}, with ext empty for the default
proc decode_wire { wire } {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set shapes {}
  set layer ""
  set type ""
  set point {}
  while { 1 } {
    set op [$dec next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $::odb::dbWireDecoder_PATH } {
      set layer [[$dec getLayer] getName]
      set type [$dec getWireType]
      set point {}
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      if { $op == $::odb::dbWireDecoder_POINT } {
        lassign [$dec getPoint] x y
        set next [list $x $y {}]
      } else {
        set next [$dec getPoint_ext]
      }
      if { $point ne {} } {
        lappend shapes [list seg $layer $type {*}$point {*}$next]
      }
      set point $next
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      set via [$dec getTechVia]
      lappend shapes [list via $layer $type {*}[lrange $point 0 1] [$via getName]]
      set layer [[$via getTopLayer] getName]
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      # The decoder's rectangle query takes references, so the offsets are
      # read from the wire's data after the operation
      set index [$dec getJunctionId]
      set offsets {}
      for { set i 0 } { $i < 4 } { incr i } {
        lappend offsets [$wire getData [expr { $index + $i }]]
      }
      lappend shapes [list rect $layer $type {*}[lrange $point 0 1] {*}$offsets]
    } else {
      utl::error FLW 993 "Wire operation $op of [[$wire getNet] getName] is not handled."
    }
  }
  return $shapes
}

proc encode_wire { wire shapes } {
  set tech [ord::get_db_tech]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach shape $shapes {
    set kind [lindex $shape 0]
    $enc newPath [$tech findLayer [lindex $shape 1]] [lindex $shape 2]
    if { $kind eq "seg" } {
      lassign $shape - - - x0 y0 ext0 x1 y1 ext1
      foreach {x y ext} [list $x0 $y0 $ext0 $x1 $y1 $ext1] {
        if { $ext eq {} } {
          $enc addPoint $x $y
        } else {
          $enc addPoint $x $y $ext
        }
      }
    } elseif { $kind eq "via" } {
      lassign $shape - - - x y name
      $enc addPoint $x $y
      $enc addTechVia [$tech findVia $name]
    } else {
      lassign $shape - - - x y dx0 dy0 dx1 dy1
      $enc addPoint $x $y
      $enc addRect $dx0 $dy0 $dx1 $dy1
    }
  }
  $enc end
}

# Move every point on a line of a wire's shapes: with axis x, the points at
# x = at with y in [low, high] go to x = to, and likewise for y. Returns no
# shapes if a segment would leave its axis.
proc move_points { shapes axis at low high to } {
  set moved {}
  foreach shape $shapes {
    set kind [lindex $shape 0]
    set indices [expr { $kind eq "seg" ? {3 6} : {3} }]
    foreach index $indices {
      set x [lindex $shape $index]
      set y [lindex $shape $index+1]
      if { $axis eq "x" && $x == $at && $y >= $low && $y <= $high } {
        lset shape $index $to
      } elseif { $axis eq "y" && $y == $at && $x >= $low && $x <= $high } {
        lset shape $index+1 $to
      }
    }
    if { $kind eq "seg" } {
      lassign $shape - - - x0 y0 - x1 y1
      if { $x0 == $x1 && $y0 == $y1 } {
        continue
      }
      if { $x0 != $x1 && $y0 != $y1 } {
        return {}
      }
    }
    lappend moved $shape
  }
  return $moved
}

proc shape_box { shape } {
  set kind [lindex $shape 0]
  if { $kind eq "seg" } {
    lassign $shape - - - x0 y0 - x1 y1
    return [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
  }
  lassign $shape - - - x y
  return [list $x $y $x $y]
}

# Box of the shapes that differ between two versions of a wire
proc change_box { old new } {
  set boxes {}
  foreach shape $old {
    if { [lsearch -exact $new $shape] < 0 } { lappend boxes [shape_box $shape] }
  }
  foreach shape $new {
    if { [lsearch -exact $old $shape] < 0 } { lappend boxes [shape_box $shape] }
  }
  return [merge_boxes $boxes]
}

# Find the partitions, the pin layers, their vias and tracks
set part_master brt_part
set parts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $part_master } { lappend parts $inst }
}
if { $parts eq {} } {
  utl::error FLW 990 "The top has no instance of $part_master."
}
set pin_layer M4
set upper_layer M5
set lower_layer M3

# Default vias from the pin layer up and down, and the half width of
# their pads on the pin layer
proc layer_via { bottom top pin_layer } {
  set via {}
  foreach tech_via [[ord::get_db_tech] getVias] {
    if { [[$tech_via getBottomLayer] getName] eq $bottom && [[$tech_via getTopLayer] getName] eq $top
         && ($via eq {} || [$tech_via isDefault]) } {
      set via $tech_via
    }
  }
  if { $via eq {} } {
    utl::error FLW 998 "The technology has no via from $bottom to $top."
  }
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $pin_layer } {
      return [list [$via getName] [expr { ([$box xMax] - [$box xMin]) / 2 }]]
    }
  }
}
lassign [layer_via $pin_layer $upper_layer $pin_layer] via_name pad_half
lassign [layer_via $lower_layer $pin_layer $pin_layer] lower_via_name lower_pad_half
set rows [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridY]
set columns [[$block findTrackGrid [$tech findLayer $upper_layer]] getGridX]
set lower_columns [[$block findTrackGrid [$tech findLayer $lower_layer]] getGridX]
set row_pitch [expr { [lindex $rows 1] - [lindex $rows 0] }]
set column_pitch [expr { [lindex $columns 1] - [lindex $columns 0] }]
puts "Pin repair: [llength $parts] partitions, $via_name and $lower_via_name, $pin_layer pitch $row_pitch,\
  $upper_layer pitch $column_pitch"

# Collect each partition's west pins and the box of its west edge
set edges {}
foreach inst $parts {
  set west [[$inst getBBox] xMin]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    set box [$iterm getBBox]
    if { [$box xMin] != $west } { continue }
    lappend pins [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $pins eq {} } { continue }
  set low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 4 }]]
  set edge_box [list [expr { $west - 2 * $dbu }] [expr { $low - $dbu }] [expr { $west + $dbu }] [expr { $high + $dbu }]]

  # Keep the obstructions near the edge, which rule out a try before it
  # is checked
  set obstacles {}
  if { [$inst getOrient] eq "R0" } {
    lassign [$inst getOrigin] origin_x origin_y
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ni [list $lower_layer $pin_layer $upper_layer] } { continue }
      set obstacle [list [expr { [$box xMin] + $origin_x }] [expr { [$box yMin] + $origin_y }] \
        [expr { [$box xMax] + $origin_x }] [expr { [$box yMax] + $origin_y }]]
      if { [overlaps $obstacle $edge_box] } { lappend obstacles [list [$layer getName] $obstacle] }
    }
  }
  lappend edges [list [$inst getName] $west $pins $edge_box $obstacles]
}

# Find the markers at the west pins
set edge_markers [check_database $::env(RESULTS_DIR)/5_2_route.odb [lmap edge $edges { lindex $edge 3 }] before]
set before 0
set targets {}
foreach edge $edges markers $edge_markers {
  lassign $edge name west pins edge_box obstacles
  incr before [llength $markers]
  set pin_nets [lmap pin $pins { lindex $pin 0 }]
  set groups {}
  foreach marker $markers {
    set group {}
    foreach net_name [lindex $marker 1] {
      set net [find_net $block $net_name]
      if { $net eq "NULL" } {
        utl::error FLW 994 "The checker names $net_name, which the database does not have."
      }
      if { [$net getName] in $pin_nets } { lappend group [$net getName] }
    }
    if { $group ne {} } { lappend groups [lsort -unique $group] }
  }
  puts "Pin repair: $name: [llength $markers] markers at the west edge, [llength $groups] of them at its pins"
  lappend targets [list $name $west $pins $groups $obstacles]
}

# The access of a net to its pin: the via on the pin, the stub up to the
# arrival track and the wire that arrives there, or a planar wire on the
# pin's own track
proc net_access { shapes pin via_name upper_layer } {
  lassign $pin - px0 py0 px1 py1
  set access {}
  foreach shape $shapes {
    lassign $shape kind layer - x y name
    if { $kind eq "via" && $name eq $via_name && $x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1 } {
      set access [list via $x $y]
    }
  }
  if { $access ne {} } {
    lassign $access - vx vy
    foreach shape $shapes {
      lassign $shape kind layer - x0 y0 - x1 y1
      if { $kind ne "seg" || $layer ne $upper_layer || $x0 != $vx || $x1 != $vx } { continue }
      if { $y0 == $vy || $y1 == $vy } {
        set ry [expr { $y0 == $vy ? $y1 : $y0 }]
        set arrival {}
        foreach other $shapes {
          lassign $other okind olayer - ax0 ay0 - ax1 ay1
          if { $okind eq "seg" && $ay0 == $ry && $ay1 == $ry && $ax0 != $ax1 && ($ax0 == $vx || $ax1 == $vx) } {
            set arrival [list $olayer [expr { $ax0 == $vx ? $ax1 : $ax0 }]]
          }
        }
        return [list via $vx $vy $ry $arrival]
      }
    }
    return {}
  }
  set py [expr { ($py0 + $py1) / 2 }]
  foreach shape $shapes {
    lassign $shape kind layer - x0 y0 - x1 y1
    if { $kind ne "seg" || $y0 != $py || $y1 != $py } { continue }
    foreach {xe xa} [list $x0 $x1 $x1 $x0] {
      if { $xe >= $px0 && $xe <= $px1 && $xa < $px0 } {
        return [list planar $xe $py $xa $layer]
      }
    }
  }
  return {}
}

# Metal and cut boxes of wire shapes from the layer below the pin to the
# layer above, each {layer box}
proc metal_boxes { shapes } {
  global tech pin_layer upper_layer lower_layer
  set layers [list $lower_layer $pin_layer $upper_layer]
  set metal {}
  foreach shape $shapes {
    if { [lindex $shape 0] eq "seg" } {
      lassign $shape - layer - x0 y0 - x1 y1
      if { $layer ni $layers } { continue }
      set half [expr { [[$tech findLayer $layer] getWidth] / 2 }]
      lappend metal [list $layer [list [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] \
        [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]]
    } elseif { [lindex $shape 0] eq "via" } {
      lassign $shape - layer - x y name
      if { $layer ni $layers } { continue }
      foreach box [[$tech findVia $name] getBoxes] {
        if { [$box getTechLayer] eq "NULL" } { continue }
        lappend metal [list [[$box getTechLayer] getName] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]]
      }
    }
  }
  return $metal
}

# Gaps between two boxes along x and y, zero where they overlap
proc gaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr { max(0, max($ax0, $bx0) - min($ax1, $bx1)) }] [expr { max(0, max($ay0, $by0) - min($ay1, $by1)) }]]
}

# Whether the new shapes of a try keep clear of the partition's
# obstructions and of the other nets at the edge. The test is coarser than
# the router's checker and only spares it tries that cannot pass. A via on
# the pin itself may overlap the obstruction that continues the pin.
proc keeps_clear { old new pin obstacles others } {
  global tech pin_layer
  lassign $pin - px0 py0 px1 py1
  set metal {}
  foreach shape $new {
    if { [lsearch -exact $old $shape] >= 0 } { continue }
    set on_pin 0
    if { [lindex $shape 0] eq "via" } {
      lassign $shape - - - x y
      set on_pin [expr { $x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1 }]
    }
    foreach item [metal_boxes [list $shape]] {
      if { !$on_pin || [lindex $item 0] ne $pin_layer } { lappend metal $item }
    }
  }
  foreach item $metal {
    lassign $item layer box
    set tech_layer [$tech findLayer $layer]
    if { [$tech_layer getType] eq "CUT" } {
      set spacing [expr { [$tech_layer getSpacing] > 0 ? [$tech_layer getSpacing] : 34 }]
    } else {
      set spacing [$tech_layer getSpacing]
    }
    foreach obstacle $obstacles {
      if { [lindex $obstacle 0] eq $layer && [overlaps $box [grow [lindex $obstacle 1] [expr { $spacing - 1 }]]] } {
        return 0
      }
    }
    foreach other $others {
      if { [lindex $other 0] ne $layer } { continue }
      lassign [gaps $box [lindex $other 1]] gap_x gap_y
      if { [$tech_layer getType] eq "CUT" } {
        if { hypot($gap_x, $gap_y) < $spacing } { return 0 }
      } elseif { $gap_x == 0 || $gap_y == 0 } {
        # Line ends on one track need the end-to-end spacing
        set along [expr { [$tech_layer getDirection] eq "HORIZONTAL" ? $gap_x : $gap_y }]
        set across [expr { [$tech_layer getDirection] eq "HORIZONTAL" ? $gap_y : $gap_x }]
        if { $across == 0 && $along < 2 * $spacing } { return 0 }
        if { $along == 0 && $across < $spacing } { return 0 }
      }
    }
  }
  return 1
}

# A via stub replaced by one on the layer below: the vias and patches at
# both ends and the stub go, the arrival at the far end is stretched to
# the lower column, and vias and a wire on the lower layer join it to the
# pin
proc lower_stub { shapes vx vy ry x } {
  global via_name upper_layer lower_layer lower_via_name
  set low [expr { min($vy, $ry) }]
  set high [expr { max($vy, $ry) }]
  set bare {}
  foreach shape $shapes {
    lassign $shape kind layer - x0 y0 - x1 y1
    if { $kind eq "via" && $x0 == $vx && ($y0 == $vy || $y0 == $ry) && [lindex $shape 5] eq $via_name } { continue }
    if { $kind eq "rect" && $x0 == $vx && ($y0 == $vy || $y0 == $ry) } { continue }
    if { $kind eq "seg" && $layer eq $upper_layer && $x0 == $vx && $x1 == $vx
         && min($y0, $y1) == $low && max($y0, $y1) == $high } { continue }
    lappend bare $shape
  }
  set new [move_points $bare x $vx $ry $ry $x]
  if { $new eq {} } { return {} }
  lappend new [list via $lower_layer ROUTED $x $ry $lower_via_name]
  lappend new [list seg $lower_layer ROUTED $x $ry {} $x $vy {}]
  lappend new [list via $lower_layer ROUTED $x $vy $lower_via_name]
  return $new
}

# Changes to try for one net, each its whole new wire. A wire that meets a
# west pin on the pin's own track joins the pin into a longer line end,
# and the partition's obstruction that continues the pin from 108 nm
# inward then sits in its end-of-line keep-out. The pin is therefore
# reached through a via on it and a stub from another track. The pins sit
# on every fourth track, so a pin whose neighbours' stubs take the tracks
# on both sides can still take a stub on the layer below, whose cuts do
# not meet those above.
proc net_tries { net pin edge_pins } {
  global via_name upper_layer pin_layer rows columns row_pitch column_pitch pad_half
  global lower_via_name lower_layer lower_columns lower_pad_half
  set shapes [decode_wire [$net getWire]]
  lassign $pin - px0 py0 px1 py1
  set py [expr { ($py0 + $py1) / 2 }]
  set access [net_access $shapes $pin $via_name $upper_layer]
  if { $access eq {} } {
    puts "Pin repair: [$net getName] reaches its pin by no via or wire that this stage knows"
    return [list $shapes {}]
  }

  # Columns that keep the via's pad on the pin, and tracks off every pin
  set pin_columns {}
  foreach x $columns {
    if { $x - $pad_half >= $px0 && $x + $pad_half <= $px1 } { lappend pin_columns $x }
  }
  set jog_columns {}
  foreach x [lreverse $columns] {
    if { $x + $pad_half + 2 * $column_pitch <= $px0 } { lappend jog_columns $x }
    if { [llength $jog_columns] == 4 } { break }
  }
  set stub_columns {}
  foreach x $lower_columns {
    if { $x - $lower_pad_half >= $px0 && $x + $lower_pad_half <= $px1 } { lappend stub_columns $x }
  }
  set free_rows {}
  foreach step {2 -2 3 -3} {
    set y [expr { $py + $step * $row_pitch }]
    set on_pin 0
    foreach other $edge_pins {
      if { $y >= [lindex $other 2] - $row_pitch / 2 && $y <= [lindex $other 4] + $row_pitch / 2 } { set on_pin 1 }
    }
    if { !$on_pin } { lappend free_rows $y }
  }

  set tries {}
  if { [lindex $access 0] eq "via" } {
    lassign $access - vx vy ry arrival
    set low [expr { min($vy, $ry) }]
    set high [expr { max($vy, $ry) }]

    # Move the stub to the other column
    foreach x $pin_columns {
      if { $x == $vx } { continue }
      set new [move_points $shapes x $vx $low $high $x]
      if { $new ne {} } { lappend tries $new }
    }

    # Stub on the layer below the pin, from a via under the pin to the
    # arrival track, where the cuts do not meet those of the stubs above.
    # The arrival may move to another track first.
    if { $arrival ne {} } {
      lassign $arrival - ax
      foreach row [concat [list $ry] $free_rows] {
        if { abs($row - $vy) < 2 * $row_pitch || ($row != $ry && [lsearch $free_rows $row] < 0) } { continue }
        set moved $shapes
        if { $row != $ry } {
          set moved [move_points $shapes y $ry [expr { min($ax, $vx) }] [expr { max($ax, $vx) }] $row]
          if { $moved eq {} } { continue }
        }
        foreach x $stub_columns {
          set new [lower_stub $moved $vx $vy $row $x]
          if { $new ne {} } { lappend tries $new }
        }
      }
    }

    # Arrival moved to another track, or jogged onto it west of the edge
    if { $arrival ne {} } {
      lassign $arrival arrival_layer ax
      foreach row $free_rows {
        if { $row == $ry } { continue }
        foreach x $pin_columns {
          set new [move_points $shapes y $ry [expr { min($ax, $vx) }] [expr { max($ax, $vx) }] $row]
          if { $new ne {} && $x != $vx } {
            set new [move_points $new x $vx [expr { min($vy, $row) }] [expr { max($vy, $row) }] $x]
          }
          if { $new ne {} } { lappend tries $new }
        }
      }
      if { $ax < $vx } {
        foreach row $free_rows {
          if { $row == $ry } { continue }
          foreach jx $jog_columns {
            if { $jx <= $ax } { continue }
            foreach x $pin_columns {
              set new {}
              foreach shape $shapes {
                lassign $shape kind layer type x0 y0 e0 x1 y1 e1
                if { $kind eq "seg" && $layer eq $arrival_layer && $y0 == $ry && $y1 == $ry
                     && min($x0, $x1) == $ax && max($x0, $x1) == $vx } {
                  lappend new [list seg $layer $type $ax $ry {} $jx $ry {}]
                  lappend new [list via $pin_layer $type $jx $ry $via_name]
                  lappend new [list seg $upper_layer $type $jx $ry {} $jx $row {}]
                  lappend new [list via $pin_layer $type $jx $row $via_name]
                  lappend new [list seg $layer $type $jx $row {} $vx $row {}]
                } else {
                  lappend new $shape
                }
              }
              set new [move_points $new y $ry $vx $vx $row]
              if { $new ne {} && $x != $vx } {
                set new [move_points $new x $vx [expr { min($vy, $row) }] [expr { max($vy, $row) }] $x]
              }
              if { $new ne {} } { lappend tries $new }
            }
          }
        }
      }
    }
  } else {
    # A planar wire becomes an arrival on another track with a stub
    lassign $access - xe - xa layer
    foreach row $free_rows {
      foreach x $stub_columns {
        set new [move_points $shapes y $py $xa $xe $row]
        if { $new eq {} } { continue }
        set new [move_points $new x $xe $row $row $x]
        if { $new eq {} } { continue }
        lappend new [list via $lower_layer ROUTED $x $row $lower_via_name]
        lappend new [list seg $lower_layer ROUTED $x $row {} $x $py {}]
        lappend new [list via $lower_layer ROUTED $x $py $lower_via_name]
        lappend tries $new
      }
      foreach jx $jog_columns {
        if { $jx <= $xa } { continue }
        foreach x $stub_columns {
          set new {}
          foreach shape $shapes {
            lassign $shape kind slayer type x0 y0 e0 x1 y1 e1
            if { $kind eq "seg" && $slayer eq $layer && $y0 == $py && $y1 == $py
                 && min($x0, $x1) == $xa && max($x0, $x1) == $xe } {
              lappend new [list seg $layer $type $xa $py {} $jx $py {}]
              lappend new [list via $pin_layer $type $jx $py $via_name]
              lappend new [list seg $upper_layer $type $jx $py {} $jx $row {}]
              lappend new [list via $pin_layer $type $jx $row $via_name]
              lappend new [list seg $layer $type $jx $row {} $x $row {}]
              lappend new [list via $lower_layer $type $x $row $lower_via_name]
              lappend new [list seg $lower_layer $type $x $row {} $x $py {}]
              lappend new [list via $lower_layer $type $x $py $lower_via_name]
            } else {
              lappend new $shape
            }
          }
          lappend tries $new
        }
      }
      foreach x $pin_columns {
        set new [move_points $shapes y $py $xa $xe $row]
        if { $new eq {} } { continue }
        set new [move_points $new x $xe $row $row $x]
        if { $new eq {} } { continue }
        lappend new [list via $pin_layer ROUTED $x $row $via_name]
        lappend new [list seg $upper_layer ROUTED $x $row {} $x $py {}]
        lappend new [list via $pin_layer ROUTED $x $py $via_name]
        lappend tries $new
      }
      foreach jx $jog_columns {
        if { $jx <= $xa } { continue }
        foreach x $pin_columns {
          set new {}
          foreach shape $shapes {
            lassign $shape kind slayer type x0 y0 e0 x1 y1 e1
            if { $kind eq "seg" && $slayer eq $layer && $y0 == $py && $y1 == $py
                 && min($x0, $x1) == $xa && max($x0, $x1) == $xe } {
              lappend new [list seg $layer $type $xa $py {} $jx $py {}]
              lappend new [list via $pin_layer $type $jx $py $via_name]
              lappend new [list seg $upper_layer $type $jx $py {} $jx $row {}]
              lappend new [list via $pin_layer $type $jx $row $via_name]
              lappend new [list seg $layer $type $jx $row {} $x $row {}]
              lappend new [list via $pin_layer $type $x $row $via_name]
              lappend new [list seg $upper_layer $type $x $row {} $x $py {}]
              lappend new [list via $pin_layer $type $x $py $via_name]
            } else {
              lappend new $shape
            }
          }
          lappend tries $new
        }
      }
    }
  }
  return [list $shapes $tries]
}

# Group the nets that share a marker, and join clusters whose pins lie
# within half a micron of each other
set clusters {}
foreach target $targets {
  lassign $target name west pins groups obstacles
  set pin_of [dict create]
  foreach pin $pins { dict set pin_of [lindex $pin 0] $pin }
  set sets $groups
  set merged 1
  while { $merged } {
    set merged 0
    set result {}
    foreach set $sets {
      set joined 0
      for { set i 0 } { $i < [llength $result] && !$joined } { incr i } {
        foreach a $set {
          foreach b [lindex $result $i] {
            if { abs([lindex [dict get $pin_of $a] 2] - [lindex [dict get $pin_of $b] 2]) <= $dbu / 2 } { set joined 1 }
          }
        }
        if { $joined } {
          lset result $i [lsort -unique [concat [lindex $result $i] $set]]
          set merged 1
        }
      }
      if { !$joined } { lappend result $set }
    }
    set sets $result
  }
  foreach set $sets {
    set net_pins [lmap net_name $set { dict get $pin_of $net_name }]
    lappend clusters [list $name $west $set $net_pins $pins $obstacles]
  }
}
puts "Pin repair: [llength $clusters] clusters of nets to repair"

# Wires of the nets at an edge but those skipped, with others in their place
proc others_of { edge_metal skip {replace {}} } {
  set others {}
  dict for {other_name items} $edge_metal {
    if { $other_name in $skip } { continue }
    lappend others {*}$items
  }
  return [concat $others $replace]
}

# Tries of each cluster: first no change, then each of its nets alone,
# then pairs of neighbouring pins, where one of them may be a pin next to
# the cluster. A pin whose neighbours take both tracks beside it can only
# move once one of them moves away.
set plans {}
set pin_metal [dict create]
foreach cluster $clusters {
  lassign $cluster name west net_names net_pins pins obstacles
  set low [expr { [tcl::mathfunc::min {*}[lmap pin $net_pins { lindex $pin 2 }]] - $dbu }]
  set high [expr { [tcl::mathfunc::max {*}[lmap pin $net_pins { lindex $pin 4 }]] + $dbu }]
  set window [list [expr { $west - 2 * $dbu }] $low [expr { $west + $dbu }] $high]
  set reach [expr { 8 * $row_pitch }]

  # Wires and pins of every net at the edge near the cluster, and the
  # pins that may move with it. A net of a pin further away can still
  # pass the cluster on the layer below.
  set edge_metal [dict create]
  set movable $net_names
  set movable_pins $net_pins
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    if { ![dict exists $pin_metal $pin_name] } {
      set pin_net [$block findNet $pin_name]
      set metal {}
      if { [$pin_net getWire] ne "NULL" } {
        set metal [metal_boxes [decode_wire [$pin_net getWire]]]
      }
      dict set pin_metal $pin_name $metal
    }
    set items {}
    if { [lindex $pin 4] >= $low && [lindex $pin 2] <= $high } {
      lappend items [list $pin_layer [lrange $pin 1 4]]
    }
    foreach item [dict get $pin_metal $pin_name] {
      if { [overlaps [lindex $item 1] $window] } { lappend items $item }
    }
    if { $items ne {} } { dict set edge_metal $pin_name $items }
    if { [lindex $pin 4] < $low || [lindex $pin 2] > $high || [dict get $pin_metal $pin_name] eq {} } { continue }
    if { $pin_name in $net_names } { continue }
    foreach net_pin $net_pins {
      if { abs([lindex $pin 2] - [lindex $net_pin 2]) <= $reach } {
        lappend movable [lindex $pin 0]
        lappend movable_pins $pin
        break
      }
    }
  }

  set originals [dict create]
  set net_tries [dict create]
  foreach net_name $movable pin $movable_pins {
    lassign [net_tries [$block findNet $net_name] $pin $pins] shapes tries
    dict set originals $net_name $shapes
    dict set net_tries $net_name $tries
  }

  # Try each net of the cluster alone
  set singles {}
  set longest 0
  foreach net_name $net_names pin $net_pins {
    set others [others_of $edge_metal [list $net_name]]
    set kept {}
    foreach try [dict get $net_tries $net_name] {
      if { [keeps_clear [dict get $originals $net_name] $try $pin $obstacles $others] } { lappend kept $try }
    }
    dict set singles $net_name $kept
    set longest [expr { max($longest, [llength $kept]) }]
  }
  set queue [list {}]
  for { set i 0 } { $i < $longest } { incr i } {
    foreach net_name $net_names {
      if { $i < [llength [dict get $singles $net_name]] } {
        lappend queue [dict create $net_name [lindex [dict get $singles $net_name] $i]]
      }
    }
  }

  # Pairs of neighbouring pins, at least one of them in the cluster. Each
  # side takes the tries that clear every net but the other, and the pair
  # must clear both ways.
  set pairs 0
  for { set i 0 } { $i < [llength $movable] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $movable] } { incr j } {
      set first [lindex $movable $i]
      set second [lindex $movable $j]
      set first_pin [lindex $movable_pins $i]
      set second_pin [lindex $movable_pins $j]
      if { $first ni $net_names && $second ni $net_names } { continue }
      if { abs([lindex $first_pin 2] - [lindex $second_pin 2]) > 4 * $row_pitch } { continue }
      set sides {}
      foreach net_name [list $first $second] pin [list $first_pin $second_pin] {
        set others [others_of $edge_metal [list $first $second]]
        set side {}
        foreach try [dict get $net_tries $net_name] {
          if { [llength $side] < 20 && [keeps_clear [dict get $originals $net_name] $try $pin $obstacles $others] } {
            set metal [list [list $pin_layer [lrange $pin 1 4]]]
            foreach item [metal_boxes $try] {
              if { [overlaps [lindex $item 1] $window] } { lappend metal $item }
            }
            lappend side [list $try $metal]
          }
        }
        lappend sides $side
      }
      set kept 0
      foreach a [lindex $sides 0] {
        foreach b [lindex $sides 1] {
          if { $kept >= 30 || $pairs >= 120 } { break }
          if { [keeps_clear [dict get $originals $first] [lindex $a 0] $first_pin $obstacles \
                  [others_of $edge_metal [list $first $second] [lindex $b 1]]]
               && [keeps_clear [dict get $originals $second] [lindex $b 0] $second_pin $obstacles \
                  [others_of $edge_metal [list $first $second] [lindex $a 1]]] } {
            lappend queue [dict create $first [lindex $a 0] $second [lindex $b 0]]
            incr pairs
            incr kept
          }
        }
      }
    }
  }

  set low [tcl::mathfunc::min {*}[lmap pin $net_pins { lindex $pin 2 }]]
  set high [tcl::mathfunc::max {*}[lmap pin $net_pins { lindex $pin 4 }]]
  set area [list [expr { $west - 300 }] [expr { $low - 300 }] [expr { $west + 400 }] [expr { $high + 300 }]]
  puts "Pin repair: $name: [join $net_names {, }]: [expr { [llength $queue] - 1 - $pairs }] tries alone,\
    $pairs in pairs with [expr { [llength $movable] - [llength $net_names] }] pins beside"
  lappend plans [dict create edge $name nets $movable originals $originals current $originals \
    queue $queue next 0 count -1 state open box $area area $area tried 0]
}

# Put a cluster's wires in place with one try, and return the box that
# holds the changes
proc apply_try { block plan try } {
  set boxes [list [dict get $plan area]]
  set wires [dict merge [dict get $plan current] $try]
  foreach net_name [dict get $plan nets] {
    set old [dict get $plan originals $net_name]
    set new [dict get $wires $net_name]
    encode_wire [[$block findNet $net_name] getWire] $new
    if { $new ne $old } {
      lappend boxes [grow [change_box $old $new] 300]
    }
  }
  return [merge_boxes $boxes]
}

# Try the clusters side by side: each round puts the next try of every
# open cluster in place and checks the partition edges in a session of
# its own. A try stays when it leaves fewer markers of the cluster's nets
# in its box.
# A round takes about 20 s, and the clusters that clear at all clear
# within the first few, so the tries stop after 60 rounds.
set try_odb $::env(OBJECTS_DIR)/5_2_pin_repair_try.odb
set round 0
set last_round 60
while { 1 } {
  set open {}
  for { set i 0 } { $i < [llength $plans] } { incr i } {
    set plan [lindex $plans $i]
    if { [dict get $plan state] ne "open" } { continue }
    set next [dict get $plan next]
    if { $next >= [llength [dict get $plan queue]] || $round >= $last_round } {
      # Put the router's wires back, as a try that only lowers the count
      # may still leave a short
      dict set plan current [dict get $plan originals]
      dict set plan box [apply_try $block $plan {}]
      dict set plan state failed
    } else {
      dict set plan box [apply_try $block $plan [lindex [dict get $plan queue] $next]]
      lappend open $i
    }
    lset plans $i $plan
  }
  if { $open eq {} } { break }
  incr round
  set edge_names [lsort -unique [lmap i $open { dict get [lindex $plans $i] edge }]]
  set boxes {}
  foreach edge_name $edge_names {
    set members {}
    foreach i $open {
      if { [dict get [lindex $plans $i] edge] eq $edge_name } { lappend members [dict get [lindex $plans $i] box] }
    }
    lappend boxes [grow [merge_boxes $members] $dbu]
  }
  write_db $try_odb
  set markers [concat {*}[check_database $try_odb $boxes round]]
  set solved 0
  foreach i $open {
    set plan [lindex $plans $i]
    set count 0
    foreach marker $markers {
      set own 0
      foreach net_name [lindex $marker 1] {
        if { [[find_net $block $net_name] getName] in [dict get $plan nets] } { set own 1 }
      }
      if { $own && [overlaps [lrange $marker 3 6] [dict get $plan box]] } { incr count }
    }
    set try [lindex [dict get $plan queue] [dict get $plan next]]
    if { [dict get $plan count] < 0 || $count < [dict get $plan count] } {
      if { $try ne {} } {
        dict set plan current [dict merge [dict get $plan current] $try]
        dict set plan area [dict get $plan box]
      }
      dict set plan count $count
    }
    dict incr plan tried
    if { [dict get $plan count] == 0 } {
      dict set plan state solved
      dict set plan box [apply_try $block $plan {}]
      incr solved
    } else {
      dict incr plan next
    }
    lset plans $i $plan
  }
  puts "Pin repair: round $round, [llength $open] clusters tried, $solved repaired"
}
file delete $try_odb

# Check the box of every change once more, a micron around it. This is
# the session's first call to the checker, so it reads the final wires.
# A marker that names none of the changed nets was there before the change
# and counts at its own cluster.
set failed {}
set left 0
set index 0
foreach plan $plans {
  set nets [join [dict get $plan nets] {, }]
  if { [dict get $plan state] eq "failed" } {
    puts "Pin repair: [dict get $plan edge]: no try cleared $nets"
    lappend failed $nets
    continue
  }
  set changed {}
  dict for {net_name shapes} [dict get $plan current] {
    if { $shapes ne [dict get $plan originals $net_name] } { lappend changed $net_name }
  }
  set box [grow [dict get $plan box] $dbu]
  set out $report_dir/change_$index.rpt
  drt::check_drc -box $box -output_file $out
  set count 0
  set others 0
  foreach marker [read_markers $out] {
    set own 0
    foreach net_name [lindex $marker 1] {
      if { [[find_net $block $net_name] getName] in $changed } { set own 1 }
    }
    if { $own } { incr count } else { incr others }
  }
  puts "Pin repair: [dict get $plan edge]: [join $changed {, }] changed after [dict get $plan tried] tries,\
    $count markers of theirs and $others of other nets in the box $box ($out)"
  incr left $count
  incr index
}

# Count the markers at the west edges after the repair
set after 0
foreach edge $edges {
  lassign $edge name west pins edge_box
  set out $report_dir/[string map {/ _} $name]_after.rpt
  drt::check_drc -box $edge_box -output_file $out
  set markers [read_markers $out]
  puts "Pin repair: $name: [llength $markers] markers at the west edge after the repair"
  incr after [llength $markers]
}
puts "Pin repair: $before markers at the west edges before, $after after"

# Write the database before any stop, so that the tries that were kept
# can be looked at
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if { $failed ne {} } {
  utl::error FLW 996 "No repair cleared the markers of [llength $failed] clusters: [join $failed {; }]."
}
if { $left > 0 } {
  utl::error FLW 997 "$left markers remain in the boxes of the repaired pins."
}
