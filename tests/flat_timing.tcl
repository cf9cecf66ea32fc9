# Flat timing and clock latency across the hierarchy

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Settings
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_run [setting FLAT_TOP_RUN build/signoff/brt_top]
set part_run [setting FLAT_PART_RUN build/signoff/brt_part]
set sdc [setting FLAT_SDC flow/constraints/brt_top.sdc]
set path_count [setting FLAT_PATHS 5]
set report [setting FLAT_REPORT flat]
set work [setting FLAT_WORK build/analysis/flat]
set parts {u_part0 u_part1 u_part2 u_part3}
set failures 0

proc say { text } {
  puts "$::report $::mode $::corner: $text"
  flush stdout
}

proc fail { kind text } {
  incr ::failures
  puts "FAIL $kind $::mode $::corner: $text"
  flush stdout
}

proc give_up { kind text } {
  fail $kind $text
  puts "RESULT $::mode $::corner FAIL ($::failures failures)"
  exit 1
}

proc need_file { path } {
  if { ![file isfile $path] } {
    give_up missing "no file $path"
  }
  return $path
}

# Check the settings
if { $mode ni {func shift} } {
  give_up setting "FLAT_MODE must be func or shift, not $mode"
}
if { $corner ni {slow fast} } {
  give_up setting "FLAT_CORNER must be slow or fast, not $corner"
}
if { $report ni {flat latency} } {
  give_up setting "FLAT_REPORT must be flat or latency, not $report"
}
set top_netlist [need_file $top_run/layout/final.v]
set part_netlist [need_file $part_run/layout/final.v]
set extraction [dict get {slow SS fast FF} $corner]
set top_spef [need_file $top_run/parasitics/$extraction.spef]
set part_spef [need_file $part_run/parasitics/$extraction.spef]
need_file $sdc

# List the corner's Liberty from both flow configurations
# The top's list names the partition's timing views, which the flat netlist
# replaces, so those are dropped.
set variable [expr { $corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES" }]
set libraries {}
foreach config {flow/part/config.mk flow/top/config.mk} {
  foreach name {MAKEFLAGS MAKELEVEL MFLAGS MAKEOVERRIDES} {
    unset -nocomplain ::env($name)
  }
  if { [catch {
    exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config \
      WORK_HOME=$work/orfs print-$variable 2>@1
  } listing] } {
    give_up liberty "cannot list $variable of $config: $listing"
  }
  if { ![regexp "(?:^|\n)$variable: (\[^\n\]*)" $listing -> files] || [llength $files] == 0 } {
    give_up liberty "$config gives no $variable"
  }
  foreach file $files {
    if { ![string match *brt_part_* [file tail $file]] } {
      lappend libraries $file
    }
  }
}
set libraries [lsort -unique $libraries]

# Read the Liberty
# The kit's cells give timing groups on output pins, which the reader
# warns about line by line.
suppress_msg 1212
say "reading [llength $libraries] Liberty files"
foreach library $libraries {
  need_file $library
  if { [catch { read_liberty $library } message] } {
    give_up liberty "cannot read $library: $message"
  }
}
set_cmd_units -time ps

# Read and link both netlists
say "reading $top_netlist and $part_netlist"
if { [catch {
  read_verilog $top_netlist
  read_verilog $part_netlist
  link_design brt_top
} message] } {
  give_up link "cannot link brt_top: $message"
}

# Count cells that found no Liberty
# Taps, fill and decap have no timing view and no signal pin, so only a cell
# with a connected pin counts as unlinked.
set unlinked {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] ne "NULL" } {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if { [$pin net] ne "NULL" } {
      incr connected
    }
  }
  if { $connected } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr physical
  }
}
foreach part $parts {
  set instance [get_cells -quiet $part]
  if { [llength $instance] == 0 } {
    give_up link "brt_top has no instance $part"
  }
  if { [get_property $instance ref_name] ne "brt_part" } {
    give_up link "$part is a [get_property $instance ref_name], not a brt_part"
  }
}
if { [llength $unlinked] > 0 } {
  give_up unlinked "[llength $unlinked] cells have no Liberty, such as [lrange $unlinked 0 4]"
}
say "linked [llength [sta::network_leaf_instances]] cells, $physical of them without signal pins"

# Open the always-on clock gates
# The timer passes no clock through a clock gate whose enable a TIEHI cell
# holds high, so the registers behind it would go untimed. Each such enable
# is driven instead from a gated clock gate's enable in the same level, as
# sign-off and the flow's tree stage do, before anything is timed, because
# the timer keeps a pin blocked once it has seen it constant.
proc enable_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
set live [dict create]
set held {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set level .
  regexp {^(u_part\d+)/} [get_full_name $gate] -> level
  set driver [enable_driver $enable]
  if { [llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]] } {
    lappend held [list $level $enable]
  } elseif { [llength $driver] && ![dict exists $live $level] } {
    dict set live $level [get_nets -of_objects $enable]
  }
}
foreach entry $held {
  lassign $entry level enable
  if { ![dict exists $live $level] } {
    give_up link "no gated clock gate in [expr { $level eq "." ? "the top" : $level }] to open [get_full_name $enable] from"
  }
  disconnect_pin [get_nets -of_objects $enable] $enable
  connect_pin [dict get $live $level] $enable
}
set rewired [lmap net [dict values $live] { get_full_name $net }]
say "opened [llength $held] always-on clock gates"

