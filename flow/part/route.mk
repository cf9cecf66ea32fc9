# Partition routing and finishing

# Global routing
# The partition's average use is about 26%, but each RAM has a pin on every
# M4 track of its pin edge, so the gcells there overflow under any reserve
# (377 of 478 overflowing gcells with the platform's 25% in run part-6, and
# 27 left with 15% after 30 iterations). The reserve is 15%, and none on M4
# along the pin edges. The flow's repair after global routing is skipped,
# because its incremental routing stops on any overflow that the repair
# makes; the tree stage's repair stands, and sign-off times the routed
# layout.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
