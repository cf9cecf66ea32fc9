# Retrainer physical flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: part-place

# Partition flow
PART_WORK = build/part
PART_RESULTS = $(PART_WORK)/results/asap7/brt_part/base
PART_STAMPS = $(PART_WORK)/stamps
PART_SDC = flow/constraints/brt_part.sdc

# DFFHQx4 has no scan twin, and only SDFH serves as scan flop. The platform
# sets DONT_USE_CELLS with '=', so the list goes on make's command line.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
PART_ORFS_ARGS = DESIGN_CONFIG=flow/part/config.mk WORK_HOME=$(PART_WORK) NUM_CORES=8 \
  DONT_USE_CELLS="$(PART_DONT_USE)"
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PART_ORFS_ARGS)

PART_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/brt_part.json'))['files']))")
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_SDC) flow/part/config.mk
PART_FLOORPLAN_INPUTS = flow/part/config.mk flow/part/layout.mk flow/part/macros.tcl flow/part/pins.tcl \
  flow/part/pdn.tcl flow/part/post_floorplan.tcl flow/common/scan.tcl flow/common/gate_clocks.tcl
PART_PLACE_INPUTS = flow/part/config.mk flow/part/layout.mk flow/part/post_global_place.tcl flow/part/command_buffers.tcl \
  flow/part/scan_stitch.tcl flow/part/post_detail_place.tcl flow/common/scan.tcl
PART_CTS_INPUTS = flow/part/config.mk flow/part/layout.mk flow/part/backend.mk flow/part/pre_cts.tcl \
  flow/part/post_cts.tcl flow/part/command_buffers.tcl flow/common/open_gates.tcl \
  flow/common/balance_gates.tcl $(PART_SDC)
PART_ROUTE_INPUTS = flow/part/config.mk flow/part/layout.mk flow/part/backend.mk flow/part/route.mk \
  flow/part/pre_global_route.tcl
PART_FINAL_INPUTS = flow/part/config.mk flow/part/layout.mk flow/part/backend.mk flow/part/route.mk

