# Partition clock pins against the top's registers

# A partition's registers sit its view's clock tree path behind its clock
# pin. Inputs that pass from a top port straight to a partition register
# lose any lateness against their budget, which counts from the top's
# mean, and any earliness costs hold. Delay the top's tree at its root
# until no partition comes late, then each partition's clock pin by BUFx12
# stages until its registers' mean meets the top's.

# Mean insertion delay inside the partition, in seconds, from its view
proc partition_tree_latency { lib_file } {
  set text [read [open $lib_file]]
  set latency {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 942 "No ${kind}_clock_tree_path in $lib_file."
    }
    lappend latency $value
  }
  return [expr { ([lindex $latency 0] + [lindex $latency 1]) / 2 * 1e-12 }]
}

# Group the registers' latencies by the clock gate or root net above them
proc report_clock_groups { clock corner } {
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group "(other)"
    for { set level 0 } { $level < 40 && $net ne "NULL" } { incr level } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        set group [$net getName]
        break
      }
      set cell_name [[$driver getMaster] getName]
      if { [string match "ICG*" $cell_name] } {
        set group [$driver getName]
        break
      }
      if { ![string match "BUF*" $cell_name] && ![string match "INV*" $cell_name] } {
        set group "[$driver getName] ($cell_name)"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    regsub -all {\\\[[0-9]+\\\]} $group {[*]} group
    dict lappend groups $group [expr { [dict get $corners $corner] * 1e12 }]
  }
  puts "Register latency of $clock at $corner by clock gate, ps"
  puts [format "  %-44s %6s %8s %8s %8s" gate registers min mean max]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "  %-44s %6d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::max {*}$values]]
  }
}

# Mean latency of the top's own registers at a corner, in seconds
proc top_register_mean { clock corner } {
  estimate_parasitics -placement
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $corner]
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Latest partition registers against the top's mean, in seconds
proc partition_lateness { clock corner inside mean } {
  set late -1.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "brt_part" } {
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
      set late [expr { max($late, $arrival + $inside - $mean) }]
    }
  }
  return $late
}

proc balance_partition_clocks { clock corner lib_file buffer_cell } {
  set buffer_delay 23e-12
  set inside [partition_tree_latency $lib_file]
  set mean [top_register_mean $clock $corner]

  # Delay the top's own tree at its root until no partition comes late,
  # since the stages below can only delay a partition. The partitions'
  # trunk keeps the port's net.
  set late [partition_lateness $clock $corner $inside $mean]
  if { $late > 0 } {
    set stages [expr { int(ceil(($late + 10e-12) / $buffer_delay)) }]
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
      if { [string match "partition_trunk_*" [[$iterm getInst] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      for { set index 0 } { $index < $stages } { incr index } {
        delay_clock_pin $iterm $buffer_cell $x $y
      }
    }
    set mean [top_register_mean $clock $corner]
    puts [format "%s: the latest partition came %.1f ps late, %d stages ahead of the top's tree" \
      $clock [expr { $late * 1e12 }] $stages]
  }
  puts [format "%s mean latency %.1f ps over the top's registers, %.1f ps inside a partition" \
    $clock [expr { $mean * 1e12 }] [expr { $inside * 1e12 }]]

  # Delay each partition's clock pin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "brt_part" } {
      continue
    }
    set iterm [$inst findITerm clk]
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
    set gap [expr { $mean - $arrival - $inside }]
    set buffers [expr { max(int(round($gap / $buffer_delay)), 0) }]
    puts [format "  %s: clock pin at %.1f ps, registers %.1f ps early, %d buffers" [$inst getName] \
      [expr { $arrival * 1e12 }] [expr { $gap * 1e12 }] $buffers]

    # Place the chain in the channel west of the pin
    lassign [$iterm getAvgXY] found x y
    set x [expr { $x - round(3.0 * $dbu) }]
    for { set index 0 } { $index < $buffers } { incr index } {
      delay_clock_pin $iterm $buffer_cell $x $y
    }
  }
}
