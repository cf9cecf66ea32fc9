# Scan flops and clocks of always-on gates

source flow/common/scan.tcl
scan::swap_flops
scan::connect_enable

source flow/common/gate_clocks.tcl
define_gate_clocks clk phy_clk
