# Constraints and repair after the clock tree

# Delay the always-on branches to the others, with their gates still open
set_propagated_clock [all_clocks]
source flow/common/balance_gates.tcl
balance_always_on_gates [always_on_gate_insts] BUFx12_ASAP7_75t_L slow
detailed_placement

# Hang each channel's monitor gate one tree buffer early, so that
# mon_data, whose minimum input delay is 0 at the mean clock arrival,
# meets most of its hold at the capture registers. Clocked at the mean
# they needed about six hold buffers a bit against the late derate on the
# capture clock (5,887 on mon_data, run part-15). One buffer puts them 50
# to 66 ps ahead of the mean, past the 50 ps port-register limit, so they
# are listed as registers clocked apart for pin timing in the sign-off
# configuration. Hanging the checker gates early as well moved the hold
# buffers onto the scan and checker paths and added 4,400 more.
set monitor_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "*u_gate_monitor.u_icg" [$inst getName]] } {
    lappend monitor_gates $inst
  }
}
puts "Hanging [llength $monitor_gates] monitor gates early"
hang_gates_early $monitor_gates 30e-12 80e-12 slow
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

# Move the hold buffers ahead of the ctl_cmd input buffers under their pins
source flow/part/command_buffers.tcl
move_command_buffers 1 2
detailed_placement
check_placement -verbose

# Tie the always-on gates again. The later stages' repair no longer sees
# their registers, since the timer passes no clock through a tied gate;
# sign-off times them.
close_always_on_gates

# Join the new buffers to the supplies
global_connect
