# Through-bus layers at the top

set failures 0

proc fail { kind text } {
  global failures
  incr failures
  puts "FAIL $kind: $text"
}

proc finish { summary } {
  global failures
  set verdict [expr { $failures ? "FAIL ($failures failures)" : "PASS" }]
  puts "RESULT bus layers $summary $verdict"
  exit [expr { $failures ? 1 : 0 }]
}

proc setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Read the settings
set odb_path [setting BUS_ODB ""]
set allowed [setting BUS_LAYERS "M4 M6"]
set max_off_pct [setting BUS_MAX_OFF_PCT 10]
if { ![string is double -strict $max_off_pct] || $max_off_pct < 0 || $max_off_pct > 100 } {
  fail input "BUS_MAX_OFF_PCT is $max_off_pct, not a percentage"
}
if { $odb_path eq "" } {
  fail input "BUS_ODB names no database"
} elseif { ![file readable $odb_path] } {
  fail input "cannot read $odb_path"
}
if { $failures } {
  finish "not measured"
}

puts "bus: reading $odb_path"
if { [catch { read_db $odb_path } message] } {
  fail input "cannot load $odb_path: $message"
  finish "not measured"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach name $allowed {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    fail input "BUS_LAYERS names $name, which is no routing layer"
  }
}
if { $failures } {
  finish "not measured"
}

# Find the chains by connectivity
proc is_start { inst } {
  return [expr { [[$inst getMaster] isSequential]
    && [regexp {^u_wdb\.stage1\\?\[\d+\\?\]} [$inst getName]] }]
}

proc is_end { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]
    && [regexp {^u_wdb\.wdb_out\\?\[\d+\\?\]} [$inst getName]] }]
}

# Return the output net of a buffer, inverter or repeater, or NULL
proc pass_through { inst } {
  if { [[$inst getMaster] isSequential] } {
    return NULL
  }
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { $inputs != 1 || [llength $outputs] != 1 } {
    return NULL
  }
  return [[lindex $outputs 0] getNet]
}

# Follow a net towards the second stage. Returns the second-stage pins it
# reaches and the nets on the way; branches that reach none are dropped.
proc follow { net } {
  global visited
  if { $net eq "NULL" || [info exists visited($net)] } {
    return [list {} {}]
  }
  set visited($net) 1
  set ends {}
  set nets {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_end $iterm] } {
      lappend ends $iterm
      continue
    }
    lassign [follow [pass_through [$iterm getInst]]] more_ends more_nets
    lappend ends {*}$more_ends
    lappend nets {*}$more_nets
  }
  if { [llength $ends] } {
    set nets [linsert $nets 0 $net]
  }
  return [list $ends $nets]
}

puts "bus: tracing from u_wdb.stage1 through buffers and inverters to u_wdb.wdb_out"
set starts 0
set chains 0
set broken {}
set forked {}
set bus_nets {}
array set end_used {}
foreach inst [$block getInsts] {
  if { ![is_start $inst] } {
    continue
  }
  incr starts
  array unset visited
  set ends {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [follow [$iterm getNet]] more_ends more_nets
      lappend ends {*}$more_ends
      lappend nets {*}$more_nets
    }
  }
  if { [llength $ends] == 0 } {
    lappend broken [$inst getName]
  } elseif { [llength $ends] > 1 || [info exists end_used([[lindex $ends 0] getInst])] } {
    lappend forked [$inst getName]
  } else {
    set end_used([[lindex $ends 0] getInst]) 1
    incr chains
  }
  lappend bus_nets {*}$nets
}
set bus_nets [lsort -unique $bus_nets]
puts "bus: $starts stage-1 flops, $chains chains to a second-stage flop of their own, [llength $bus_nets] nets on them"
foreach name [lrange $broken 0 4] {
  puts "  no second-stage flop reached from $name"
}
foreach name [lrange $forked 0 4] {
  puts "  several second-stage flops, or one already taken, reached from $name"
}

set bus_width 512
if { [llength $bus_nets] == 0 } {
  fail chains "no through-bus net found between u_wdb.stage1 and u_wdb.wdb_out"
  finish "$chains chains, no nets"
}
if { $chains != $bus_width } {
  fail chains "$chains chains from u_wdb.stage1 to u_wdb.wdb_out, expected $bus_width"
}

# Lengths of a routed net by layer, along the bus (west to east) and
# across it, in DBU
proc wire_lengths { wire } {
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while { [$paths getNextShape $shape] } {
      set next [odb::dbWirePathShape_point_get $shape]
      if { ![[odb::dbWirePathShape_shape_get $shape] isVia] } {
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        set dx [expr { abs([$next getX] - $x) }]
        set dy [expr { abs([$next getY] - $y) }]
        if { $dx } {
          dict incr lengths "$layer along" $dx
        }
        if { $dy } {
          dict incr lengths "$layer across" $dy
        }
      }
      set x [$next getX]
      set y [$next getY]
    }
  }
  return $lengths
}