# ORFS judges its stages by date. A stamp of the inputs' content starts a
# stage afresh when it differs, so that an edit with an old date, or a
# change of the flow's arguments, is never missed. An input that changes
# during the run leaves no stamp.
# $(1) stamp, $(2) inputs, $(3) ORFS clean target, $(4) ORFS target
part_sum = { echo '$(PART_ORFS_ARGS)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1

define part_stage
	@mkdir -p $(PART_STAMPS)
	@sum=$$($(call part_sum,$(2))); \
	if [ "$$sum" != "$$(cat $(PART_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "part: inputs of $(1) changed, starting it afresh"; \
	  rm -f $(PART_STAMPS)/$(1); \
	  $(PART_ORFS) $(3) || exit 1; \
	fi; \
	$(PART_ORFS) $(4) || exit 1; \
	if [ "$$sum" = "$$($(call part_sum,$(2)))" ]; then echo $$sum > $(PART_STAMPS)/$(1); fi
endef

# The always-on clock gates have stand-in clocks up to placement. The tree
# stage must not load them: it times those gates through the port's clock,
# and the timer keeps a pin blocked once a clock was defined on it, even
# after delete_generated_clock, which also leaves the clock in write_sdc.
# $(1) SDC file
drop_stand_in_clocks = if grep -q '^create_generated_clock -name [a-z_]*_on_[0-9]* ' $(1); then \
  echo "dropping the always-on gates' stand-in clocks from $(1)"; \
  sed -i '/^create_generated_clock -name [a-z_]*_on_[0-9]* /d' $(1); fi

.PHONY: part-synth part-floorplan part-gp part-place
part-synth:
	$(call part_stage,synth,$(PART_SYNTH_INPUTS),clean_synth,synth)

part-floorplan: part-synth
	$(call part_stage,floorplan,$(PART_FLOORPLAN_INPUTS),clean_floorplan,floorplan)

part-gp: part-floorplan
	$(call part_stage,place,$(PART_PLACE_INPUTS),clean_place,3_3_place_gp)

part-place: part-floorplan
	$(call part_stage,place,$(PART_PLACE_INPUTS),clean_place,place)
	@$(call drop_stand_in_clocks,$(PART_RESULTS)/3_place.sdc)

.PHONY: part-cts part-route part-final
part-cts: part-place
	$(call part_stage,cts,$(PART_CTS_INPUTS),clean_cts,cts)

part-route: part-cts
	$(call part_stage,route,$(PART_ROUTE_INPUTS),clean_route,route)

# Repair on the routed partition's extracted parasitics, in a work folder
# of its own. The repair edits the tree database, and the flow's own route
# and finishing stages then run on it unchanged, with one stage between
# the detailed route and the fill cells that moves a via the router left
# on a RAM pin out of the RAM (flow/part/pin_via.tcl). Run part-16 repaired the
# routed database and routed it again in the same session, which left
# thousands of minimum-area and corner-spacing markers that the router
# never reported.
PART_ECO_WORK = build/part-eco
PART_ECO_RESULTS = $(PART_ECO_WORK)/results/asap7/brt_part/base
PART_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  $(subst WORK_HOME=$(PART_WORK),WORK_HOME=$(PART_ECO_WORK),$(PART_ORFS_ARGS))
PART_ECO_INPUTS = $(PART_FINAL_INPUTS) flow/part/eco.tcl flow/part/pin_via.tcl flow/common/open_gates.tcl $(PART_SDC) \
  $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/6_final.spef

.PHONY: part-eco
part-eco: part-final
	@mkdir -p $(PART_STAMPS) $(PART_ECO_RESULTS)
	@sum=$$($(call part_sum,$(PART_ECO_INPUTS))); \
	if [ "$$sum" != "$$(cat $(PART_STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "part: repairing the partition on its routed parasitics"; \
	  rm -f $(PART_STAMPS)/eco $(PART_ECO_RESULTS)/*; \
	  cp $(PART_RESULTS)/4_cts.odb $(PART_ECO_RESULTS)/4_tree.odb; \
	  cp $(PART_RESULTS)/4_cts.sdc $(PART_ECO_RESULTS)/4_cts.sdc; \
	  cp $(PART_RESULTS)/1_2_yosys.v $(PART_ECO_RESULTS)/1_2_yosys.v; \
	  ECO_SPEF=$(CURDIR)/$(PART_RESULTS)/6_final.spef $(PART_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/eco.tcl \
	    RUN_LOG_NAME_STEM=4_2_eco > /dev/null; \
	  [ -f $(PART_ECO_RESULTS)/4_cts.odb ] || { echo "part: the ECO wrote no database"; exit 1; }; \
	  $(PART_ECO_ORFS) do-5_1_grt do-5_2_route || exit 1; \
	  $(PART_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/pin_via.tcl RUN_LOG_NAME_STEM=5_2_pin_via > /dev/null \
	    || { echo "part: the pin via stage failed, see $(PART_ECO_WORK)/logs"; exit 1; }; \
	  $(PART_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds || exit 1; \
	  if [ "$$sum" = "$$($(call part_sum,$(PART_ECO_INPUTS)))" ]; then echo $$sum > $(PART_STAMPS)/eco; fi; \
	else \
	  echo "part: the repaired partition is up to date"; \
	fi

# Final report, netlist, extracted parasitics and GDS
part-final: part-route
	$(call part_stage,final,$(PART_FINAL_INPUTS),clean_finish,finish)

# Views of the partition: a LEF and one timing view a corner, each corner
# in a session of its own so that no view takes another's clock-to-output.
# They are written into the hand-off folder, and the top is timed and
# signed off against that one copy. By default they come from the
# repaired, routed partition with its extracted parasitics. CI takes them
# from the placement, which is enough for the top's synthesis and its
# early sign-off.
HANDOFF = build/handoff
PART_VIEWS_DIR = $(HANDOFF)/brt_part
PART_ABSTRACT = $(PART_VIEWS_DIR)
PART_ABSTRACT_CORNERS = slow typical fast
# $(1) source database without its suffix, $(2) output folder, $(3) stamp,
# $(4) corners; a SPEF beside the source is read when the recipe runs,
# after the stage has written it
define part_views
	@mkdir -p $(2) $(PART_STAMPS)
	@inputs="$(1).odb $$(ls $(1).spef 2>/dev/null) $(PART_SDC) \
	  flow/top/part_abstract.tcl flow/common/open_gates.tcl"; \
	sum=$$({ echo '$(1) $(4)'; sha256sum $$inputs; } | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $(PART_STAMPS)/$(3) 2>/dev/null)" ]; then \
	  rm -f $(PART_STAMPS)/$(3); \
	  spef=$$(ls $(1).spef 2>/dev/null); \
	  for corner in $(4); do \
	    echo "part: writing the $$corner view from $(1) into $(2)"; \
	    ABSTRACT_ODB=$(1).odb ABSTRACT_SDC=$(PART_SDC) ABSTRACT_SPEF="$$spef" \
	      ABSTRACT_TREE=$(if $(filter %3_place,$(1)),0,1) \
	      ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      openroad -no_splash -no_init -threads 4 -exit flow/top/part_abstract.tcl \
	      > $(2)/$$corner.log 2>&1 || { echo "part: $$corner view failed, see $(2)/$$corner.log"; exit 1; }; \
	  done; \
	  echo $$sum > $(PART_STAMPS)/$(3); \
	else \
	  echo "part: views in $(2) are up to date"; \
	fi
endef

PART_ABSTRACT_SOURCE ?= routed
.PHONY: part-abstract part-views
ifeq ($(PART_ABSTRACT_SOURCE),routed)
part-abstract: part-views
else
part-abstract: part-place
	$(call part_views,$(PART_RESULTS)/$(PART_ABSTRACT_SOURCE),$(PART_VIEWS_DIR),views,$(PART_ABSTRACT_CORNERS))
endif
part-views: part-eco
	$(call part_views,$(PART_ECO_RESULTS)/6_final,$(PART_VIEWS_DIR),views,$(PART_ABSTRACT_CORNERS))

# Picture of the placed partition
.PHONY: part-image
part-image: part-place
	QT_QPA_PLATFORM=offscreen PART_ODB=$(PART_RESULTS)/3_place.odb PART_IMAGE=$(PART_WORK)/placed.png \
	  openroad -no_splash -no_init -exit flow/part/image.tcl

# Floorplan check on the placed partition
PART_CHECK = openroad -exit -no_init -threads 4 tests/floorplan_check.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: part-gp
	PART_ODB=$(PART_RESULTS)/3_3_place_gp.odb PART_CONFIG=flow/part/config.mk $(PART_CHECK)

# Each case spoils the placed partition in one way, and the check must find it
check-floorplan-selftest: part-gp
	@mkdir -p $(PART_WORK)/selftest
	@failed=0; \
	for case in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  echo "selftest: $$name"; \
	  PART_ODB=$(PART_RESULTS)/3_3_place_gp.odb PART_CASE=$$case PART_CASE_ODB=$(PART_WORK)/selftest/$$name.odb \
	    openroad -exit -no_init tests/spoil.tcl > $(PART_WORK)/selftest/$$name.spoil.log 2>&1 \
	    || { echo "selftest: $$name could not be prepared"; failed=1; continue; }; \
	  PART_ODB=$(PART_WORK)/selftest/$$name.odb PART_CONFIG=flow/part/config.mk \
	    $(PART_CHECK) > $(PART_WORK)/selftest/$$name.log 2>&1; \
	  status=$$?; \
	  expected=$$(sed -n 's/^# Expected miss: //p' $$case); \
	  if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -q "MISS.*$$expected" $(PART_WORK)/selftest/$$name.log; then \
	    echo "selftest: $$name detected ($$expected)"; \
	  else \
	    echo "selftest: $$name NOT detected (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Top level
-include flow/top/top.mk
-include flow/top/eco.mk

# Names in the top's final netlist and SPEF
# The repeater and port-buffer names keep stray backslashes from escaped bus
# bits, which the SPEF reader rejects, so the final stage renames them. It
# is set here rather than in the top's settings, which every earlier stage
# hashes, so that the fix leaves the routed database standing.
TOP_FINAL_INPUTS += flow/top/final_names.tcl
top-final: private export PRE_FINAL_REPORT_TCL = $(CURDIR)/flow/top/final_names.tcl

# Project checks beside sign-off
-include flow/common/scan_shift.mk
-include tests/xcheck.mk
-include tests/uis4.mk
-include tests/targets.mk
-include tests/analysis.mk

# Full sign-off from a clean checkout: both levels to GDS, the partition's
# views, the command at each level, then the project's own checks. The
# partition's checks run beside the top's layout, and the top's checks
# beside the power runs, so that the whole takes about 4 hours on 15 cores
# rather than 6. Every check runs even when an earlier one fails, and the
# summary lists them.
SIGNOFF_BESIDE_TOP = signoff-part check-scan-part check-targets-part check-xprop
SIGNOFF_AFTER_TOP = signoff-top check-scan-top check-targets-top power-runs
SIGNOFF_LAST = check-flat-timing check-clock-latency check-bus-layers check-power-ratios \
  report-classes check-ir
SIGNOFF_CHECKS = $(SIGNOFF_BESIDE_TOP) $(SIGNOFF_AFTER_TOP) $(SIGNOFF_LAST)
SIGNOFF_LOG = build/make-signoff

# Run make targets side by side, each with its log, and list the failures
# in $(SIGNOFF_LOG)/failed
define signoff_group
for target in $(1); do \
  ( echo "signoff: running $$target"; \
    if $(MAKE) --no-print-directory $$target SIGNOFF_RUN_ARGS=--record > $(SIGNOFF_LOG)/$$target.log 2>&1; then \
      echo "signoff: $$target passed"; \
    else \
      echo "signoff: $$target FAILED, see $(SIGNOFF_LOG)/$$target.log"; echo $$target >> $(SIGNOFF_LOG)/failed; \
    fi; \
    echo "signoff: $$target: $$(tail -1 $(SIGNOFF_LOG)/$$target.log)" ) & \
done; \
wait
endef

.PHONY: signoff signoff-part signoff-top
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/failed
	@echo "signoff: building part-views"
	@$(MAKE) --no-print-directory part-views > $(SIGNOFF_LOG)/part-views.log 2>&1 \
	  || { echo "signoff: part-views failed, see $(SIGNOFF_LOG)/part-views.log"; exit 1; }
	@$(call signoff_group,top-eco $(SIGNOFF_BESIDE_TOP))
	@if grep -qx top-eco $(SIGNOFF_LOG)/failed 2>/dev/null; then \
	  echo "signoff: top-eco failed, see $(SIGNOFF_LOG)/top-eco.log"; exit 1; fi
	@$(call signoff_group,$(SIGNOFF_AFTER_TOP))
	@for check in $(SIGNOFF_LAST); do \
	  echo "signoff: running $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
	    echo "signoff: $$check passed"; \
	  else \
	    echo "signoff: $$check FAILED, see $(SIGNOFF_LOG)/$$check.log"; echo $$check >> $(SIGNOFF_LOG)/failed; \
	  fi; \
	  tail -1 $(SIGNOFF_LOG)/$$check.log; \
	done
	@if [ -s $(SIGNOFF_LOG)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOG)/failed)"; exit 1; fi
	@echo "signoff: every step passed"

# The command's verdict: OPEN (exit 0) while every miss is listed in signoff/pending
# make signoff records each level's figures in runs/signoff.csv
SIGNOFF_RUN_ARGS ?=
signoff-part:
	signoff run signoff/brt_part.toml $(SIGNOFF_RUN_ARGS)

signoff-top:
	signoff run signoff/brt_top.toml $(SIGNOFF_RUN_ARGS)

# Views for chip integration, from the signed-off databases of both levels:
# layouts, abstracts, timing views by corner and mode, netlists, extracted
# parasitics, constraints by mode, the power table and the IR maps. Run
# power-runs and check-ir first. The partition's LEF and functional views
# stay where part-views writes them. Set HANDOFF_STAGES empty to take the
# databases as they stand.
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_PART_RESULTS ?= $(PART_ECO_RESULTS)
HANDOFF_STAGES ?= top-eco part-views

.PHONY: handoff
handoff: $(HANDOFF_STAGES)
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART_VIEWS=$(PART_VIEWS_DIR) HANDOFF_PART_RESULTS=$(HANDOFF_PART_RESULTS) \
	  HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_PART_SDC=$(PART_SDC) HANDOFF_TOP_SDC=$(TOP_SDC) \
	  HANDOFF_POWER=$(ANALYSIS_POWER) HANDOFF_IR_MAPS=$(ANALYSIS) HANDOFF_CORNERS="$(PART_ABSTRACT_CORNERS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 bash flow/handoff/handoff.sh

# Lease protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Continuous integration: function at both levels, the partition through
# global placement, early sign-off of both levels and the project's checks
.PHONY: ci
ci:
	bash tests/ci.sh
