# Move a via that the detailed router dropped onto a macro pin out of the
# macro's obstruction
#
# Runs on the detailed route (5_2_route.odb), before the fill cells, and
# writes it back. A RAM data pin is a 36 nm stub of M4 at the RAM's edge,
# and a VIA45 on it has an M4 pad of 46 nm, so a via whose centre lies
# less than 23 nm from the pin's inner end reaches into the RAM: a short
# to the RAM and a spacing marker to its supply. The router's report
# names each such net with the RAM instance. For each, the via and the
# M5 wire that comes down to it move to the nearest M5 track where the
# pad stays within the pin, the M4 wire at the M5 wire's other end is
# stretched to the new track, and the M4 stub into the pin is redrawn from
# the new via. The router's checker then runs on the box of every change
# and must find no marker there. A short that does not match this shape
# stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 4_cts.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 980 "No detailed route report $report."
}
set input [open $report]
set lines [split [read $input] "\n"]
close $input

# Markers: type, sources, box and layer
set shorts {}
set markers 0
set type ""
set srcs ""
foreach line $lines {
  if { [regexp {^violation type: (.*)$} $line -> type] } {
    incr markers
  } elseif { [regexp {^\s*srcs: (.*)$} $line -> srcs] } {
  } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      -> x0 y0 x1 y1 layer] } {
    if { $type eq "Short" && [regexp {net:(\S+) inst:(\S+)} $srcs -> net_name inst_name] } {
      lappend shorts [list $net_name $inst_name $layer $x0 $y0 $x1 $y1]
    }
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 981 "Unparsed line in $report: $line"
  }
}
puts "Pin via: $markers markers in the detailed route, [llength $shorts] shorts of a net with an instance"

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# The paths of a wire: each a layer and its points {x y ext}, or a via
# {via name x y layer}
proc decode_wire { wire } {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set paths {}
  set path {}
  while { 1 } {
    set op [$dec next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op == $::odb::dbWireDecoder_PATH } {
      if { $path ne {} } { lappend paths $path }
      set path [list path [[$dec getLayer] getName] {}]
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      lset path 2 end+1 [concat [$dec getPoint] 0 0]
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      lset path 2 end+1 [concat [$dec getPoint_ext] 1]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      lset path 0 via
      lappend path [[$dec getTechVia] getName]
    } else {
      utl::error FLW 982 "Wire operation $op is not handled."
    }
  }
  if { $path ne {} } { lappend paths $path }
  return $paths
}

proc encode_wire { wire paths tech } {
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach path $paths {
    lassign $path kind layer points via
    $enc newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      lassign $point x y ext has_ext
      if { $has_ext } {
        $enc addPoint $x $y $ext
      } else {
        $enc addPoint $x $y
      }
    }
    if { $kind eq "via" } {
      $enc addTechVia [$tech findVia $via]
    }
  }
  $enc end
}

