# Constraints and repair after the clock tree

# Delay the always-on branches to the others, while their gates are open,
# and measure their latency
set_propagated_clock [all_clocks]
source flow/common/balance_gates.tcl
balance_always_on_gates [always_on_gate_insts] BUFx12_ASAP7_75t_L slow
detailed_placement
estimate_parasitics -placement
source flow/common/tree_gate_clocks.tcl
set gate_latency [measure_gate_latency [always_on_gate_insts]]
close_always_on_gates

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
define_tree_gate_clocks $gate_latency
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose

# Join the repair buffers to the supplies
global_connect
