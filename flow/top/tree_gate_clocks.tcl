# Crossing bounds of the always-on gates' clocks on a built tree

# Carry the SDC's crossing bounds over to the clocks of the always-on
# gates, whose paths the exceptions on the port clocks do not match
proc top_bound_gate_crossings { } {
  set phy [get_clocks {phy_clk phy_clk_on_*}]
  set ahb [get_clocks {ahb_clk ahb_clk_on_*}]
  set_max_delay -ignore_clock_latency 1000 -from $ahb -to $phy
  set_max_delay -ignore_clock_latency 1000 -from $phy -to $ahb
  set_false_path -hold -from $ahb -to $phy
  set_false_path -hold -from $phy -to $ahb
}
