# Constraints by mode

source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] gates.tcl]
source [file join [file dirname [info script]] .. common open_gates.tcl]

set design [handoff_env HANDOFF_DESIGN]
set mode [handoff_env SIGNOFF_MODE]
set spef [handoff_env HANDOFF_SPEF]

# Read both of the flow's corners and the final database
define_corners slow fast
foreach corner {slow fast} {
  set blocks {}
  if { $design eq "brt_top" } {
    set blocks [list [handoff_part_view $corner $mode]]
  }
  handoff_read_corner $corner $design $blocks $corner
}
handoff_read_db [handoff_env HANDOFF_ODB] $design

# Open the always-on gates as the tree stage does, and in shift mode the
# test enables too, so that every register counts into the mean clock
# arrival that the port budgets refer to
open_always_on_gates
if { $mode eq "shift" } {
  open_test_enables
}

# Read the extracted wires before the constraints, because the budgets are
# measured while the SDC is read
if { ![file exists $spef] } {
  utl::error FLW 974 "No parasitics $spef."
}
read_spef $spef
report_parasitic_annotation

# Read the project's constraints against the built tree
unset -nocomplain ::env(TIMING_VIEWS)
set ::clock_tree_built 1
read_sdc [handoff_env HANDOFF_SDC]
set_propagated_clock [all_clocks]

# Write them as the timer holds them
set out [handoff_env HANDOFF_OUT_SDC]
write_sdc -no_timestamp -digits 3 $out
puts "Wrote the $mode constraints of $design to $out"
