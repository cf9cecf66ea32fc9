# Retrainer partition constraints

source /opt/signoff/sdc.tcl

# Pick the sign-off mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "brt_part.sdc: unknown mode $mode"
}

# PHY clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name phy_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# Scan controls
if {$mode eq "shift"} {
    # Hold scan_en high so that the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Hold test_mode high as the tester does during shift.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold scan_en low so that the scan multiplexers select functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low as in every functional use.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads in the top's strips
# The timing views are written without drivers, because write_timing_model would count the clock driver into every
# arc and the top adds its own buffers.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM macros have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port groups
set link_inputs [get_ports {rst_n cfg_* seq_* res_ready win_req win_addr*}]
set link_outputs [get_ports {part_* res_valid res_channel* res_pc res_pair* res_edges* win_ack win_rdata*}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

# Port budgets
set outside [at_mean_arrival phy_clk]
if {$mode eq "shift"} {
    set inputs [get_ports {ctl_cmd* mon_data*}]
    set outputs [get_ports {ctl_lease* phy_cmd*}]
    set_input_delay {*}$outside -min 0 [concat $inputs $link_inputs $scan_inputs]
    set_input_delay {*}$outside -max 3000 [concat $inputs $link_inputs $scan_inputs]
    set_output_delay {*}$outside -min 0 [concat $outputs $link_outputs $scan_outputs]
    set_output_delay {*}$outside -max 3000 [concat $outputs $link_outputs $scan_outputs]
} else {
    set_input_delay {*}$outside -min 0 [get_ports ctl_cmd*]
    set_input_delay {*}$outside -max 560 [get_ports ctl_cmd*]
    set_input_delay {*}$outside -min 0 [get_ports mon_data*]
    set_input_delay {*}$outside -max 460 [get_ports mon_data*]
    set_output_delay {*}$outside -min 0 [get_ports ctl_lease*]
    set_output_delay {*}$outside -max 560 [get_ports ctl_lease*]
    set_output_delay {*}$outside -min 0 [get_ports phy_cmd*]
    set_output_delay {*}$outside -max 510 [get_ports phy_cmd*]
    set_input_delay {*}$outside -min 0 $link_inputs
    set_input_delay {*}$outside -max 450 $link_inputs
    set_output_delay {*}$outside -min 0 $link_outputs
    set_output_delay {*}$outside -max 450 $link_outputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_input_delay {*}$outside -max 3000 $scan_inputs
    set_output_delay {*}$outside -min 0 $scan_outputs
    set_output_delay {*}$outside -max 3000 $scan_outputs

    # With scan_en low no scan input is captured, so only hold is checked on the scan inputs.
    set_false_path -setup -from [get_ports scan_in*]
    # The chain outputs are read by the tester in shift mode only, where their 3 ns budget is timed.
    set_false_path -setup -to $scan_outputs
}
