# Partition routing and finishing

# Global routing
# The partition's average use is about 26%, but each RAM has a pin on every
# M4 track of its pin edge, and pin access into the RAM's blocked gcells
# counts as overflow (377 of 478 overflowing gcells with the platform's 25%
# reserve in run part-6). With a 15% reserve, and none on M4 along the pin
# edges, 120 gcells were left after 10 iterations (run part-9), nearly all
# of them at the RAMs' pin edges. The detailed router does not start on a
# global route with overflow, so the partition is not routed yet. Global
# routing keeps its result for inspection (GENERATE_ARTIFACTS_ON_FAILURE),
# and the flow's repair after it is skipped, because its incremental
# routing stops on any overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
