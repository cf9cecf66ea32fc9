# Clocks of always-on clock gates on a built tree

# Once the gates are tied again, the timer passes no clock through them.
# Each gate's output then gets a generated clock from its port, with a
# source latency that puts its registers where they were while the gate
# was open: late from the slow corner and early from the fast one, so that
# later stages time these registers as the tree has them.

# Return the mean latency {corner seconds} of each clock's registers whose
# clock pins are in pins
proc mean_register_latency { pins } {
  set sums [dict create]
  dict for {clock registers} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $registers {
      if { [sta::get_full_name $pin] ni $pins } {
        continue
      }
      dict for {corner time} $corners {
        dict lappend sums $clock $corner $time
      }
    }
  }
  set means [dict create]
  dict for {clock corners} $sums {
    foreach {corner times} $corners {
      dict lappend means $clock $corner [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
  }
  return $means
}

# Return {gate clock {corner seconds}} for each gate while it is open
proc measure_gate_latency { gates } {
  set measured {}
  foreach gate $gates {
    set pins [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    set means [mean_register_latency $pins]
    if { [dict size $means] != 1 } {
      utl::error FLW 942 "The registers of clock gate [$gate getName] have [dict size $means] clocks."
    }
    dict for {clock corners} $means {
      lappend measured [list $gate $clock $corners]
    }
  }
  return $measured
}

proc define_tree_gate_clocks { measured } {
  set counts [dict create]
  set defined {}
  foreach entry $measured {
    lassign $entry gate clock open
    set index [expr { [dict exists $counts $clock] ? [dict get $counts $clock] : 0 }]
    dict set counts $clock [expr { $index + 1 }]
    set name "${clock}_on_$index"
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    create_generated_clock -name $name -source $source -master_clock [get_clocks $clock] \
      -divide_by 1 [get_pins "[$gate getName]/GCLK"]
    set_propagated_clock [get_clocks $name]
    lappend defined [list $gate $name $open]
  }

  # Add what the registers lack against their latency with the gate open
  estimate_parasitics -placement
  foreach entry $defined {
    lassign $entry gate name open
    set pins [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    set tied [dict get [mean_register_latency $pins] $name]
    set late [expr { [dict get $open slow] - [dict get $tied slow] }]
    set early [expr { [dict get $open fast] - [dict get $tied fast] }]
    set_clock_latency -source -late [sta::time_sta_ui $late] [get_clocks $name]
    set_clock_latency -source -early [sta::time_sta_ui $early] [get_clocks $name]
    puts [format "%s at %s: source latency %.1f ps slow, %.1f ps fast" $name [$gate getName] \
      [expr { $late * 1e12 }] [expr { $early * 1e12 }]]
  }
}
