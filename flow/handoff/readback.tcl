# Hand-off read back in the timer

source [file join [file dirname [info script]] libs.tcl]

set design [handoff_env HANDOFF_DESIGN]
set mode [handoff_env SIGNOFF_MODE]

# Read the slow corner's views and the handed-off netlist
set blocks {}
if { $design eq "brt_top" } {
  set blocks [list [handoff_part_view slow $mode]]
}
handoff_read_corner slow $design $blocks
read_verilog [handoff_env HANDOFF_NETLIST]
link_design $design

# Read the written constraints, then the wires, and time the block
read_sdc [handoff_env HANDOFF_SDC]
read_spef [handoff_env HANDOFF_SPEF]
report_parasitic_annotation
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "Read back $design in $mode mode: [llength [all_clocks]] clocks, worst slack at slow $setup ps setup, $hold ps hold"
