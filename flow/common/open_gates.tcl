# Always-on clock gates seen by the tree builder

# OpenSTA passes no clock edge through an ICG whose ENA is held at 1, and
# none through one whose ENA is left open either. The tree builder then
# finds no latency for the registers behind an always-on gate and leaves
# them out of its balancing, so they run about 300 ps ahead of the others.
# While the tree is built, drive each such ENA from the enable of a gated
# clock gate, which the timer cannot hold constant, and tie it again
# afterwards. The gates are found in the database by their TIEHI driver:
# once the timer has held a pin constant, it keeps that pin's arcs disabled
# after the pin is connected elsewhere in the same session.

# Return the clock gates whose ENA a tie cell drives
proc tied_clock_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match "TIEHI*" [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc open_always_on_gates { } {
  set ::always_on_gates {}
  set gates [tied_clock_gates]
  set live NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "ICG*" [[$inst getMaster] getName]] && $inst ni $gates } {
      set live [[$inst findITerm ENA] getNet]
      break
    }
  }
  if { $live eq "NULL" } {
    utl::error FLW 941 "No gated clock gate to borrow an enable from."
  }
  foreach inst $gates {
    set iterm [$inst findITerm ENA]
    lappend ::always_on_gates [list $iterm [$iterm getNet]]
    $iterm disconnect
    $iterm connect $live
  }
  puts "Opened [llength $::always_on_gates] always-on clock gates for the tree, from [$live getName]"
}

proc close_always_on_gates { } {
  foreach entry $::always_on_gates {
    lassign $entry iterm net
    $iterm disconnect
    $iterm connect $net
  }
  puts "Tied [llength $::always_on_gates] always-on clock gates again"
}

proc always_on_gate_insts { } {
  return [lmap entry $::always_on_gates { [lindex $entry 0] getInst }]
}
