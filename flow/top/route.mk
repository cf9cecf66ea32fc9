# Top routing and finishing

# Global routing
# The reserve is 5% instead of the platform's 25%, as in the partition,
# whose RAM pin edges left overflow under any larger reserve. The flow's
# repair after global routing is skipped, because its incremental routing
# stops on any overflow that the repair makes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10

# Layer assignment by resistance
# Without it the router puts the long repeater segments of the links and
# the configuration copies on M2 and M4, where one 190 um segment takes
# 130 to 250 ps at SS. With the worst tenth of the nets by slack assigned
# by resistance they go to M6 and M7 (probe top-23d).
export ENABLE_RESISTANCE_AWARE = 1
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
# Stop after the 6th iteration, so that a stubborn tile cannot hold the run
# for hours, and the report shows what is left. The top's iterations took
# 47 minutes and about an hour each on 8 threads while the north strip
# was congested (run top-13).
export DETAILED_ROUTE_END_ITERATION = 6

# The kit's technology LEF states no antenna rule, so there is nothing to
# repair. After detailed routing the repair loop still checks every net
# first, which took about 15 minutes on the partition (run part-14).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# GDS with the partitions' own layout merged
export ADDITIONAL_GDS += $(TOP_ROOT)/build/part-eco/results/asap7/brt_part/base/6_final.gds

# Fill
# The clock gates are RVT cells, and the filler must match each gap's
# neighbours, so the RVT fillers join the platform's LVT and SLVT ones
export FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),$(FILL_CELLS_T)))
