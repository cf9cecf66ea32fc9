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
PART_ORFS_ARGS = DESIGN_CONFIG=flow/part/config.mk WORK_HOME=$(PART_WORK) NUM_CORES=4 \
  DONT_USE_CELLS="$(PART_DONT_USE)"
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(PART_ORFS_ARGS)

PART_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/brt_part.json'))['files']))")
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_SDC) flow/part/config.mk
PART_FLOORPLAN_INPUTS = flow/part/config.mk flow/part/macros.tcl flow/part/pins.tcl \
  flow/part/pdn.tcl flow/part/post_floorplan.tcl flow/common/scan.tcl flow/common/gate_clocks.tcl
PART_PLACE_INPUTS = flow/part/config.mk flow/part/scan_stitch.tcl flow/part/post_detail_place.tcl flow/common/scan.tcl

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

.PHONY: part-synth part-floorplan part-gp part-place
part-synth:
	$(call part_stage,synth,$(PART_SYNTH_INPUTS),clean_synth,synth)

part-floorplan: part-synth
	$(call part_stage,floorplan,$(PART_FLOORPLAN_INPUTS),clean_floorplan,floorplan)

part-gp: part-floorplan
	$(call part_stage,place,$(PART_PLACE_INPUTS),clean_place,3_3_place_gp)

part-place: part-floorplan
	$(call part_stage,place,$(PART_PLACE_INPUTS),clean_place,place)

# Abstract of the partition for the top: a LEF and one timing view a corner,
# each corner in a session of its own so that no view takes another's
# clock-to-output
PART_ABSTRACT = $(PART_WORK)/abstract
PART_ABSTRACT_SOURCE ?= 3_place
PART_ABSTRACT_CORNERS = slow typical fast
PART_ABSTRACT_INPUTS = $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb $(PART_SDC) flow/top/part_abstract.tcl
part_abstract_sum = { echo '$(PART_ABSTRACT_SOURCE) $(PART_ABSTRACT_CORNERS)'; sha256sum $(PART_ABSTRACT_INPUTS); } \
  | sha256sum | cut -d' ' -f1

.PHONY: part-abstract
part-abstract: part-place
	@mkdir -p $(PART_ABSTRACT) $(PART_STAMPS)
	@sum=$$($(part_abstract_sum)); \
	if [ "$$sum" != "$$(cat $(PART_STAMPS)/abstract 2>/dev/null)" ]; then \
	  rm -f $(PART_STAMPS)/abstract; \
	  for corner in $(PART_ABSTRACT_CORNERS); do \
	    echo "part: writing the $$corner view from $(PART_ABSTRACT_SOURCE)"; \
	    ABSTRACT_ODB=$(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb ABSTRACT_SDC=$(PART_SDC) \
	      ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(PART_ABSTRACT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      openroad -no_splash -no_init -threads 4 -exit flow/top/part_abstract.tcl \
	      > $(PART_ABSTRACT)/$$corner.log 2>&1 || { echo "part: $$corner view failed, see $(PART_ABSTRACT)/$$corner.log"; exit 1; }; \
	  done; \
	  if [ "$$sum" = "$$($(part_abstract_sum))" ]; then echo $$sum > $(PART_STAMPS)/abstract; fi; \
	else \
	  echo "part: abstract is up to date"; \
	fi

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

# Lease protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Continuous integration: function at both levels, the partition through
# global placement, early sign-off of both levels and the project's checks
.PHONY: ci
ci:
	bash tests/ci.sh
