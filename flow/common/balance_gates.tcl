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

    # Latency of every register, by pin name
    set latency [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        dict set latency [sta::get_full_name $pin] [dict get $corners $corner]
      }
    }

    # Mean over the registers of the gated branches
    set always_on [dict create]
    foreach gate $gates {
      foreach sink [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
        dict set always_on $sink $gate
      }
    }
    set sum 0.0
    set count 0
    dict for {pin value} $latency {
      if { ![dict exists $always_on $pin] } {
        set sum [expr { $sum + $value }]
        incr count
      }
    }
    set mean [expr { $sum / $count }]
    puts [format "Round %d: mean latency %.1f ps over %d registers of gated branches" \
      $round [expr { $mean * 1e12 }] $count]

    # Delay each always-on branch to the mean
    foreach gate $gates {
      set sum 0.0
      set count 0
      dict for {pin name} $always_on {
        if { $name eq $gate && [dict exists $latency $pin] } {
          set sum [expr { $sum + [dict get $latency $pin] }]
          incr count
        }
      }
      if { $count == 0 } {
        utl::error FLW 940 "No timed register below always-on gate [$gate getName]."
      }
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