# Open every clock gate's test enable in shift
# The SDC holds scan_en high in shift, and with it the SE pin of every gate.
# The gate's rising arc has no condition, and the timer drops such an arc
# while the falling arc's condition ENA+(!ENA*SE) is constant one, so no
# register would see a rising clock. SE is left undriven instead. scan_en is
# constant in shift, so no check on SE is lost.
if { $mode eq "shift" } {
  set tests 0
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set net [get_nets -quiet -of_objects $test]
    if { [llength $net] } {
      disconnect_pin $net $test
      incr tests
    }
  }
  say "opened the test enables of $tests clock gates"
}

# Read the parasitics of the top and of each partition
# A flat netlist's names hold the divider, as in g_chan[1].u_chan/u_inj/n1,
# so each SPEF is read from a copy with every divider in a name escaped.
# Each copy is written under a name of its own and then renamed, because
# another session may be reading the same copy.
file mkdir $work
proc escaped_spef { file } {
  set copy $::work/[string map {/ _} [file dirname [file dirname $file]]]-[file tail $file]
  if { ![file exists $copy] || [file mtime $copy] < [file mtime $file] } {
    say "escaping the dividers of $file into $copy"
    set partial $copy.[pid]
    if { [catch { exec sed -e {/^\*DIVIDER/!s#/#\\/#g} $file > $partial } message] } {
      file delete $partial
      give_up parasitics "cannot copy $file: $message"
    }
    file rename -force $partial $copy
  }
  return $copy
}

proc read_parasitics { label } {
  set plan [list $::top_spef {}]
  foreach part $::parts {
    lappend plan $::part_spef $part
  }
  foreach {file path} $plan {
    say "reading $file[expr { $path eq {} ? {} : " at $path" }] ($label)"
    set options [expr { $path eq {} ? {} : [list -path $path] }]
    if { [catch { read_spef {*}$options [escaped_spef $file] } message] } {
      give_up parasitics "cannot read $file: $message"
    }
  }
}
read_parasitics "before the constraints"

# Read the constraints of the mode
# The SDC measures the mean clock arrival, so the routed tree must count as
# built, and every real clock is propagated afterwards as in sign-off.
say "reading $sdc in mode $mode"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  give_up constraints "cannot read $sdc: $message"
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The borrowed enables are no path of the design, whose always-on gates
# have their enable tied high, so the gates' own enable checks are left
# out. Timed, they gave the flat hold miss of -172.6 ps at FF that no
# level shows (runs part-23 and top-24e).
if { [llength $held] > 0 } {
  set_false_path -to [lmap entry $held { lindex $entry 1 }]
  say "left the enable checks of the [llength $held] opened gates out"
}

# Read the parasitics again
# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which the SDC's later loads do not reach until the SPEF is read anew.
read_parasitics "after the constraints"

# Count drivers without parasitics
# A driver with no load, such as a tree's dummy load or an unread input,
# has no wire to annotate, so only the others count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section {}
set missing {}
set counted 0
foreach line $annotation {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section] } {
    incr counted
    continue
  }
  set name [string trim $line]
  if { $name eq "" || $section eq "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [llength [get_ports -quiet $name]] } {
    set net [get_nets -quiet $name]
  } else {
    give_up parasitics "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if { [llength $net] == 0 || $net eq "NULL" || [get_full_name $net] in $rewired } {
    continue
  }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    lappend missing "$name ($section)"
  }
}
if { $counted != 2 } {
  give_up parasitics "report_parasitic_annotation gave $counted of its two counts"
}
if { [llength $missing] > 0 } {
  fail unannotated "[llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 9]"
} else {
  say "parasitics checked: every driver with a load is annotated"
}

# Report clock latency and skew in place of the timing verdict
# Latency is the mean of early and late arrival at a register's active edge,
# as the sign-off SDC helper measures it. The helper finds the RAM macros
# through OpenROAD's database, which sta lacks, so they are named here from
# their Liberty and left out as the helper leaves them out.
proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $low $mean $high [expr { $high - $low }]]
}

