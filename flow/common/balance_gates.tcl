# Delay for always-on clock gates

# The tree builder balances the gated branches against each other but
# finds no latency behind an always-on gate, so those registers come out
# about 300 ps ahead of the rest. With the gates still open, measure each
# always-on branch against the mean of every register, and put a chain of
# clock buffers ahead of the gate's clock pin to close the gap.

# Register latencies as the constraints measure them
source /opt/signoff/sdc.tcl

# Return the registers' clock pins below a net, through clock buffers
proc clock_sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "BUF*" $master] || [string match "INV*" $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        # The database escapes brackets in names, the timer does not
        lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Put one buffer ahead of a clock pin. The resizer's insert_buffer
# crashes on this hierarchical database, so the database is edited directly.
proc delay_clock_pin { iterm buffer_cell x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set name "clock_delay_[incr ::clock_delay_count]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A BUFx12 with one buffer as its load takes about 23 ps at the slow corner
proc balance_always_on_gates { gates buffer_cell corner } {
  set ::clock_delay_count 0
  set buffer_delay 23e-12
  for { set round 1 } { $round <= 2 } { incr round } {
    estimate_parasitics -placement

    # Latency and clock of every register, by pin name
    set latency [dict create]
    set clock_of [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        dict set latency [sta::get_full_name $pin] [dict get $corners $corner]
        dict set clock_of [sta::get_full_name $pin] $clock
      }
    }

    # Mean by clock over the registers of the gated branches
    set always_on [dict create]
    foreach gate $gates {
      foreach sink [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
        dict set always_on $sink $gate
      }
    }
    set sums [dict create]
    dict for {pin value} $latency {
      if { ![dict exists $always_on $pin] } {
        dict lappend sums [dict get $clock_of $pin] $value
      }
    }
    set means [dict create]
    dict for {clock values} $sums {
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      dict set means $clock $mean
      puts [format "Round %d: %s mean latency %.1f ps over %d registers of gated branches" \
        $round $clock [expr { $mean * 1e12 }] [llength $values]]
    }

    # Delay each always-on branch to its clock's mean
    foreach gate $gates {
      set sum 0.0
      set count 0
      set clock ""
      dict for {pin name} $always_on {
        if { $name eq $gate && [dict exists $latency $pin] } {
          set sum [expr { $sum + [dict get $latency $pin] }]
          set clock [dict get $clock_of $pin]
          incr count
        }
      }
      if { $count == 0 } {
        utl::error FLW 940 "No timed register below always-on gate [$gate getName]."
      }
      if { ![dict exists $means $clock] } {
        puts "  [$gate getName]: $count registers, no gated branch of $clock to balance against"
        continue
      }
      set mean [dict get $means $clock]
      set gap [expr { $mean - $sum / $count }]
      set buffers [expr { max(int(round($gap / $buffer_delay)), 0) }]
      puts [format "  %s: %d registers %.1f ps early, %d buffers" [$gate getName] $count \
        [expr { $gap * 1e12 }] $buffers]
      lassign [$gate getLocation] x y
      for { set index 0 } { $index < $buffers } { incr index } {
        delay_clock_pin [$gate findITerm CLK] $buffer_cell $x $y
      }
    }
  }
}

# Move a clock gate up the tree one buffer at a time, until its registers
# sit at least a target ahead of the mean of every register, and step back
# where a step overshoots a limit. Buffers left without a load are removed.
proc clock_gate_earliness { gate corner } {
  estimate_parasitics -placement
  set own [dict create]
  foreach sink [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    dict set own $sink 1
  }
  set sum 0.0
  set count 0
  set all_sum 0.0
  set all_count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set value [dict get $corners $corner]
      set all_sum [expr { $all_sum + $value }]
      incr all_count
      if { [dict exists $own [sta::get_full_name $pin]] } {
        set sum [expr { $sum + $value }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 943 "No timed register below clock gate [$gate getName]."
  }
  set early [expr { $all_sum / $all_count - $sum / $count }]
  puts [format "  %s: %d registers %.1f ps ahead of the mean" [$gate getName] $count [expr { $early * 1e12 }]]
  return $early
}

proc hang_gates_early { gates target limit corner } {
  set left {}
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    while { [clock_gate_earliness $gate $corner] < $target } {
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
        puts "  [$gate getName]: no buffer left above it"
        break
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
      lappend left $driver
      if { [clock_gate_earliness $gate $corner] > $limit } {
        $iterm disconnect
        $iterm connect $net
        puts "  [$gate getName]: stepped back under the limit"
        break
      }
    }
  }
  foreach driver [lsort -unique $left] {
    set output [[$driver findITerm Y] getNet]
    if { [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }
}
