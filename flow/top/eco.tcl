# Setup and hold repair on the routed top's extracted wires

# The tree stage repairs hold on placement estimates, and the routed clock
# wires then put up to 50 ps more skew between the top region's registers
# and the late-clocked delay-code bus and link copies (run top-22: hold
# -47.8 ps at SS and -49.9 ps at FF on 216 and 285 endpoints). As in the
# partition's repair stage, the routed wires' extraction is read onto the
# tree database, which holds the routed netlist and placement, hold is
# repaired there, and the flow's own route and final stages then run on
# the result. A second route in the repair's own session ran up to
# 345,000 violations and 25 GB in its first pass over the old wires (a
# probe on run top-22), and without them it left thousands of markers in
# the partition (run part-16).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_tree.odb 4_cts.sdc
set block [ord::get_db_block]
set eco_dir [file dirname [info script]]

# Keep the project's don't-use list, which the run target does not apply
set_dont_use $::env(DONT_USE_CELLS)

# Take the final stage's names, which the extraction carries
source [file join $eco_dir final_names.tcl]

# Record every cell's master before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Strengthen the DQ state RAMs' clock gates. An ICGx1 placed away from the
# RAM drove its 25 fF clock pin through 24 fF of wire, 49 fF against its
# 46 fF limit, with 787 ps of slew at the slow corner (run top-32). The
# swap comes before the parasitics, which a later swap leaves inconsistent
# for the repair.
set ram_gates {}
foreach inst [$block getInsts] {
  if { [string match "u_dqstate.g_ram*u_ram.u_gate.u_icg" [string map {\\ ""} [$inst getName]]] } {
    lappend ram_gates $inst
  }
}
if { [llength $ram_gates] != 2 } {
  utl::error FLW 977 "Found [llength $ram_gates] DQ state RAM clock gates, expected 2."
}
set icg_x4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst $ram_gates {
  $inst swapMaster $icg_x4
}

# Open the always-on gates, so that their registers are timed
source [file join $eco_dir .. common open_gates.tcl]
open_always_on_gates

# Read the constraints against the built tree, and the routed wires
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set borrowed_pins {}
foreach inst [always_on_gate_insts] {
  lappend borrowed_pins [string map {\\ ""} "[$inst getName]/ENA"]
}
set_false_path -to [get_pins $borrowed_pins]

# Estimate every net before the extraction is read, so that the nets that
# the repair makes or changes get a placement estimate, not a wire load
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
puts "ECO: before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# Repair setup on the routed wires first, since no stage after the tree
# stage repairs it. A net that the repair changes loses its extracted
# wire and is timed on its placement estimate until the second route.
repair_timing -setup -setup_margin 5 -max_buffer_percent 2 -repair_tns 100 -verbose
puts "ECO: after the setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair hold with the tree stage's 10 ps margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose

# Repair slew and capacitance, then what that cost
# The partition's 20% slew margin left no pin over the limit after its
# second route (run part-23).
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin 5 -max_buffer_percent 2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
puts "ECO: after the repair"
report_check_types -max_slew -violators -max_count 10
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
close_always_on_gates

# Legalise the new cells off the macros, with every other cell held in place
source [file join $eco_dir evict.tcl]
top_evict_from_macros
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
