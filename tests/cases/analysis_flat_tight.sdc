# The top's constraints with 600 ps of setup uncertainty on the PHY clock
# Expected failure: setup

source flow/constraints/brt_top.sdc
set_clock_uncertainty -setup 600 [get_clocks phy_clk]