set fixed 0
set boxes {}
foreach short $shorts {
  lassign $short net_name inst_name layer mx0 my0 mx1 my1
  set net [find_net $block $net_name]
  set inst [find_inst $block $inst_name]
  if { $net eq "NULL" || $inst eq "NULL" } {
    utl::error FLW 983 "The report names $net_name and $inst_name, which the database does not have."
  }
  if { ![[$inst getMaster] isBlock] } {
    utl::error FLW 984 "$inst_name, shorted to $net_name, is not a macro."
  }
  set dbu [$block getDbUnitsPerMicron]
  set mx0 [expr { round($mx0 * $dbu) }]
  set my0 [expr { round($my0 * $dbu) }]
  set mx1 [expr { round($mx1 * $dbu) }]
  set my1 [expr { round($my1 * $dbu) }]

  # The net's pin on the macro: one shape, on the marker's layer
  set pin_box {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } { continue }
    set shapes 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        if { [[$geom getTechLayer] getName] ne $layer } {
          utl::error FLW 985 "The pin of $net_name on $inst_name has a shape off $layer."
        }
        incr shapes
      }
    }
    if { $shapes != 1 } {
      utl::error FLW 985 "The pin of $net_name on $inst_name has $shapes shapes."
    }
    set box [$iterm getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $pin_box eq {} } {
    utl::error FLW 985 "$net_name has no pin on $inst_name."
  }
  lassign $pin_box px0 py0 px1 py1

  # The via whose lower pad on the pin's layer holds the marker
  set paths [decode_wire [$net getWire]]
  set via_at {}
  foreach path $paths {
    lassign $path kind player points via
    if { $kind ne "via" || $player ne $layer } { continue }
    lassign [lindex $points end] vx vy
    set tvia [$tech findVia $via]
    foreach vbox [$tvia getBoxes] {
      if { [$vbox getTechLayer] eq "NULL" || [[$vbox getTechLayer] getName] ne $layer } { continue }
      set half_x [expr { ([$vbox xMax] - [$vbox xMin]) / 2 }]
      if { $vx + [$vbox xMin] <= $mx1 && $vx + [$vbox xMax] >= $mx0 && $vy + [$vbox yMin] <= $my1
           && $vy + [$vbox yMax] >= $my0 && $vy >= $py0 && $vy <= $py1 } {
        set via_at [list $vx $vy $via $half_x]
      }
    }
  }
  if { $via_at eq {} } {
    utl::error FLW 986 "No via of $net_name on its pin of $inst_name holds the marker."
  }
  lassign $via_at vx vy via half_x
  set upper [[[$tech findVia $via] getTopLayer] getName]

  # The upper layer's wire that ends at the via, and its other end
  set other {}
  foreach path $paths {
    lassign $path kind player points
    if { $kind ne "path" || $player ne $upper || [llength $points] != 2 } { continue }
    lassign [lindex $points 0] ax ay
    lassign [lindex $points 1] bx by
    if { $ax == $vx && $bx == $vx && ($ay == $vy || $by == $vy) } {
      set other [expr { $ay == $vy ? $by : $ay }]
    }
  }
  if { $other eq {} } {
    utl::error FLW 987 "$net_name reaches its via on $inst_name by no straight $upper wire."
  }

  # The nearest upper-layer track where the pad stays within the pin
  set grid [$block findTrackGrid [$tech findLayer $upper]]
  set track_x {}
  foreach x [$grid getGridX] {
    if { $vx > ($px0 + $px1) / 2 } {
      # The pin's inner end is its east end; move west
      if { $x + $half_x <= $px1 && $x < $vx && ($track_x eq {} || $x > $track_x) } { set track_x $x }
    } else {
      if { $x - $half_x >= $px0 && $x > $vx && ($track_x eq {} || $x < $track_x) } { set track_x $x }
    }
  }
  if { $track_x eq {} } {
    utl::error FLW 988 "No $upper track keeps the via of $net_name within its pin."
  }

  # Redraw: every point of the wire at the via's x and in the moved
  # wire's span moves to the new track
  set low [expr { min($vy, $other) }]
  set high [expr { max($vy, $other) }]
  set moved {}
  foreach path $paths {
    set points {}
    foreach point [lindex $path 2] {
      lassign $point x y ext has_ext
      if { $x == $vx && $y >= $low && $y <= $high } {
        set x $track_x
      }
      lappend points [list $x $y $ext $has_ext]
    }
    lset path 2 $points
    lappend moved $path
  }
  encode_wire [$net getWire] $moved $tech
  puts "Pin via: $net_name: via on $inst_name moved from x [expr { $vx / double($dbu) }] to\
    [expr { $track_x / double($dbu) }] um, $upper wire from y [expr { $low / double($dbu) }] to\
    [expr { $high / double($dbu) }] um"
  set margin 1000
  lappend boxes [list [expr { min($vx, $track_x) - $margin }] [expr { $low - $margin }] \
    [expr { max($vx, $track_x) + $margin }] [expr { $high + $margin }]]
  incr fixed
}

if { $fixed == 0 } {
  puts "Pin via: nothing to move"
  exit
}

# The router's checker on the box of every change
set found 0
set index 0
foreach box $boxes {
  set out $::env(REPORTS_DIR)/5_route_drc_pin_via_$index.rpt
  drt::check_drc -box $box -output_file $out
  set input [open $out]
  set text [read $input]
  close $input
  set count [regexp -all {violation type:} $text]
  puts "Pin via: $count markers in the box $box after the move ($out)"
  incr found $count
  incr index
}
if { $found > 0 } {
  utl::error FLW 989 "$found markers remain in the boxes of the moved vias."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
