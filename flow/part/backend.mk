# Partition clock tree, routing and finishing

# Clock tree
# A BUFx12 tree on M5-like wires. The platform estimates clock wires at
# 51 ohm/um, more than twice M5's, which would make the tree deeper than it
# needs to be.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PART_FLOW_DIR)/pre_cts.tcl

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
