# Retrainer partition brt_part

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

# Floorplan
# The die is 3:2 with a 1.08 um margin. The core height is a multiple of
# 8 rows plus 4, so that its north edge, and with it the RAM pins, lie on
# the M4 track grid, and the width follows from the aspect ratio. The first
# placement on 187.38 x 124.20 um had 4,717 um2 of cells; with 15% growth
# to routing and the RAMs' 6,224 um2, this core of 180.90 x 119.88 um
# comes to 54% after routing.
export DIE_AREA = 0 0 183.06 122.04
export CORE_AREA = 1.08 1.08 181.98 120.96
export PART_MACRO_MASTER = $(PART_RAM)
export PART_MACRO_ORIENTS = MY R0 MY R0
export MACRO_PLACEMENT_TCL = flow/part/macros.tcl
export FOOTPRINT_TCL = flow/part/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PART_NORTH_STRAP_BAND = 0.96
export PDN_TCL = flow/part/pdn.tcl
export POST_FLOORPLAN_TCL = flow/part/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Utilisation bounds after placement (cells, taps and RAMs over the core)
export PART_PLACED_UTIL_MIN = 46
export PART_PLACED_UTIL_MAX = 52

# Scan
export SCAN_CHAINS = 4
export SCAN_EXCLUDE =

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/part/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/part/post_detail_place.tcl