# A guide spans whole gcells, and its wire runs from the centre of the
# first gcell to that of the last, so a guide of one gcell holds a via only
proc guide_lengths { net } {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set key "[$layer getName] along"
      set length [expr { [$box dx] - [$box dy] }]
    } else {
      set key "[$layer getName] across"
      set length [expr { [$box dy] - [$box dx] }]
    }
    if { $length > 0 } {
      dict incr lengths $key $length
    }
  }
  return $lengths
}

# Measure from the detailed routes if the database has any, else from the guides
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set source [expr { $routed ? "detailed routes" : "global route guides" }]
puts "bus: measuring [llength $bus_nets] nets from the $source"

# A run shorter than this along the bus is wiring at the pins of a cell,
# whatever its layer, and its net is shown but not judged.
set local_um 10

array set total {}
set unrouted {}
set judged {}
set local 0
foreach net $bus_nets {
  if { $routed } {
    set wire [$net getWire]
    set present [expr { $wire ne "NULL" }]
    set lengths [expr { $present ? [wire_lengths $wire] : "" }]
  } else {
    set present [expr { [llength [$net getGuides]] > 0 }]
    set lengths [expr { $present ? [guide_lengths $net] : "" }]
  }
  if { !$present } {
    lappend unrouted [$net getName]
    continue
  }
  set along 0
  set off 0
  set off_layers [dict create]
  dict for { key value } $lengths {
    lassign $key layer direction
    if { ![info exists total($key)] } {
      set total($key) 0
    }
    set total($key) [expr { $total($key) + $value }]
    if { $direction eq "along" } {
      incr along $value
      if { $layer ni $allowed } {
        incr off $value
        dict incr off_layers $layer $value
      }
    }
  }
  if { [um $along] < $local_um } {
    incr local
    continue
  }
  lappend judged [list [$net getName] $along $off [expr { 100.0 * $off / $along }] $off_layers]
}
if { [llength $unrouted] } {
  fail unrouted "[llength $unrouted] of [llength $bus_nets] bus nets have no $source, [lindex $unrouted 0] first"
}

# Totals by layer
set layers {}
set sum 0
foreach key [array names total] {
  lappend layers [lindex $key 0]
  set sum [expr { $sum + $total($key) }]
}
if { $sum == 0 } {
  if { [llength $unrouted] == 0 } {
    fail unrouted "the bus nets hold no wire to measure"
  }
  finish "from the $source: $chains chains, [llength $bus_nets] nets, no length"
}
puts ""
puts [format "  %-6s %10s %10s %10s %7s" layer "along, mm" "across, mm" "total, mm" share]
foreach layer [lsort -unique -dictionary $layers] {
  set along [expr { [info exists total($layer\ along)] ? $total($layer\ along) : 0 }]
  set across [expr { [info exists total($layer\ across)] ? $total($layer\ across) : 0 }]
  set mark [expr { $along > 0 && $layer ni $allowed ? "  off" : "" }]
  puts [format "  %-6s %10.2f %10.2f %10.2f %6.1f%%%s" $layer [expr { [um $along] / 1000 }] \
    [expr { [um $across] / 1000 }] [expr { [um [expr { $along + $across }]] / 1000 }] \
    [expr { 100.0 * ($along + $across) / $sum }] $mark]
}
puts [format "  %-6s %32.2f" all [expr { [um $sum] / 1000 }]]
puts ""

# Judge each net by its run along the bus. Its climbs to the next pin run
# on M3, M5 or M7 whatever the plan, so wire across the bus is only shown.
set over {}
foreach entry $judged {
  if { [lindex $entry 3] > $max_off_pct } {
    lappend over $entry
  }
}
puts "bus: [llength $judged] nets judged on their run along the bus, $local shorter than $local_um um left out"
puts "bus: [llength $over] run more than $max_off_pct% of it off $allowed"

# Worst nets, longest run off the allowed layers first
set worst [lsort -integer -decreasing -index 2 $judged]
puts ""
puts [format "  %-64s %9s %9s %7s  %s" net "along, um" "off, um" off "off layers, um"]
foreach entry [lrange $worst 0 9] {
  lassign $entry name along off pct off_layers
  set detail {}
  dict for { layer value } $off_layers {
    lappend detail [format "%s %.1f" $layer [um $value]]
  }
  puts [format "  %-64s %9.1f %9.1f %6.1f%%  %s" $name [um $along] [um $off] $pct [join $detail ", "]]
}
puts ""

set worst_text "no run off them"
lassign [lindex $worst 0] name along off pct
if { [llength $worst] && $off > 0 } {
  set worst_text [format "longest run off them %.1f um (%.1f%%) on %s" [um $off] $pct $name]
}
if { [llength $over] } {
  set by_layer [dict create]
  foreach entry $over {
    dict for { layer value } [lindex $entry 4] {
      dict incr by_layer $layer $value
    }
  }
  set detail {}
  foreach { layer value } [lsort -stride 2 -index 1 -integer -decreasing $by_layer] {
    lappend detail [format "%s %.2f mm" $layer [expr { [um $value] / 1000 }]]
  }
  fail layers "[llength $over] of [llength $judged] bus nets run more than $max_off_pct% of their length along the bus off $allowed ([join $detail {, }] off)"
}
finish "from the $source: $chains chains, [llength $bus_nets] nets, [llength $over] over $max_off_pct% off $allowed, $worst_text"
