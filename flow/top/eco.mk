# Top repair stage

# Setup and then hold are repaired on the tree database with the routed
# top's extraction read onto it, and the flow's route and final stages then
# run again under build/top-eco, whose database the top's sign-off and
# hand-off read.
TOP_ECO_WORK = build/top-eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/brt_top/base
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(TOP_ECO_WORK),$(TOP_ORFS_ARGS))
TOP_ECO_INPUTS = $(TOP_FINAL_INPUTS) flow/top/eco.tcl flow/top/eco.mk flow/top/evict.tcl flow/top/final_names.tcl \
  flow/common/open_gates.tcl $(TOP_SDC) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/6_final.spef

.PHONY: top-eco
top-eco: top-final
	@mkdir -p $(TOP_WORK)/stamps $(TOP_ECO_RESULTS)
	@sum=$$($(call top_sum,$(TOP_ECO_INPUTS))); \
	if [ "$$sum" != "$$(cat $(TOP_WORK)/stamps/eco 2>/dev/null)" ]; then \
	  echo "top: repairing setup and hold on the routed top's parasitics"; \
	  rm -f $(TOP_WORK)/stamps/eco $(TOP_ECO_RESULTS)/*; \
	  cp $(TOP_RESULTS)/4_cts.odb $(TOP_ECO_RESULTS)/4_tree.odb; \
	  cp $(TOP_RESULTS)/4_cts.sdc $(TOP_ECO_RESULTS)/4_cts.sdc; \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v; \
	  ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
	    RUN_LOG_NAME_STEM=4_2_eco > /dev/null; \
	  [ -f $(TOP_ECO_RESULTS)/4_cts.odb ] || { echo "top: the ECO wrote no database"; exit 1; }; \
	  $(TOP_ECO_ORFS) do-route NUM_CORES=$(TOP_ROUTE_CORES) || exit 1; \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/top/final_names.tcl $(TOP_ECO_ORFS) do-finish do-gds || exit 1; \
	  if [ "$$sum" = "$$($(call top_sum,$(TOP_ECO_INPUTS)))" ]; then echo $$sum > $(TOP_WORK)/stamps/eco; fi; \
	else \
	  echo "top: the repaired top is up to date"; \
	fi
