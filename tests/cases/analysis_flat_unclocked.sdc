# Constraints that define the fabric clock alone, so that nothing crossing
# into a partition is clocked
# Expected failure: unconstrained

create_clock -name ahb_clk -period 2500 [get_ports ahb_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
