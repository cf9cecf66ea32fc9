# Timing and layout views of a level

source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] gates.tcl]
source [file join [file dirname [info script]] .. common open_gates.tcl]

set design [handoff_env HANDOFF_DESIGN]
set corner [handoff_env HANDOFF_CORNER]
set mode [handoff_env SIGNOFF_MODE]
set spef [handoff_env HANDOFF_SPEF]

# Read one corner's views and the final database
set blocks {}
if { $design eq "brt_top" } {
  set blocks [list [handoff_part_view $corner $mode]]
}
handoff_read_corner $corner $design $blocks
handoff_read_db [handoff_env HANDOFF_ODB] $design

# Write the layout view when asked, with the obstructions as drawn
if { [info exists ::env(HANDOFF_OUT_LEF)] && $::env(HANDOFF_OUT_LEF) ne "" } {
  write_abstract_lef -bloat_factor 0 $::env(HANDOFF_OUT_LEF)
  puts "Wrote the layout view of $design"
}

# Open the always-on gates, through which the timer passes no clock while
# their enables are tied, so that the view has arcs for their registers
open_always_on_gates
if { $mode eq "shift" } {
  open_test_enables
}

# Constrain against the built tree, without the SDC's input drivers. The
# top's SDC drives every input from a BUFx4, which write_timing_model would
# count into every arc, and the PHY brings its own drivers. There is no
# command to remove a driving cell, so it is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell { args } { }
read_sdc [handoff_env HANDOFF_SDC]
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Read the extracted wires after the constraints, as the SDC's output loads
# are timed wrongly until the parasitics are read again
if { ![file exists $spef] } {
  utl::error FLW 974 "No parasitics $spef."
}
read_spef $spef
set_propagated_clock [all_clocks]

# Write the timing view without the clocks' source latency
set suffix [expr { $mode eq "func" ? "" : "_$mode" }]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${corner}${suffix} -cell_name $design [handoff_env HANDOFF_OUT_LIB]
puts "Wrote the $corner timing view of $design in $mode mode"
