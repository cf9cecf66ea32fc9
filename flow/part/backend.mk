# Partition clock tree, routing and finishing

# Clock tree
# A BUFx12 tree on M5-like wires. The platform estimates clock wires at
# 51 ohm/um, more than twice M5's, which would make the tree deeper than it
# needs to be.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PART_FLOW_DIR)/pre_cts.tcl

# Leave the gates' branches unbalanced against each other. The builder's
# latency balancing put five to six delay buffers at the root ahead of
# every register gate, about 130 ps at the slow corner, for a register
# mean of 418 ps (run part-15). Without it the mean is 286 ps and the
# spread 64 ps instead of 92 ps, and the RAMs, whose gates hang on the
# root, stay about 150 ps ahead of the registers, which covers their 50 ps
# input hold. The arguments replace the flow's own, so they repeat them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_FLOW_DIR)/post_cts.tcl
export PART_SDC_FILE = flow/constraints/brt_part.sdc

# Repair margins in ps. Flat timing reads hold inside a partition a few ps
# worse than the partition alone, so hold keeps 15 ps in hand.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Routing and finishing settings, kept apart so that a change to them
# leaves the tree standing
include $(PART_FLOW_DIR)/route.mk
