# Constraints and repair after the clock tree

set top_flow_dir [file dirname [info script]]

# Delay the always-on branches to the others, with their gates still open
set_propagated_clock [all_clocks]
source [file join $top_flow_dir .. common balance_gates.tcl]
balance_always_on_gates [always_on_gate_insts] BUFx12_ASAP7_75t_L slow
detailed_placement

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean clock arrival. The always-on gates
# stay open, so that their registers are timed through the ports' clocks
# at every corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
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

# Tie the always-on gates again. The later stages' repair no longer sees
# their registers, since the timer passes no clock through a tied gate;
# sign-off times them.
close_always_on_gates

# Join the new buffers to the supplies
global_connect
