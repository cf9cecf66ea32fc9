# Layout targets of a level

set misses 0
set targets 0

# Judge one figure against its limit
# The script returns the figure. A script that fails leaves the target
# unmeasured, which counts as a miss.
proc target { name kind limit format script } {
  global misses targets
  incr targets
  if { [catch { uplevel 1 $script } figure] } {
    incr misses
    puts "TARGET $name none $kind $limit MISS"
    puts "MISS $name: cannot be measured, $figure"
    return
  }
  switch $kind {
    max {
      set met [expr { $figure <= $limit }]
      set detail "above $limit"
    }
    within {
      lassign [split [string map {.. " "} $limit]] low high
      set met [expr { $figure >= $low && $figure <= $high }]
      set detail [expr { $figure < $low ? "below $low" : "above $high" }]
    }
    default {
      error "unknown kind $kind of target $name"
    }
  }
  set shown [format $format $figure]
  if { $met } {
    puts "TARGET $name $shown $kind $limit PASS"
  } else {
    incr misses
    puts "TARGET $name $shown $kind $limit MISS"
    puts "MISS $name: $shown $detail"
  }
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc is_fill { master } {
  return [expr { [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] }]
}

proc is_tap { master } {
  return [expr { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] }]
}

# Routing levels and name of a special wire or via box
proc box_layers { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    return [list [$via getName] [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  set layer [$box getTechLayer]
  return [list [$layer getName] [$layer getRoutingLevel]]
}

proc run_targets { } {
  global dbu

  # Level and database
  foreach name { TARGETS_LEVEL TARGETS_ODB } {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      error "$name is not set"
    }
  }
  set level $::env(TARGETS_LEVEL)
  switch $level {
    part {
      set design brt_part
      set highest_signal_layer M6
      set aspect_limit 1.485..1.515
    }
    top {
      set design brt_top
      set highest_signal_layer M7
      set aspect_limit 6.5..7.5
    }
    default {
      error "TARGETS_LEVEL is '$level', not part or top"
    }
  }
  set supply_layers { M8 M9 }
  if { ![file exists $::env(TARGETS_ODB)] } {
    error "$::env(TARGETS_ODB) does not exist"
  }
  puts "Reading $::env(TARGETS_ODB)"
  read_db $::env(TARGETS_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if { $block eq "NULL" } {
    error "the database holds no block"
  }
  if { [$block getName] ne $design } {
    error "the block is [$block getName], not $design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts "Targets of $design"

  # Outline
  target aspect within $aspect_limit %.3f {
    set width [um [$die dx]]
    set height [um [$die dy]]
    puts [format "     die %.2f x %.2f um" $width $height]
    if { $height <= 0 } {
      error "the die has no height"
    }
    expr { $width / $height }
  }

  # PHY pins on the south edge
  if { $level eq "part" } {
    target phy_pins_off_south max 0 %d {
      set total 0
      set off {}
      foreach bterm [$block getBTerms] {
        if { ![regexp {^(mon_data|phy_cmd)\[} [$bterm getName]] } {
          continue
        }
        incr total
        set bpins [$bterm getBPins]
        set south [expr { [llength $bpins] > 0 }]
        foreach bpin $bpins {
          foreach box [$bpin getBoxes] {
            if { [$box yMin] != [$die yMin] } {
              set south 0
            }
          }
        }
        if { !$south } {
          lappend off [$bterm getName]
        }
      }
      if { $total == 0 } {
        error "no mon_data or phy_cmd pin found"
      }
      puts "     [expr { $total - [llength $off] }] of $total mon_data and phy_cmd pins on the south edge"
      foreach name [lrange $off 0 4] {
        puts "     off the south edge: $name"
      }
      llength $off
    }
  }

  # Cells by kind
  puts "Counting cells"
  set cells 0
  set slvt 0
  set fill 0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_fill $master] } {
      incr fill
      continue
    }
    set used_area [expr { $used_area + double([$master getWidth]) * [$master getHeight] }]
    if { ![string match CORE* [$master getType]] || [is_tap $master] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }

  # Utilisation after routing
  if { $level eq "part" } {
    target utilisation_pct within 52..56 %.1f {
      set core [$block getCoreArea]
      set core_area [expr { double([$core dx]) * [$core dy] }]
      if { $core_area <= 0 } {
        error "the core is empty"
      }
      puts [format "     %.0f um2 of cells, taps and macros in a %.0f um2 core, %d fill and decap cells left out" \
        [expr { $used_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }] $fill]
      expr { 100.0 * $used_area / $core_area }
    }
  }

  # Channels between the partitions
  if { $level eq "top" } {
    target channel_max_um max 10 %.2f {
      set parts {}
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq "brt_part" } {
          set box [$inst getBBox]
          lappend parts [list [$inst getName] [$box xMin] [$box xMax]]
        }
      }
      set names [lsort [lmap part $parts { lindex $part 0 }]]
      if { $names ne {u_part0 u_part1 u_part2 u_part3} } {
        error "the brt_part instances are {$names}, not u_part0 to u_part3"
      }
      set parts [lsort -integer -index 1 $parts]
      set widest 0.0
      foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
        set gap [um [expr { [lindex $east 1] - [lindex $west 2] }]]
        puts [format "     %s to %s: %.2f um" [lindex $west 0] [lindex $east 0] $gap]
        if { $gap < 0 } {
          error "[lindex $west 0] and [lindex $east 0] overlap along x"
        }
        set widest [expr { max($widest, $gap) }]
      }
      set widest
    }
  }

  # SLVT share
  target slvt_pct max 25 %.1f {
    if { $cells == 0 } {
      error "no standard cells found"
    }
    puts "     $slvt SLVT of $cells cells, not counting fill, decap and taps"
    expr { 100.0 * $slvt / $cells }
  }

  # Signal shapes by layer
  # A point that follows another point or a via ends a segment on the
  # decoder's current layer. The first point of a path only starts it.
  puts "Decoding signal wires"
  set signal_limit [[$tech findLayer $highest_signal_layer] getRoutingLevel]
  set supply_levels [lmap name $supply_layers { [$tech findLayer $name] getRoutingLevel }]
  foreach { opcode kind } [list \
    $::odb::dbWireDecoder_PATH path $::odb::dbWireDecoder_JUNCTION branch \
    $::odb::dbWireDecoder_SHORT branch $::odb::dbWireDecoder_VWIRE branch \
    $::odb::dbWireDecoder_POINT point $::odb::dbWireDecoder_POINT_EXT point \
    $::odb::dbWireDecoder_VIA via $::odb::dbWireDecoder_TECH_VIA via \
    $::odb::dbWireDecoder_RECT rect $::odb::dbWireDecoder_ITERM skip \
    $::odb::dbWireDecoder_BTERM skip $::odb::dbWireDecoder_RULE skip \
    $::odb::dbWireDecoder_END_DECODE end] {
    set opcodes($opcode) $kind
  }
  set decoder [odb::dbWireDecoder]
  set layer_error ""
  set nets 0
  set routed 0
  set unrouted {}
  set above {}
  set on_supply_layers {}
  set supply_shapes 0
  array set shapes {}
  if { [catch {
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            foreach layer_level [lrange [box_layers $box] 1 end] {
              if { $layer_level in $supply_levels } {
                incr supply_shapes
                break
              }
            }
          }
        }
        continue
      }
      incr nets
      if { $nets % 10000 == 0 } {
        puts "     $nets signal nets decoded"
      }

      # Collect the layers of every shape of the net
      set net_levels {}
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        $decoder begin $wire
        set started 0
        while { 1 } {
          set opcode [$decoder next]
          if { ![info exists opcodes($opcode)] } {
            error "net [$net getName] has wire opcode $opcode"
          }
          switch $opcodes($opcode) {
            path {
              set started 0
            }
            branch {
              set started 1
            }
            point {
              if { $started } {
                set layer [$decoder getLayer]
                lappend net_levels [$layer getRoutingLevel]
                incr shapes([$layer getName])
              }
              set started 1
            }
            rect {
              set layer [$decoder getLayer]
              lappend net_levels [$layer getRoutingLevel]
              incr shapes([$layer getName])
            }
            via {
              set via [expr { $opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
              lappend net_levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
              incr shapes([$via getName])
            }
            end {
              break
            }
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layers [box_layers $box]
          lappend net_levels {*}[lrange $layers 1 end]
          incr shapes([lindex $layers 0])
        }
      }
      set wired [expr { [llength $net_levels] > 0 }]
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend net_levels {*}[lrange [box_layers $box] 1 end]
          }
        }
      }

      # Judge the net
      set terminals [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
      if { $wired } {
        incr routed
      } elseif { $terminals >= 2 } {
        lappend unrouted [$net getName]
      }
      foreach layer_level $net_levels {
        if { $layer_level > $signal_limit } {
          lappend above [$net getName]
          break
        }
      }
      foreach layer_level $net_levels {
        if { $layer_level in $supply_levels } {
          lappend on_supply_layers [$net getName]
          break
        }
      }
    }
  } layer_error] } {
    puts "     decoding stopped: $layer_error"
  } else {
    set counts {}
    foreach name [lsort -dictionary [array names shapes]] {
      lappend counts "$name $shapes($name)"
    }
    puts "     $routed of $nets signal nets routed"
    puts "     signal segments and vias: [expr { [llength $counts] ? [join $counts {, }] : {none} }]"
    puts "     $supply_shapes supply shapes on [join $supply_layers { and }]"
  }

  # Layers
  target unrouted_nets max 0 %d {
    if { $layer_error ne "" } {
      error $layer_error
    }
    foreach name [lrange $unrouted 0 4] {
      puts "     no wire: $name"
    }
    llength $unrouted
  }
  target signal_nets_above_$highest_signal_layer max 0 %d {
    if { $layer_error ne "" } {
      error $layer_error
    }
    if { $routed == 0 } {
      error "no signal net has a wire"
    }
    foreach name [lrange $above 0 4] {
      puts "     above $highest_signal_layer: $name"
    }
    llength $above
  }
  target signal_nets_on_[join $supply_layers _] max 0 %d {
    if { $layer_error ne "" } {
      error $layer_error
    }
    if { $routed == 0 } {
      error "no signal net has a wire"
    }
    foreach name [lrange $on_supply_layers 0 4] {
      puts "     on [join $supply_layers { or }]: $name"
    }
    llength $on_supply_layers
  }
}

if { [catch { run_targets } message] } {
  puts "ERROR: the targets could not be measured: $message"
  exit 1
}
if { $misses > 0 } {
  puts "FAIL: $misses of $targets targets missed"
  exit 1
}
puts "PASS: $targets targets met"
exit 0
