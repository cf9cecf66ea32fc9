# Top flow

TOP_WORK = build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/brt_top/base
TOP_SDC = flow/constraints/brt_top.sdc

# The platform sets DONT_USE_CELLS after the design's settings, so it goes
# on make's command line. The cells kept out are the partition's. The
# stages read the layer parasitics from LAYER_PARASITICS_FILE and ignore
# SET_RC_TCL, and detailed placement reads the platform's own file.
TOP_ORFS_ARGS = DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
  LAYER_PARASITICS_FILE=$(CURDIR)/flow/top/set_rc.tcl DONT_USE_CELLS="$(PART_DONT_USE)"
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(TOP_ORFS_ARGS)

TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/brt_top.json'))['files']))")
TOP_VIEWS = $(PART_ABSTRACT)/brt_part.lef $(foreach corner,$(PART_ABSTRACT_CORNERS),$(PART_ABSTRACT)/brt_part_$(corner).lib)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) flow/top/config.mk
TOP_FLOORPLAN_INPUTS = flow/top/config.mk flow/top/layout.mk $(TOP_VIEWS) flow/top/geometry.tcl flow/top/outline.tcl \
  flow/top/macros.tcl flow/top/post_floorplan.tcl flow/top/strips.tcl flow/top/fences.tcl flow/top/pins.tcl \
  flow/top/pdn.tcl flow/top/set_rc.tcl flow/top/gate_clocks.tcl flow/top/domains.tcl flow/common/scan.tcl
TOP_GP_INPUTS = flow/top/config.mk flow/top/layout.mk flow/top/set_rc.tcl flow/top/pins.tcl flow/top/post_global_place.tcl flow/top/unfence.tcl flow/top/blockages.tcl \
  flow/top/scan_stitch.tcl flow/top/domains.tcl flow/common/scan.tcl
TOP_PLACE_INPUTS = flow/top/config.mk flow/top/layout.mk flow/top/repeaters.tcl flow/top/repair_timing.tcl \
  flow/top/evict.tcl flow/top/set_rc.tcl
TOP_BACKEND = flow/top/config.mk flow/top/layout.mk flow/top/backend.mk flow/top/set_rc.tcl
TOP_CTS_INPUTS = $(TOP_BACKEND) flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/gate_clocks.tcl \
  flow/common/balance_gates.tcl flow/top/balance_partitions.tcl \
  flow/common/open_gates.tcl flow/top/domains.tcl flow/top/evict.tcl $(TOP_SDC)
TOP_ROUTE_INPUTS = $(TOP_BACKEND) flow/top/route.mk flow/top/pre_global_route.tcl flow/top/post_global_route.tcl \
  flow/top/top.mk
TOP_FINAL_INPUTS = $(TOP_BACKEND) flow/top/route.mk $(PART_ECO_RESULTS)/6_final.gds

# Stages start afresh when their inputs' content changes, as the
# partition's do
# $(1) stamp, $(2) inputs, $(3) clean command, $(4) ORFS target
top_sum = { echo '$(TOP_ORFS_ARGS)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1

define top_stage
	@mkdir -p $(TOP_WORK)/stamps
	@sum=$$($(call top_sum,$(2))); \
	if [ "$$sum" != "$$(cat $(TOP_WORK)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "top: inputs of $(1) changed, starting it afresh"; \
	  rm -f $(TOP_WORK)/stamps/$(1); \
	  $(3) || exit 1; \
	fi; \
	$(TOP_ORFS) $(4) || exit 1; \
	if [ "$$sum" = "$$($(call top_sum,$(2)))" ]; then echo $$sum > $(TOP_WORK)/stamps/$(1); fi
endef

.PHONY: top-synth top-floorplan top-gp top-place top-image
top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_ORFS) clean_synth,synth)

# Set TOP_ABSTRACT_TARGET empty to build against the partition views as they stand,
# while the partition's own sources are in change
TOP_ABSTRACT_TARGET ?= part-abstract
top-floorplan: top-synth $(TOP_ABSTRACT_TARGET)
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS) clean_floorplan,floorplan)

top-gp: top-floorplan
	$(call top_stage,gp,$(TOP_GP_INPUTS),$(TOP_ORFS) clean_place,3_3_place_gp)

# Repair and detailed placement keep a stamp of their own, so that a change
# to them leaves global placement standing
TOP_CLEAN_REPAIR = rm -f $(TOP_RESULTS)/3_4_place_resized.odb $(TOP_RESULTS)/3_5_place_dp.odb \
  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc

top-place: top-gp
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_CLEAN_REPAIR),place)
	@$(call drop_stand_in_clocks,$(TOP_RESULTS)/3_place.sdc)

.PHONY: top-cts top-route top-final
top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_ORFS) clean_cts,cts)

# Routing takes 12 threads, the stages before it 4. The count is given after
# the flow's arguments, so the stamps of the earlier stages stand.
TOP_ROUTE_CORES = 12
top-route: top-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_ORFS) clean_route,route NUM_CORES=$(TOP_ROUTE_CORES))

# Final report, netlist, extracted parasitics and GDS with the partitions merged
top-final: top-route part-final
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_ORFS) clean_finish,finish)

# Setup timing of the placed top by domain, in both modes
.PHONY: top-timing
top-timing:
	@for mode in func shift; do \
	  echo "top: placed timing in $$mode mode"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PART_VIEWS=$(PART_ABSTRACT) TOP_ODB=$(TOP_RESULTS)/3_place.odb \
	    TOP_SDC=$(TOP_SDC) SIGNOFF_MODE=$$mode openroad -no_splash -no_init -threads 4 -exit flow/top/placed_timing.tcl \
	    > $(TOP_WORK)/placed_timing_$$mode.log 2>&1 || { echo "top: $$mode timing failed"; exit 1; }; \
	  sed -n '/^Placed setup timing/,$$p' $(TOP_WORK)/placed_timing_$$mode.log; \
	done

# Picture of the placed top
TOP_IMAGE_STAGE ?= 3_place
top-image:
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb TOP_IMAGE=$(TOP_WORK)/placed.png \
	  openroad -no_splash -no_init -exit flow/top/image.tcl

# Timing of the tree database on a global route of its own, with the
# always-on gates open, to judge a layout before detailed routing
.PHONY: top-grt-timing
top-grt-timing: top-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/grt_timing.tcl RUN_LOG_NAME_STEM=5_0_grt_timing NUM_CORES=8 \
	  > $(TOP_WORK)/grt_timing.log 2>&1 || { echo "top: global-route timing failed, see $(TOP_WORK)/grt_timing.log"; exit 1; }
	@sed -n '/^Global-route timing/,$$p' $(TOP_WORK)/grt_timing.log