proc picoseconds { corners } {
  return [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

proc level_of { pin } {
  set level top
  regexp {^(u_part\d+)/} [get_full_name $pin] -> level
  return $level
}

proc place { level } {
  switch $level {
    top { return "the top" }
    flat { return "either level" }
    default { return $level }
  }
}

if { $report eq "latency" } {
  source [need_file /opt/signoff/sdc.tcl]
  set macros [lsort -unique [lmap cell [get_lib_cells */*] {
    if { ![get_property $cell is_memory] } continue
    get_name $cell
  }]]
  say "measuring the clock arrival at every register, the macros $macros left out"
  set latencies [::clock_arrival::latencies $macros]

  # Sort the latencies by clock and level
  set clocked [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set delay [picoseconds $corners]
      lappend delays($clock,[level_of $pin]) $delay
      lappend delays($clock,flat) $delay
      dict set clocked $pin 1
    }
  }

  # Count registers that no clock reaches
  set untimed [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [[[$pin instance] cell] name] in $macros || [dict exists $clocked $pin] } {
      continue
    }
    if { [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "" } {
      dict lappend untimed [level_of $pin] [get_full_name $pin]
    }
  }
  dict for {level pins} $untimed {
    fail untimed "[llength $pins] register clock pins in [place $level] have no clock, such as [lrange $pins 0 4]"
  }

  # Read each partition's clock arrival at its clk pin
  # The timer keeps no arrival at a hierarchical pin, so it is read at the
  # cell input that the pin drives, which adds the partition's own wire from
  # its pin to that cell.
  foreach part $parts {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $part/clk]] {
      if { ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" } {
        lappend loads $pin
      }
    }
    if { [llength $loads] != 1 } {
      give_up link "the clk pin of $part drives [llength $loads] cells, not one"
    }
    set load [lindex $loads 0]
    set root($part) [get_full_name $load]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise] {
      set arrival($clock,$part) [picoseconds $corners]
    }
    if { [llength [array names arrival *,$part]] == 0 } {
      fail unclocked "no clock arrives at $part/clk"
    }
  }

  # Print the insertion delay by clock and level
  say "insertion delay at the register clock pins, ps"
  puts [format "  %-8s %-8s %9s %8s %8s %8s %8s" clock level registers min mean max skew]
  set summary {}
  foreach clock [lsort [lmap clock [all_clocks] { if { [$clock is_virtual] } continue; get_name $clock }]] {
    set levels top
    foreach part $parts {
      if { [info exists arrival($clock,$part)] } {
        lappend levels $part
      }
    }
    foreach level [concat $levels flat] {
      if { ![info exists delays($clock,$level)] } {
        puts [format "  %-8s %-8s %9d %8s %8s %8s %8s" $clock $level 0 - - - -]
        fail unclocked "$clock reaches no register in [place $level]"
        continue
      }
      lassign [spread $delays($clock,$level)] low mean high skew
      puts [format "  %-8s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $level [llength $delays($clock,$level)] \
        $low $mean $high $skew]
      if { $level eq "flat" } {
        lappend summary $clock [format "min %.1f mean %.1f max %.1f skew %.1f" $low $mean $high $skew]
      }
    }
  }

  # Print the arrival at each partition's clk pin
  say "arrival at the partitions' clk pins and the partitions' own share, ps"
  puts [format "  %-8s %-8s %8s %10s %8s  %s" clock level arrival registers inside "read at"]
  foreach name [lsort [array names arrival]] {
    lassign [split $name ,] clock part
    set inside -
    set mean -
    if { [info exists delays($clock,$part)] } {
      set mean [format %.1f [lindex [spread $delays($clock,$part)] 1]]
      set inside [format %.1f [expr { $mean - $arrival($name) }]]
    }
    puts [format "  %-8s %-8s %8.1f %10s %8s  %s" $clock $part $arrival($name) $mean $inside $root($part)]
  }

  set verdict [expr { $failures ? "FAIL ($failures failures)" : "PASS" }]
  puts "RESULT $mode $corner [join $summary { }] $verdict"
  exit [expr { $failures ? 1 : 0 }]
}

# Judge setup and hold over the whole design
say "timing"
set results {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if { $worst > 1e30 } {
    fail unconstrained "no $check path is timed"
    set worst 0
  }
  set worst [format %.1f $worst]
  set total [format %.1f $total]
  dict set results $check [list $worst $total]
  say "$check WNS $worst ps, TNS $total ps"
  if { $worst < 0 } {
    fail $check "WNS $worst ps, TNS $total ps"
  }
}

# Judge pulse width
sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set pulses [sta::redirect_string_end]
if { [regexp {VIOLATED} $pulses] } {
  fail pulse "pulse width violated"
  puts $pulses
}

# Name the worst endpoints over the whole design, inside a level too,
# since the worst hold path of the flat design may lie inside one level
foreach {check delay} {setup max hold min} {
  say "worst $check endpoints over the whole design:"
  foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 1 -fields {input_pin fanout} -digits 1
}

# Report the worst paths across a partition boundary
set boundary [get_pins -quiet [lmap part $parts { string cat $part /* }]]
if { [llength $boundary] == 0 } {
  give_up link "the partitions have no pins"
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    fail unconstrained "no $check path crosses a partition boundary"
    continue
  }
  say "worst $check paths across a partition boundary:"
  foreach end $ends {
    puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 1 -fields {input_pin fanout} -digits 1
}

# Give the verdict
lassign [dict get $results setup] setup_worst setup_total
lassign [dict get $results hold] hold_worst hold_total
set verdict [expr { $failures ? "FAIL ($failures failures)" : "PASS" }]
puts "RESULT $mode $corner setup $setup_worst $setup_total hold $hold_worst $hold_total $verdict"
exit [expr { $failures ? 1 : 0 }]
