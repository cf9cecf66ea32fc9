# Retrainer top constraints

source /opt/signoff/sdc.tcl

# Pick the sign-off mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "brt_top.sdc: unknown mode $mode"
}

# PHY clock
if {$mode eq "shift"} {
    set phy_period 10000
} else {
    set phy_period 1000
}
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
set_clock_uncertainty -setup 30 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# Fabric clock
if {$mode eq "shift"} {
    set ahb_period 10000
} else {
    set ahb_period 2500
}
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# Scan controls
if {$mode eq "shift"} {
    # Hold scan_en high so that the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Hold test_mode high, which bypasses the reset synchronisers as the tester does during shift.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Hold scan_en low so that the scan multiplexers select functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low so that the resets go through their synchronisers.
    set_case_analysis 0 [get_ports test_mode]
}

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM macros have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port groups
set phy_inputs [get_ports {ctl_cmd* mon_data* wdb_in*}]
set phy_outputs [get_ports {ctl_lease* phy_cmd* dcb_valid dcb_data* wdb_out*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set phy_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16]}]
set phy_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16]}]
set ahb_scan_inputs [get_ports {scan_in[17]}]
set ahb_scan_outputs [get_ports {scan_out[17]}]
set scan_controls [get_ports {scan_en test_mode}]

# PHY-side ports
set outside [at_mean_arrival phy_clk]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -min 0 [concat $phy_inputs $phy_scan_inputs $scan_controls]
    set_input_delay {*}$outside -max 3000 [concat $phy_inputs $phy_scan_inputs $scan_controls]
    set_output_delay {*}$outside -min 0 [concat $phy_outputs $phy_scan_outputs]
    set_output_delay {*}$outside -max 3000 [concat $phy_outputs $phy_scan_outputs]
} else {
    set_input_delay {*}$outside -min 0 [get_ports ctl_cmd*]
    set_input_delay {*}$outside -max 500 [get_ports ctl_cmd*]
    set_input_delay {*}$outside -min 0 [get_ports mon_data*]
    set_input_delay {*}$outside -max 400 [get_ports mon_data*]
    set_input_delay {*}$outside -min 0 [get_ports wdb_in*]
    set_input_delay {*}$outside -max 550 [get_ports wdb_in*]
    set_output_delay {*}$outside -min 0 [get_ports ctl_lease*]
    set_output_delay {*}$outside -max 500 [get_ports ctl_lease*]
    set_output_delay {*}$outside -min 0 [get_ports phy_cmd*]
    set_output_delay {*}$outside -max 450 [get_ports phy_cmd*]
    set_output_delay {*}$outside -min 0 [get_ports {dcb_valid dcb_data*}]
    set_output_delay {*}$outside -max 400 [get_ports {dcb_valid dcb_data*}]
    set_output_delay {*}$outside -min 0 [get_ports wdb_out*]
    set_output_delay {*}$outside -max 550 [get_ports wdb_out*]
    set_input_delay {*}$outside -min 0 [concat $phy_scan_inputs $scan_controls]
    set_input_delay {*}$outside -max 3000 [concat $phy_scan_inputs $scan_controls]
    set_output_delay {*}$outside -min 0 $phy_scan_outputs
    set_output_delay {*}$outside -max 3000 $phy_scan_outputs
}

# AHB-Lite ports
set outside [at_mean_arrival ahb_clk]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -min 0 [concat $ahb_inputs $ahb_scan_inputs]
    set_input_delay {*}$outside -max 3000 [concat $ahb_inputs $ahb_scan_inputs]
    set_output_delay {*}$outside -min 0 [concat $ahb_outputs $ahb_scan_outputs]
    set_output_delay {*}$outside -max 3000 [concat $ahb_outputs $ahb_scan_outputs]
} else {
    set_input_delay {*}$outside -min 0 $ahb_inputs
    set_input_delay {*}$outside -max 1250 $ahb_inputs
    set_output_delay {*}$outside -min 0 $ahb_outputs
    set_output_delay {*}$outside -max 1100 $ahb_outputs
    set_input_delay {*}$outside -min 0 $ahb_scan_inputs
    set_input_delay {*}$outside -max 3000 $ahb_scan_inputs
    set_output_delay {*}$outside -min 0 $ahb_scan_outputs
    set_output_delay {*}$outside -max 3000 $ahb_scan_outputs
}

# Scan ports in functional mode
if {$mode eq "func"} {
    # With scan_en low no scan input is captured and the chain outputs carry nothing, so only hold is checked on them.
    set_false_path -setup -from [concat $phy_scan_inputs $ahb_scan_inputs]
    # The chain outputs are read by the tester in shift mode only, where their 3 ns budget is timed.
    set_false_path -setup -to [concat $phy_scan_outputs $ahb_scan_outputs]
}

# Clock domain crossing
# The AHB side and the PHY side exchange a request and an acknowledge through two-flop synchronisers, and the data
# stay stable while a request is pending. Bound every crossing to one PHY clock period so the data settle before
# the synchronised request arrives.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ahb_clk] -to [get_clocks phy_clk]
# Same bound from the PHY side to the AHB side (acknowledge, read data and PHY_READY).
set_max_delay -ignore_clock_latency 1000 -from [get_clocks phy_clk] -to [get_clocks ahb_clk]
# The handshake makes hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks phy_clk]
# Likewise from the PHY side to the AHB side.
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks ahb_clk]

# Reset ports
set resets [get_ports {phy_rst_n ahb_rst_n}]
if {$mode eq "shift"} {
    # The tester drives the resets like any other input in shift mode, so bound them to what the 3 ns port budget leaves of the period.
    set_max_delay -ignore_clock_latency 7000 -from $resets
} else {
    # The resets are asynchronous and clear the first two flops of their synchronisers, so bound them to one PHY clock period.
    set_max_delay -ignore_clock_latency 1000 -from $resets
}
# The resets have no clock, so their hold check is meaningless.
set_false_path -hold -from $resets
