# Retrainer partition brt_part

PART_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = brt_part
export PLATFORM = asap7

# Sources
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/brt_part.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SIGNOFF_MODE ?= func
export SDC_FILE = flow/constraints/brt_part.sdc
# The SDC sets its period through a variable, which ORFS cannot read for ABC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIBS)

# The RAM has a typical view only, and the clock gate of the RTL is the RVT
# ICGx1, so the RVT sequential library comes along for that one cell.
PART_RAM = fakeram7_64x256
PART_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PART_RAM).lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
PART_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PART_RAM).lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export ADDITIONAL_LIBS = $(PART_SLOW_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(PART_RAM).lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1

# Layout settings by stage
include $(PART_FLOW_DIR)/layout.mk
include $(PART_FLOW_DIR)/backend.mk
