# Top routing and finishing

# Global routing keeps its result where pin access into the RAMs' and the
# partitions' blocked gcells counts as overflow, as in the partition, and
# the detailed router reaches those pins from outside. Extra iterations
# cannot clear that overflow, and each took a minute on the partition. The
# flow's repair after global routing is skipped, because its incremental
# routing stops on any overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF states no antenna rule, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1

# GDS with the partitions' own layout merged
export ADDITIONAL_GDS += $(TOP_ROOT)/build/part/results/asap7/brt_part/base/6_final.gds
