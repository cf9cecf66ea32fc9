# Retrainer top flow targets

# The platform sets SET_RC_TCL after the design's settings, so it is given on the command line.
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/build/top \
    SET_RC_TCL=$(CURDIR)/flow/top/set_rc.tcl NUM_CORES=4

.PHONY: top-synth top-floorplan top-place

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
