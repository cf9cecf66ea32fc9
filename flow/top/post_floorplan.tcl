# Scan flops, port buffers and clocks of always-on gates

set top_flow_dir [file dirname [info script]]

# Swap the flops for scan flops and drive every scan enable from scan_en
source [file join $top_flow_dir .. common scan.tcl]
scan::swap_flops
scan::connect_enable

source [file join $top_flow_dir strips.tcl]

source [file join $top_flow_dir gate_clocks.tcl]
top_define_gate_clocks
