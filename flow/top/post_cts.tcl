# Constraints and repair after the clock tree

set top_flow_dir [file dirname [info script]]

# Delay the always-on branches to the others, while their gates are open,
# and measure their latency
set_propagated_clock [all_clocks]
source [file join $top_flow_dir .. common balance_gates.tcl]
balance_always_on_gates [always_on_gate_insts] BUFx12_ASAP7_75t_L slow
detailed_placement
estimate_parasitics -placement
source [file join $top_flow_dir .. common tree_gate_clocks.tcl]
set gate_latency [measure_gate_latency [always_on_gate_insts]]
close_always_on_gates

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
define_tree_gate_clocks $gate_latency
source [file join $top_flow_dir tree_gate_clocks.tcl]
top_bound_gate_crossings
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report how the partitions' clock pins stand against the top's registers
report_clock_skew
report_clock_latency -include_internal_latency

# Repair setup and hold against the tree, keeping the buffers off the partitions
source [file join $top_flow_dir evict.tcl]
repair_timing_helper
top_evict_from_macros
detailed_placement
check_placement -verbose

# Join the repair buffers to the supplies
global_connect
