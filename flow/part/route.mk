# Partition routing and finishing

# Global routing
# The partition's average use is about 22%, but each RAM has a pin on every
# M4 track of its pin edge, and pin access into the RAM's blocked gcells
# counts as overflow (377 of 478 overflowing gcells with the platform's 25%
# reserve in run part-6). With 10% 5 gcells were left after 30 iterations
# (run part-11), and with 5% none after 10 (run part-12). The flow's repair after global
# routing is skipped, because its incremental routing stops on any overflow
# that the repair makes; the tree stage's repair stands, and sign-off times
# the routed layout.
# With the RAM pin edges on the gcell grid, the gcell that holds each
# RAM's pins lies outside the RAM but has no horizontal capacity left, and
# 15 such edges kept one net of overflow each after 30 iterations (all at
# the four pin edges, run part-25). The detailed router, which routes on
# tracks, starts on them; anything it leaves is in its report.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
# In run part-13 the count fell to 46 by the 8th iteration and stayed there
# through the 11th, two hours in, with the stubborn-tile passes taking 13
# minutes each. The router's default of 64 iterations would take hours
# more, so it stops after the 10th and the report shows what is left.
export DETAILED_ROUTE_END_ITERATION = 10

# The kit's technology LEF states no antenna rule, so there is nothing to
# repair. After detailed routing the repair loop still checks every net
# first, which took about 15 minutes on the partition (run part-14).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill
# The clock gates are RVT cells, and the filler must match each gap's
# neighbours, so the RVT fillers join the platform's LVT and SLVT ones
export FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),$(FILL_CELLS_T)))
