# Top routing and finishing

# Global routing
# The reserve is 15% instead of the platform's 25%, and none on M4 along the
# RAMs' pin edges, where the RAM has a pin on every track. As in the
# partition, global routing keeps its result where pin access into blocked
# gcells counts as overflow, and the flow's repair after it is skipped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# GDS with the partitions' own layout merged
export ADDITIONAL_GDS += $(TOP_ROOT)/build/part/results/asap7/brt_part/base/6_final.gds
