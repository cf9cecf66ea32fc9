# Flat timing across the hierarchy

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
set parts {u_part0 u_part1 u_part2 u_part3}
set failures 0

proc say { text } {
  puts "flat $::mode $::corner: $text"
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
      WORK_HOME=build/analysis/orfs print-$variable 2>@1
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

# Read the parasitics of the top and of each partition
# A flat netlist's names hold the divider, as in g_chan[1].u_chan/u_inj/n1,
# so each SPEF is read from a copy with every divider in a name escaped.
file mkdir build/analysis/flat
proc escaped_spef { file } {
  set copy build/analysis/flat/[string map {/ _} [file dirname [file dirname $file]]]-[file tail $file]
  if { ![file exists $copy] || [file mtime $copy] < [file mtime $file] } {
    say "escaping the dividers of $file into $copy"
    if { [catch { exec sed -e {/^\*DIVIDER/!s#/#\\/#g} $file > $copy } message] } {
      file delete $copy
      give_up parasitics "cannot copy $file: $message"
    }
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
