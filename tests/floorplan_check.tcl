# Floorplan check of the placed partition

set misses 0
set checks 0

proc miss { check message } {
  global misses
  incr misses
  puts "MISS $check: $message"
}

proc pass { check message } {
  puts "ok   $check: $message"
}

proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# Return the lines of a configuration file and of the files it includes
proc config_lines { path } {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*include\s+\$\(PART_FLOW_DIR\)/(\S+)\s*$} $line -> name] } {
      lappend lines {*}[config_lines [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# Read the flow settings from the design configuration
proc read_settings { path } {
  set settings [dict create]
  foreach line [config_lines $path] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      if { ![dict exists $settings $name] } {
        dict set settings $name $value
      }
    }
  }
  dict for { name value } $settings {
    for { set depth 0 } { $depth < 8 && [regexp {\$\(([A-Z_0-9]+)\)} $value -> reference] } { incr depth } {
      set replacement [expr { [dict exists $settings $reference] ? [dict get $settings $reference] : "" }]
      set value [string map [list "\$($reference)" $replacement] $value]
    }
    dict set settings $name $value
  }
  return $settings
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "setting $name is missing from $::env(PART_CONFIG)"
  }
  return [dict get $settings $name]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# Port that drives a net, through buffers only
proc driving_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        if { [is_buffer [$iterm getInst]] } {
          set next [[[$iterm getInst] findITerm A] getNet]
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and output ports that a net reaches through buffers
proc scan_reach { net } {
  set inputs {}
  set ports {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend inputs $iterm
      }
    }
  }
  return [list $inputs $ports]
}

proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc box { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc run_checks { } {
  global settings dbu misses

  # Load
  foreach name { PART_ODB PART_CONFIG } {
    if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
      error "$name does not name a file"
    }
  }
  puts "Reading settings from $::env(PART_CONFIG)"
  set settings [read_settings $::env(PART_CONFIG)]
  puts "Reading $::env(PART_ODB)"
  read_db $::env(PART_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if { [$block getName] ne [setting DESIGN_NAME] } {
    miss design "block [$block getName] is not [setting DESIGN_NAME]"
  }

  # Outline
  set die [box [$block getDieArea]]
  set core [box [$block getCoreArea]]
  set die_um {}
  foreach value $die {
    lappend die_um [um $value]
  }
  set core_um {}
  foreach value $core {
    lappend core_um [um $value]
  }
  set expected_die {}
  foreach value [setting DIE_AREA] {
    lappend expected_die [format %.3f $value]
  }
  set expected_core {}
  foreach value [setting CORE_AREA] {
    lappend expected_core [format %.3f $value]
  }
  if { $die_um ne $expected_die } {
    miss outline "die $die_um differs from DIE_AREA $expected_die"
  } elseif { $core_um ne $expected_core } {
    miss outline "core $core_um differs from CORE_AREA $expected_core"
  } else {
    set aspect [expr { double([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1]) }]
    if { abs($aspect - 1.5) > 0.01 } {
      miss outline [format "die aspect %.3f is not 3:2" $aspect]
    } else {
      pass outline "die $die_um, core $core_um, aspect [format %.3f $aspect]"
    }
  }

  # RAMs, by channel in name order
  set master_name [setting PART_MACRO_MASTER]
  set rams {}
  set cells {}
  set cell_area 0.0
  set ram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master getType] eq "BLOCK" } {
      set ram_area [expr { $ram_area + $area }]
      if { [$master getName] eq $master_name } {
        lappend rams [list [$inst getName] $inst]
      } else {
        miss rams "unexpected block [$inst getName] of [$master getName]"
      }
    } else {
      lappend cells $inst
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set rams [lsort -dictionary -index 0 $rams]
  set orients {MY R0 MY R0}
  if { [llength $rams] != 4 } {
    miss rams "found [llength $rams] $master_name, expected 4"
  }
  if { [setting PART_MACRO_ORIENTS] ne $orients } {
    miss rams "PART_MACRO_ORIENTS is [setting PART_MACRO_ORIENTS], the plan has $orients"
  }
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m4_tracks [$m4_grid getGridY]
  set m4_origin [lindex $m4_tracks 0]
  set m4_step [expr { [lindex $m4_tracks 1] - $m4_origin }]
  set ram_boxes {}
  set pin_edges {}
  set row_bottom [lindex $core 3]
  set channel 0
  set slice [expr { double([lindex $core 2] - [lindex $core 0]) / 4 }]
  foreach entry $rams orient $orients {
    lassign $entry name inst
    set bbox [box [$inst getBBox]]
    lappend ram_boxes $bbox
    set row_bottom [expr { min($row_bottom, [lindex $bbox 1]) }]
    set problems {}
    if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} } {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if { [$inst getOrient] ne $orient } {
      lappend problems "orientation [$inst getOrient], expected $orient"
    }
    if { [lindex $bbox 3] != [lindex $core 3] } {
      lappend problems "north edge at [um [lindex $bbox 3]], core edge at [um [lindex $core 3]]"
    }
    if { [lindex $bbox 0] < [lindex $core 0] || [lindex $bbox 2] > [lindex $core 2] } {
      lappend problems "outside the core"
    }
    set centre [expr { ([lindex $bbox 0] + [lindex $bbox 2]) / 2.0 }]
    if { int(floor(($centre - [lindex $core 0]) / $slice)) != $channel } {
      lappend problems "not in the slice of channel $channel"
    }

    # Side of the signal pins, and their M4 tracks
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [box [$iterm getBBox]]
      lappend pin_x [expr { ([lindex $pin 0] + [lindex $pin 2]) / 2 }]
      set y [expr { ([lindex $pin 1] + [lindex $pin 3]) / 2 }]
      if { ($y - $m4_origin) % $m4_step != 0 } {
        lappend problems "pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
    set pin_x [lsort -unique -integer $pin_x]
    if { [llength $pin_x] != 1 } {
      lappend problems "signal pins not on one edge"
    } elseif { $pin_x < $centre } {
      lappend pin_edges [list west [lindex $bbox 0]]
    } else {
      lappend pin_edges [list east [lindex $bbox 2]]
    }
    if { [llength $problems] > 0 } {
      miss rams "channel $channel ($name): [join $problems {, }]"
    } else {
      pass rams "channel $channel $orient at ([um [lindex $bbox 0]], [um [lindex $bbox 1]]), flush north"
    }
    incr channel
  }

  # Pairs face a shared column
  if { [llength $pin_edges] == 4 } {
    foreach { first second } { 0 1 2 3 } {
      lassign [lindex $pin_edges $first] first_side first_x
      lassign [lindex $pin_edges $second] second_side second_x
      set column [expr { double($second_x - $first_x) / $dbu }]
      if { $first_side ne "east" || $second_side ne "west" } {
        miss pairs "channels $first and $second have pins $first_side and $second_side, not facing"
      } elseif { $column < 20.0 || $column > 40.0 } {
        miss pairs [format "column of channels %d and %d is %.2f um wide" $first $second $column]
      } else {
        pass pairs [format "channels %d and %d face a %.2f um column" $first $second $column]
      }
    }
  }

  # Utilisation: cells, taps and RAMs over the core
  set core_area [expr { double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) }]
  set utilisation [expr { 100.0 * ($cell_area + $ram_area) / $core_area }]
  set low [setting PART_PLACED_UTIL_MIN]
  set high [setting PART_PLACED_UTIL_MAX]
  if { $utilisation < $low || $utilisation > $high } {
    miss utilisation [format "%.1f%% outside %s%% to %s%%" $utilisation $low $high]
  } else {
    pass utilisation [format "%.1f%% (%d cells, %.0f um2 of cells)" $utilisation [llength $cells] \
      [expr { $cell_area / $dbu / $dbu }]]
  }

  # Keep-outs around the RAMs, and rows long enough for a tap
  set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
  set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
  set keepouts {}
  foreach bbox $ram_boxes {
    lassign $bbox x0 y0 x1 y1
    lappend keepouts [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]
  }
  set intruders 0
  set off_grid 0
  set site_width [[lindex [$block getRows] 0] getSpacing]
  foreach inst $cells {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      miss placement "[$inst getName] is not placed"
      continue
    }
    if { ([lindex [$inst getLocation] 0] - [lindex $core 0]) % $site_width != 0 } {
      incr off_grid
    }
  }
  if { $off_grid > 0 } {
    puts "     $off_grid cells are not legalised yet, so rows alone bound the keep-outs"
  } else {
    foreach inst $cells {
      set bbox [box [$inst getBBox]]
      foreach keepout $keepouts {
        if { [overlaps $bbox $keepout] } {
          incr intruders
          if { $intruders <= 5 } {
            miss keepouts "[$inst getName] lies in a RAM keep-out"
          }
        }
      }
    }
  }
  set short_rows 0
  foreach row [$block getRows] {
    set bbox [box [$row getBBox]]
    if { [lindex $bbox 2] - [lindex $bbox 0] < 14 * $dbu } {
      incr short_rows
    }
    foreach keepout $keepouts {
      if { [overlaps $bbox $keepout] } {
        incr intruders
        miss keepouts "row [$row getName] enters a RAM keep-out"
      }
    }
  }
  if { $short_rows > 0 } {
    miss keepouts "$short_rows rows are shorter than 14 um and get no tap"
  }
  if { $intruders == 0 && $short_rows == 0 } {
    set what [expr { $off_grid > 0 ? "row" : "cell or row" }]
    pass keepouts "no $what within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a RAM"
  }

  # Pin sides
  set max_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
  set slice_um [expr { $slice / $dbu }]
  set wrong 0
  set counts [dict create south 0 north 0 west 0]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED LOCKED} } {
      incr wrong
      miss pins "$name is not placed and fixed"
      continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set shape [lindex $boxes 0]
    set layer [$shape getTechLayer]
    set pin [box $shape]
    set x [expr { ([lindex $pin 0] + [lindex $pin 2]) / 2 }]
    set y [expr { ([lindex $pin 1] + [lindex $pin 3]) / 2 }]
    set channel -1
    if { [regexp {^(mon_data|phy_cmd|ctl_cmd|ctl_lease)\[(\d+)\]$} $name -> bus bit] } {
      set width [dict get {mon_data 256 phy_cmd 48 ctl_cmd 48 ctl_lease 24} $bus]
      set channel [expr { $bit / $width }]
      set side [expr { $bus in {mon_data phy_cmd} ? "south" : "north" }]
    } else {
      set side west
    }
    set problems {}
    switch $side {
      south {
        set on_edge [expr { [lindex $pin 1] == [lindex $die 1] }]
        set direction VERTICAL
      }
      north {
        set on_edge [expr { [lindex $pin 3] == [lindex $die 3] }]
        set direction VERTICAL
      }
      west {
        set on_edge [expr { [lindex $pin 0] == [lindex $die 0] && [lindex $pin 3] <= $row_bottom }]
        set direction HORIZONTAL
      }
    }
    if { !$on_edge } {
      lappend problems "not on the $side edge at ([um $x], [um $y])"
    }
    if { $channel >= 0 && int(floor(double($x - [lindex $core 0]) / $slice)) != $channel } {
      lappend problems "outside the slice of channel $channel"
    }
    if { [$layer getDirection] ne $direction } {
      lappend problems "on [$layer getName], which is not [string tolower $direction]"
    }
    if { [$layer getRoutingLevel] > [$max_layer getRoutingLevel] } {
      lappend problems "on [$layer getName], above [$max_layer getName]"
    }
    if { [llength $problems] > 0 } {
      incr wrong
      if { $wrong <= 10 } {
        miss pins "$name [join $problems {, }]"
      }
    } else {
      dict incr counts $side
    }
  }
  if { $wrong == 0 } {
    pass pins "[dict get $counts south] south, [dict get $counts north] north, [dict get $counts west] west"
  } elseif { $wrong > 10 } {
    miss pins "$wrong pins misplaced in all"
  }

  # Scan flops
  set exclude [expr { [dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {} }]
  set scan_flops [dict create]
  set plain 0
  set excluded 0
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(DFF|SDF)} $master_name] } {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if { [string match $pattern [$inst getName]] } {
        set skip 1
      }
    }
    if { $skip } {
      incr excluded
    } elseif { [string match SDFH* $master_name] } {
      dict set scan_flops [$inst getName] 0
    } else {
      incr plain
      if { $plain <= 5 } {
        miss scan "[$inst getName] ($master_name) is not a scan flop"
      }
    }
  }
  if { $plain == 0 } {
    pass scan "[dict size $scan_flops] scan flops, $excluded excluded"
  } elseif { $plain > 5 } {
    miss scan "$plain flops are not scan flops"
  }

  # Chains from scan_in to scan_out
  set chains [setting SCAN_CHAINS]
  if { $chains != 4 } {
    miss chains "SCAN_CHAINS is $chains, the plan has 4"
  }
  set lengths {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out "scan_out\[$chain\]"
    if { $in eq "NULL" || [$block findBTerm $out] eq "NULL" || [$in getNet] eq "NULL" } {
      miss chains "chain $chain lacks its ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set ended 0
    while { 1 } {
      lassign [scan_reach $net] inputs ports
      if { [llength $inputs] == 0 && $ports eq [list $out] } {
        set ended 1
        break
      }
      if { [llength $inputs] != 1 || [llength $ports] > 0 } {
        miss chains "chain $chain forks or breaks after $length flops ([llength $inputs] scan inputs, ports {$ports})"
        break
      }
      set inst [[lindex $inputs 0] getInst]
      set name [$inst getName]
      if { ![dict exists $scan_flops $name] } {
        miss chains "chain $chain passes $name, which is no scan flop of the partition"
        break
      }
      if { [dict get $scan_flops $name] } {
        miss chains "chain $chain passes $name twice"
        break
      }
      dict set scan_flops $name 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        miss chains "chain $chain ends open at $name"
        break
      }
    }
    if { $ended } {
      lappend lengths $length
      puts "     chain $chain: $length flops from scan_in\[$chain\] to $out"
    }
  }
  set unchained 0
  dict for { name used } $scan_flops {
    if { !$used } {
      incr unchained
    }
  }
  if { $unchained > 0 } {
    miss chains "$unchained scan flops are in no chain"
  }
  if { [llength $lengths] == $chains } {
    set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
    if { $spread > 1 } {
      miss chains "chain lengths $lengths are unbalanced"
    } elseif { $unchained == 0 } {
      pass chains "$chains chains of $lengths flops"
    }
  }

  # Scan enables of flops and clock gates, gate clocks from the root
  set bad_enable 0
  set gates 0
  set scan_inputs [expr { [dict size $scan_flops] }]
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    set is_gate [string match ICG* $master_name]
    if { !$is_gate && ![string match SDFH* $master_name] } {
      continue
    }
    set port [driving_port [[$inst findITerm SE] getNet]]
    if { $port ne "scan_en" } {
      incr bad_enable
      if { $bad_enable <= 5 } {
        miss enables "SE of [$inst getName] is driven from '$port', not scan_en"
      }
    }
    if { $is_gate } {
      incr gates
      set clock [driving_port [[$inst findITerm CLK] getNet]]
      if { $clock ne "clk" } {
        miss enables "clock gate [$inst getName] is not on the root clock"
      }
    }
  }
  if { $gates == 0 } {
    miss enables "no clock gate found"
  }
  if { $bad_enable == 0 && $gates > 0 } {
    pass enables "scan_en drives SE of $gates clock gates and $scan_inputs scan flops"
  }

  # Routing layers
  set before $misses
  if { [setting MAX_ROUTING_LAYER] ne "M6" } {
    miss layers "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the plan has M6"
  }
  set m6 [$tech findLayer M6]
  set band_bottom [expr { [lindex $core 3] - round([setting PART_NORTH_STRAP_BAND] * $dbu) }]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if { [$shape getTechLayer] eq $m6 && [$shape xMin] <= [lindex $die 0] && [$shape xMax] >= [lindex $die 2]
      && [$shape yMin] <= $row_bottom && [$shape yMax] >= $band_bottom } {
      set covered 1
    }
  }
  if { !$covered } {
    miss layers "no M6 routing blockage over the RAM row from [um $row_bottom] to [um $band_bottom]"
  }
  set m6_logic 0
  set m6_north [dict create]
  set ram_vias [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      miss grid "supply net $net_name is missing"
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set bbox [box $shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if { $bottom eq "M4" } {
            foreach ram $ram_boxes index {0 1 2 3} {
              if { [overlaps $bbox $ram] } {
                dict set ram_vias "$index $net_name" 1
              }
            }
          }
          continue
        }
        set layer [$shape getTechLayer]
        if { [$layer getRoutingLevel] > [$m6 getRoutingLevel] } {
          miss layers "$net_name has a wire on [$layer getName]"
        }
        if { $layer ne $m6 } {
          continue
        }
        if { [lindex $bbox 1] >= $band_bottom && [lindex $bbox 3] <= [lindex $core 3] } {
          dict set m6_north $net_name 1
        } elseif { [lindex $bbox 3] <= $row_bottom } {
          incr m6_logic
        } else {
          miss layers "$net_name M6 strap at y [um [lindex $bbox 1]] lies over the RAM row"
        }
      }
    }
  }
  if { [dict size $m6_north] != 2 } {
    miss grid "the north M6 strap pair is incomplete ([dict keys $m6_north])"
  }
  if { $m6_logic == 0 } {
    miss grid "no M6 straps over the logic region"
  }
  for { set index 0 } { $index < [llength $ram_boxes] } { incr index } {
    foreach net_name {VDD VSS} {
      if { ![dict exists $ram_vias "$index $net_name"] } {
        miss grid "$net_name pins of the RAM of channel $index are not joined to M5"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if { [[$shape getTechLayer] getRoutingLevel] > [$m6 getRoutingLevel] } {
          miss layers "pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  if { $misses == $before } {
    pass layers "M6 kept free over the RAM row except the north pair, $m6_logic M6 straps below it"
  }

  # Supply pins of every instance
  set before $misses
  set supplied 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        miss supply "[$inst getName] pin [[$iterm getMTerm] getName] is not on a $type net"
        continue
      }
      incr supplied
    }
  }
  if { $misses == $before } {
    pass supply "$supplied supply pins on VDD and VSS"
  }

  # Macros inside the core, fixed, and apart
  set before $misses
  foreach entry $rams {
    set inst [lindex $entry 1]
    set bbox [box [$inst getBBox]]
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      miss macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if { [lindex $bbox 0] < [lindex $core 0] || [lindex $bbox 1] < [lindex $core 1]
         || [lindex $bbox 2] > [lindex $core 2] || [lindex $bbox 3] > [lindex $core 3] } {
      miss macros "[$inst getName] lies outside the core"
    }
    foreach other $rams {
      set other_inst [lindex $other 1]
      if { $other_inst ne $inst && [overlaps $bbox [box [$other_inst getBBox]]] } {
        miss macros "[$inst getName] overlaps [$other_inst getName]"
      }
    }
  }
  if { $misses == $before } {
    pass macros "[llength $rams] RAMs fixed inside the core with no overlap"
  }
}

if { [catch { run_checks } message] } {
  puts "ERROR: the check could not run: $message"
  exit 1
}
if { $misses > 0 } {
  puts "FAIL: $misses misses"
  exit 1
}
puts "PASS"
exit 0
