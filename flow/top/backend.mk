# Top clock tree, routing and finishing

# Clock tree
# A BUFx12 tree on M5-like wires, as in the partition. The partitions'
# timing views carry their own insertion delay, which the tree builder
# balances against the top's registers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Buffer the tree every 60 um and keep leaf clusters within 25 um. With the
# builder's own spacing, branches of the link and DQ state gates ran 100 to
# 200 um unbuffered along the strip (leaf slews of 235 ps at the fast
# corner), and such wire-bound branches and the buffer-bound ones drift
# apart between corners: hold at the fast corner missed by up to 180 ps on
# scan paths (run top-8).
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_PART_SLOW_LIB = $(PART_VIEWS)/brt_part_slow.lib

# Repair margins in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Routing and finishing settings, kept apart so that a change to them
# leaves the tree standing
include $(TOP_FLOW_DIR)/route.mk
