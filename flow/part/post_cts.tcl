# Constraints and repair after the clock tree

# Delay the always-on branches to the others, with their gates still open
set_propagated_clock [all_clocks]
source flow/common/balance_gates.tcl
balance_always_on_gates [always_on_gate_insts] BUFx12_ASAP7_75t_L slow
detailed_placement

# Buffer scan_en. The functional constraints hold it at 0, so the timer
# gives it no slew and no repair sees its 5,120 loads (108 ns in run
# part-14). The constraints are read again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean clock arrival. The always-on gates
# stay open, so that their registers are timed through the port's clock at
# every corner.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose

# Tie the always-on gates again. The later stages' repair no longer sees
# their registers, since the timer passes no clock through a tied gate;
# sign-off times them.
close_always_on_gates

# Join the new buffers to the supplies
global_connect
