# Repair on the routed partition

# Open the always-on gates before anything is timed, so that their
# registers are repaired too
source flow/common/open_gates.tcl
open_always_on_gates

# Extract the routed wires, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_3_eco.spef
write_spef $eco_spef
read_spef $eco_spef

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_report { label } {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -violators -max_count 10
}
eco_report "Before the ECO"

# Record every cell's master and place, and every net's pins
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_snapshot { } {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $cells $nets]
}

# Clear the wires of every net whose pins changed since a snapshot, or
# that reaches a cell that changed or moved, so that the global router
# takes it up again
proc eco_clear_wires { snapshot label } {
  lassign $snapshot cells pins
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net] } {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO, $label: cleared the wires of [dict size $nets] nets"
}

set block [ord::get_db_block]
set routed [eco_snapshot]

# Strengthen the RAM clock gates. An ICGx1 drives each RAM's clock pin
# across the pin column and its output slew reached 629 ps at the slow
# corner against the 320 ps limit (run part-15).
foreach inst [$block getInsts] {
  if { [string match "*/u_ram/u_gate.u_icg" [$inst getName]] } {
    replace_cell [get_cells [$inst getName]] ICGx4_ASAP7_75t_R
  }
}

# Take the hold buffers off the command inputs. They sit on each ctl_cmd
# net ahead of its fanout, and cost the one-cycle command path about 110
# ps (run part-15). Hold repair below puts back only what the endpoints
# need. The resizer's own buffer removal crashes on these nets (signal 11
# in estimateSlewsAfterBufferRemoval), so setup repair runs without it.
set hold_buffers {}
foreach bterm [$block getBTerms] {
  if { ![string match ctl_cmd* [$bterm getName]] } {
    continue
  }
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
    lappend hold_buffers [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}
puts "ECO: removing [llength $hold_buffers] hold buffers from the ctl_cmd inputs"

# Each name must match, because remove_buffers strips every buffer, the
# clock tree's too, when a name matches nothing
if { [llength $hold_buffers] > 0 } {
  if { [llength [get_cells $hold_buffers]] != [llength $hold_buffers] } {
    utl::error FLW 960 "Not every hold buffer on the ctl_cmd inputs was found."
  }
  remove_buffers {*}$hold_buffers
}
eco_clear_wires $routed "gates and command inputs"

# Hand the routed wires to the global router, which the resizer keeps up
# to date from here on
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/part/pre_global_route.tcl
global_route -start_incremental
set edited [eco_snapshot]

# Repair setup, then hold, on the extracted wires. The hold margin is the
# few ps by which flat timing reads hold inside a partition worse than the
# partition alone. Note that the nets these edits change lose their
# extracted wires and are read without any wire, so the slack printed
# here is optimistic on them. In run part-16 the repair read +2.5 ps on
# the command path, where sign-off found -86.3 ps on its 30 fF input net.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
close_always_on_gates

# Legalise the new and resized cells, with every other cell held in place
set changed 0
set locked {}
lassign $routed masters
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName] } {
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
global_connect
puts "ECO: $changed new or resized cells"

eco_clear_wires $edited "repair"
global_route -end_incremental

# Route again from the start, along the global routes. The detailed router
# reroutes every net of a routed database in its first pass, and with the
# old wires kept it reached 595,000 violations and 19 GB a third of the way
# through.
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1
