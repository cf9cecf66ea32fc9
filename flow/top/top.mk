# Top flow

TOP_WORK = build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/brt_top/base
TOP_SDC = flow/constraints/brt_top.sdc

# The platform sets SET_RC_TCL and DONT_USE_CELLS after the design's
# settings, so both go on make's command line. The cells kept out are the
# partition's.
TOP_ORFS_ARGS = DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
  SET_RC_TCL=$(CURDIR)/flow/top/set_rc.tcl DONT_USE_CELLS="$(PART_DONT_USE)"
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(TOP_ORFS_ARGS)

TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/brt_top.json'))['files']))")
TOP_VIEWS = $(PART_ABSTRACT)/brt_part.lef $(foreach corner,$(PART_ABSTRACT_CORNERS),$(PART_ABSTRACT)/brt_part_$(corner).lib)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) flow/top/config.mk
TOP_FLOORPLAN_INPUTS = flow/top/config.mk $(TOP_VIEWS) flow/top/geometry.tcl flow/top/outline.tcl \
  flow/top/macros.tcl flow/top/strips.tcl flow/top/fences.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/set_rc.tcl
TOP_PLACE_INPUTS = flow/top/config.mk flow/top/pins.tcl flow/top/unfence.tcl

# Stages start afresh when their inputs' content changes, as the
# partition's do
top_sum = { echo '$(TOP_ORFS_ARGS)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1

define top_stage
	@mkdir -p $(TOP_WORK)/stamps
	@sum=$$($(call top_sum,$(2))); \
	if [ "$$sum" != "$$(cat $(TOP_WORK)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "top: inputs of $(1) changed, starting it afresh"; \
	  rm -f $(TOP_WORK)/stamps/$(1); \
	  $(TOP_ORFS) $(3) || exit 1; \
	fi; \
	$(TOP_ORFS) $(4) || exit 1; \
	if [ "$$sum" = "$$($(call top_sum,$(2)))" ]; then echo $$sum > $(TOP_WORK)/stamps/$(1); fi
endef

.PHONY: top-synth top-floorplan top-gp top-place top-image
top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),clean_synth,synth)

top-floorplan: top-synth part-abstract
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),clean_floorplan,floorplan)

top-gp: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),clean_place,3_3_place_gp)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),clean_place,place)

# Picture of the placed top
TOP_IMAGE_STAGE ?= 3_place
top-image:
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb TOP_IMAGE=$(TOP_WORK)/placed.png \
	  openroad -no_splash -no_init -exit flow/top/image.tcl
