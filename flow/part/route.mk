# Partition routing and finishing

# Global routing
# The partition's average use is about 26%, but the RAM pins on M4 sit
# inside the macros' blocked gcells, where pin access counts as overflow
# (377 of 478 overflowing gcells with the platform's 25% reserve in run
# part-6). With a 15% reserve 27 gcells were left, and extra iterations
# did not clear them at about a minute each. Global routing keeps its
# result with that overflow, and the detailed router reaches the pins from
# outside. The flow's repair after global routing is skipped, because its
# incremental routing stops on any overflow; the tree stage's repair stands,
# and sign-off times the routed layout.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
