# Top clock tree, routing and finishing

# Clock tree
# A BUFx12 tree on M5-like wires, as in the partition. The partitions'
# timing views carry their own insertion delay, which the tree builder
# balances against the top's registers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# Repair margins in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Routing and finishing settings, kept apart so that a change to them
# leaves the tree standing
include $(TOP_FLOW_DIR)/route.mk
