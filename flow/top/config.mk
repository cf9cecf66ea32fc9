# Retrainer top flow settings

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = brt_top
export DESIGN_NICKNAME = brt_top
export PLATFORM = asap7

# Sources: the whole RTL, the partition read as a black box
export VERILOG_FILES = $(TOP_ROOT)/rtl/brt_pkg.sv $(filter-out %/brt_pkg.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/flow/constraints/brt_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Partition views from its own flow
export PART_VIEWS ?= $(TOP_ROOT)/build/part/results/asap7/brt_part/base
export SYNTH_BLACKBOXES = brt_part
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PART_VIEWS)/brt_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/brt_part_slow.lib

# Library
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HIERARCHICAL = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/strips.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Outline in um
export TOP_REGION_WIDTH ?= 90
export CHANNEL_WIDTH ?= 8
export EAST_STRIP_WIDTH ?= 6
export SOUTH_STRIP_HEIGHT ?= 8
export NORTH_STRIP_HEIGHT ?= 12

# Placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
# Timing-driven global placement starts with remove_buffers, which would take out the port buffers again.
export GPL_TIMING_DRIVEN = 0
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
