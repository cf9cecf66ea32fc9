# Repair on the routed partition's parasitics

# Load the tree database
# The route stage changes no cell, so the tree database holds the routed
# netlist and placement, without the router's wires and vias. The repaired
# database is then routed by the flow's own stages, as the first route was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_tree.odb 4_cts.sdc
set block [ord::get_db_block]

# Keep the project's don't-use list. ORFS's run target applies none, and
# hold repair took HB4xp67 delay cells without it.
set_dont_use $::env(DONT_USE_CELLS)

# Open the always-on gates before anything is timed, so that their
# registers are repaired too
source flow/common/open_gates.tcl
open_always_on_gates

# Read the first route's parasitics ahead of the constraints
# The port budgets take as reference the register nearest the clock's
# mean arrival, measured when the SDC is read. Measured without wires, the
# pick gave ctl_cmd 5 ps more setup slack than sign-off's (run part-28).
read_spef $::env(ECO_SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

# Record every cell's master before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Strengthen the RAM clock gates. An ICGx1 drives each RAM's clock pin
# across the pin column and its output slew reached 629 ps at the slow
# corner against the 320 ps limit (run part-15).
foreach inst [$block getInsts] {
  if { [string match "*/u_ram/u_gate.u_icg" [$inst getName]] } {
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_R
  }
}

# Take the hold buffers off the command inputs that feed the one-cycle
# command path. They sit in a chain on each ctl_cmd net ahead of its
# fanout, and cost that path about 110 ps (run part-15). A chain whose
# output has short_branch_slack of setup slack feeds only bits that pass
# straight to the command register, so it stays, with its routed wires.
# The resizer's own buffer removal crashes on these nets (signal 11 in
# estimateSlewsAfterBufferRemoval), so setup repair runs without it.
set short_branch_slack 100
estimate_parasitics -placement
set hold_buffers {}
set kept 0
foreach bterm [$block getBTerms] {
  if { ![string match ctl_cmd* [$bterm getName]] } {
    continue
  }
  set chain {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]] } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  if { [llength $chain] == 0 } {
    continue
  }
  if { [get_property [get_pins [lindex $chain end]/Y] slack_max] < $short_branch_slack } {
    lappend hold_buffers {*}$chain
  } else {
    incr kept [llength $chain]
  }
}
puts "ECO: keeping $kept hold buffers on the ctl_cmd inputs' short branches"
puts "ECO: removing [llength $hold_buffers] hold buffers from the ctl_cmd inputs"

# Note the nets around those buffers, whose extracted wires no longer apply
set stale [dict create]
foreach name $hold_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set stale [string map {\\ {}} [$net getName]] 1
    }
  }
}

# Each name must match, because remove_buffers strips every buffer, the
# clock tree's too, when a name matches nothing
if { [llength $hold_buffers] > 0 } {
  if { [llength [get_cells $hold_buffers]] != [llength $hold_buffers] } {
    utl::error FLW 960 "Not every hold buffer on the ctl_cmd inputs was found."
  }
  remove_buffers {*}$hold_buffers
}

# Copy the routed wires' parasitics without the nets noted above
proc eco_filter_spef { source target stale } {
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  set skip 0
  set dropped 0
  while { [gets $input line] >= 0 } {
    if { $skip } {
      if { [string match {\*END*} $line] } {
        set skip 0
      }
      continue
    }
    if { [regexp {^\*(\d+) (\S+)$} $line -> index name] } {
      dict set names *$index [string map {\\ {}} $name]
    } elseif { [regexp {^\*D_NET (\S+) } $line -> reference] } {
      set name [expr { [dict exists $names $reference] ? [dict get $names $reference] : [string map {\\ {}} $reference] }]
      if { [dict exists $stale $name] } {
        set skip 1
        incr dropped
        continue
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if { $dropped != [dict size $stale] } {
    utl::error FLW 961 "Found $dropped of the [dict size $stale] nets around the removed buffers in $source."
  }
  puts "ECO: left $dropped nets out of the extracted parasitics"
}
set eco_spef $::env(RESULTS_DIR)/4_2_eco.spef
eco_filter_spef $::env(ECO_SPEF) $eco_spef $stale

# Read the routed wires' parasitics
# Every net gets a placement estimate first, so that the nets left out
# above and every net the repair changes are estimated, rather than read
# without any wire.
estimate_parasitics -placement
read_spef $eco_spef

proc eco_report { label } {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -violators -max_count 10
}
eco_report "Before the repair"

# Repair setup
# The margin is what the second route and legalisation took off the
# repair's own setup figure on ctl_cmd in run part-28 (24 ps).
set setup_margin 25
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Delay the command register's short branches
# The ctl_cmd bits that reach the command register through little more
# than its input multiplexer miss hold, while the same D pins end the
# injector's one-cycle path from the other ctl_cmd bits. Hold repair
# buffers those D pins, or the port net ahead of the fanout when the D
# nets are held, and spends the long path's setup slack either way. Each
# round here puts a BUFx2 ahead of the first pin on each short path that
# still has short_branch_slack of setup slack, where it has left the long
# path. The 30 ps target is about what the second route took off the
# repair's own hold figure in runs part-17 and part-19 (25 to 31 ps).
proc delay_short_branches { ports target keep buffer rounds } {
  set inserted 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Take the pins first, as timing queries invalidate the found paths
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -from $ports -slack_max $target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach pin [lreverse [[$path_end path] pins]] {
        if { [$pin is_load] && ![$pin is_top_level_port] } {
          lappend pins [get_full_name $pin]
        }
      }
      lappend paths $pins
    }

    set branches [dict create]
    set blocked 0
    foreach pins $paths {
      set branch ""
      foreach pin $pins {
        if { [get_property [get_pins $pin] slack_max] >= $keep } {
          set branch $pin
          break
        }
      }
      if { $branch eq "" } {
        incr blocked
      } else {
        dict set branches $branch 1
      }
    }
    puts "ECO: round $round, [llength $paths] short paths under $target ps, [dict size $branches] branches to delay, $blocked without room"
    if { [dict size $branches] == 0 } {
      break
    }

    # insert_buffer crashes (signal 11) when it has to name the buffer itself
    foreach pin [dict keys $branches] {
      incr inserted
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -buffer_name command_delay_$inserted -net_name command_delay_net_$inserted
    }
  }
  return $inserted
}
set delays [delay_short_branches [get_ports ctl_cmd*] 30 $short_branch_slack BUFx2_ASAP7_75t_L 10]
puts "ECO: $delays delay buffers on the ctl_cmd short branches"

# Repair hold elsewhere. The margin is the few ps by which flat timing
# reads hold inside a partition worse than the partition alone.
repair_timing -hold -hold_margin 5 -verbose

# Repair slew and capacitance, then what that cost
# The 20% slew margin leaves room for the second route. With 10%, one
# BUFx10's 128 loads read 273 ps before it and 329 ps after it (run
# part-21).
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
eco_report "After the repair"
report_checks -path_delay min -from [get_ports ctl_cmd*] -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1
close_always_on_gates

# Legalise the new and resized cells, with every other cell held in place
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
puts "ECO: $changed new or resized cells"

# Hand the repaired tree database to the route stage
write_db $::env(RESULTS_DIR)/4_cts.odb
