# Partition routing and finishing

# Global routing
# The partition's average use is about 26%, but the RAM pins on M4 sit
# inside the macros' blocked gcells, where every pin access counts as
# overflow (377 of 478 overflowing gcells in run part-6). The detailed
# router reaches those pins from outside, so global routing keeps its
# result with that overflow, and the reserve on M2 to M6 is lowered so that
# the columns beside the pins have room.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
