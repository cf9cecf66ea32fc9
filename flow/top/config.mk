# Retrainer top brt_top

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = brt_top
export DESIGN_NICKNAME = brt_top
export PLATFORM = asap7

# Sources: the top's own files and the two it shares with the partition,
# which is known by its timing view alone. Its RAM has no view here.
TOP_FILES_SCRIPT = import json; \
  top = json.load(open('$(TOP_ROOT)/designs/brt_top.json'))['files']; \
  part = json.load(open('$(TOP_ROOT)/designs/brt_part.json'))['files']; \
  shared = ['rtl/brt_pkg.sv', 'rtl/brt_clkgate.sv']; \
  print(' '.join(f for f in top if f not in part or f in shared))
export VERILOG_FILES := $(addprefix $(TOP_ROOT)/,$(shell python3 -c "$(TOP_FILES_SCRIPT)"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = brt_part
export SIGNOFF_MODE ?= func
export SDC_FILE = $(TOP_ROOT)/flow/constraints/brt_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Partition views as handed off
export PART_VIEWS ?= $(TOP_ROOT)/build/handoff/brt_part
export PART_LEF ?= $(PART_VIEWS)/brt_part.lef

# Cells and corners
# The DQ state RAM has a typical view only, and the clock gate of the RTL is
# the RVT ICGx1, so the RVT sequential library comes along for that cell.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
TOP_RAM = fakeram_256x64
TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TOP_RAM).lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PART_VIEWS)/brt_part_slow.lib
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TOP_RAM).lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $(PART_VIEWS)/brt_part_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FAST_LIBS)
export ADDITIONAL_LIBS = $(TOP_SLOW_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TOP_RAM).lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PART_LEF)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1

# Layout settings by stage
include $(TOP_FLOW_DIR)/layout.mk
include $(TOP_FLOW_DIR)/backend.mk
