# The top's constraints with the clock root of the third partition disabled,
# so that the PHY clock reaches none of its registers
# Expected failure: unclocked

source flow/constraints/brt_top.sdc
set_disable_timing [get_cells u_part2/clkbuf_0_clk]
