# Scan insertion by database edits

namespace eval scan {
  variable buffer_master BUFx2_ASAP7_75t_L
}

proc scan::block { } {
  return [ord::get_db_block]
}

proc scan::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc scan::is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc scan::is_excluded { inst } {
  set name [$inst getName]
  foreach pattern [scan::setting SCAN_EXCLUDE {}] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan::is_buffer { inst } {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc scan::is_tie { inst } {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc scan::port_net { name } {
  set bterm [[scan::block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [scan::block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan::input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan::unique_name { base } {
  set block [scan::block]
  set base [string map {[ _ ] {}} $base]
  set name $base
  set index 0
  while { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } {
    incr index
    set name "${base}_$index"
  }
  return $name
}

proc scan::is_connected { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# Remove a net that only a tie cell drives, together with the tie cell
proc scan::drop_tie_net { net } {
  if { $net eq "NULL" } {
    return
  }
  if { [llength [scan::input_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver [scan::driver $net]
  if { $driver ne "NULL" && [scan::is_tie [$driver getInst]] } {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Place a new cell next to a port so that legalisation keeps it there
proc scan::place_near_port { inst port } {
  set block [scan::block]
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan::insert_buffer { name } {
  variable buffer_master
  set master [[ord::get_db] findMaster $buffer_master]
  return [odb::dbInst_create [scan::block] $master [scan::unique_name $name]]
}

# Swap every plain flop but the excluded ones for its scan twin
proc scan::swap_flops { } {
  set block [scan::block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if { ![scan::is_flop $inst] } {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if { [scan::is_excluded $inst] } {
      incr kept
      continue
    }
    if { [string match SDF* $master_name] } {
      continue
    }
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
      utl::error FLW 921 "Flop [$inst getName] ($master_name) has no scan twin."
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if { $master eq "NULL" } {
      utl::error FLW 922 "Scan flop SDFHx${drive}_ASAP7_75t_$flavour is not loaded."
    }

    # Replace the instance under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach { pin net } $connections {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    if { $status ne "NONE" && $status ne "UNPLACED" } {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "Scan: swapped $swapped flops, $kept excluded"
}

# Drive the scan enable of every scan flop and clock gate from scan_en
proc scan::connect_enable { } {
  set enable [scan::port_net scan_en]
  set flops 0
  set gates 0
  foreach inst [[scan::block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDF* $master_name] } {
      incr flops
    } elseif { [string match ICG* $master_name] } {
      incr gates
    } else {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if { $net eq $enable } {
      continue
    }
    if { $net ne "NULL" } {
      $iterm disconnect
      scan::drop_tie_net $net
    }
    $iterm connect $enable
  }
  puts "Scan: scan_en drives $flops scan flops and $gates clock gates"
}

proc scan::scan_flops { } {
  set flops {}
  foreach inst [[scan::block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && ![scan::is_excluded $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops through columns of a band, west to east or back
proc scan::serpentine { flops direction column_width } {
  set columns [dict create]
  foreach inst $flops {
    lassign [scan::centre $inst] x y
    dict lappend columns [expr { $x / $column_width }] [list $x $y $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $direction eq "west" } {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if { !$upward } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 2]
    }
    set upward [expr { !$upward }]
  }
  return $order
}

# Cut the flops into horizontal bands of equal count, one chain each. A
# chain runs east through the lower half of its band and back west through
# the upper half, so both of its ends lie near the west edge.
proc scan::order_by_location { flops chains column_width } {
  set sorted {}
  foreach inst $flops {
    lassign [scan::centre $inst] x y
    lappend sorted [list $y $x $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
  set count [llength $sorted]
  set orders {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $count * $chain / $chains }]
    set last [expr { $count * ($chain + 1) / $chains - 1 }]
    set band [lrange $sorted $first $last]
    set middle [expr { [llength $band] / 2 }]
    set lower {}
    foreach entry [lrange $band 0 [expr { $middle - 1 }]] {
      lappend lower [lindex $entry 2]
    }
    set upper {}
    foreach entry [lrange $band $middle end] {
      lappend upper [lindex $entry 2]
    }
    lappend orders [concat [scan::serpentine $lower east $column_width] \
      [scan::serpentine $upper west $column_width]]
  }
  return $orders
}

# Net that feeds the first flop of a chain, behind the port's buffer
proc scan::chain_head { port } {
  set bterm [[scan::block] findBTerm $port]
  set net [scan::port_net $port]
  set loads [scan::input_loads $net]
  if { [llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]] } {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if { [$output getNet] ne "NULL" } {
      return [$output getNet]
    }
  }
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      $iterm disconnect
    }
  }
  set buffer [scan::insert_buffer "${port}_buffer"]
  scan::place_near_port $buffer $bterm
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create [scan::block] [scan::unique_name "${port}_buffered"]]
  [$buffer findITerm Y] connect $head
  return $head
}

# Drive the chain's output port from the last flop, through a buffer
proc scan::chain_tail { port net } {
  set bterm [[scan::block] findBTerm $port]
  set port_net [scan::port_net $port]
  set driver [scan::driver $port_net]
  if { $driver ne "NULL" && [scan::is_buffer [$driver getInst]] } {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    scan::drop_tie_net $old
    $input connect $net
    return
  }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    $driver disconnect
    if { [scan::is_tie $inst] && ![scan::is_connected $inst] } {
      odb::dbInst_destroy $inst
    }
    set port_net [scan::port_net $port]
  }
  set buffer [scan::insert_buffer "${port}_buffer"]
  scan::place_near_port $buffer $bterm
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

proc scan::output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [scan::block] [scan::unique_name "[$inst getName]_scan"]]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains by location
proc scan::stitch { { first_chain 0 } { chains "" } { flops "" } } {
  if { $chains eq "" } {
    set chains [scan::setting SCAN_CHAINS 1]
  }
  if { $flops eq "" } {
    set flops [scan::scan_flops]
  }
  set dbu [[scan::block] getDbUnitsPerMicron]
  set orders [scan::order_by_location $flops $chains [expr { 3 * $dbu }]]
  set chain $first_chain
  foreach order $orders {
    set net [scan::chain_head "scan_in\[$chain\]"]
    set length 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if { [$si getNet] ne "NULL" } {
        $si disconnect
      }
      $si connect $net
      set net [scan::output_net $inst]
      incr length
    }
    scan::chain_tail "scan_out\[$chain\]" $net
    puts "Scan: chain $chain has $length flops"
    incr chain
  }
}
