# Top floorplan and placement

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TOP_PART_MASTER = brt_part
export TOP_RAM_MASTER = $(TOP_RAM)

# Outline in um
# The aspect is kept under 7 so that the taller north strip does not widen
# the top region, which is mostly empty (run top-13: 2,850 um2 of cells at
# global placement)
export TOP_ASPECT = 6.7
export CHANNEL_WIDTH = 8.1
# The east strip holds the wdb_out buffers
export EAST_STRIP_WIDTH = 16.2

# Through-bus stage 1, east edge and fenced area at band height. The bus
# crosses the die in three hops. A hop of one cycle reaches about 660 um
# at SS (run top-19), and the input and output hops have about 390 ps
# after their 550 ps budgets. Stage 2 sits in the channel west of the last
# partition, about 200 um from the east edge, so stage 1 ends at 270 um
# and leaves the middle hop about 630 um. Its 512 flops and inverters take
# about 230 um2 of the 600.
export THROUGH_BUS_STAGE1_X = 270
export THROUGH_BUS_STAGE1_AREA = 600
export SOUTH_STRIP_HEIGHT = 10.8
# The north strip carries the west-to-east nets other than the through-bus,
# which runs on the M6 band over the partitions. In 21.6 um the global
# route filled M2 with up to 516 long wires and M4 with 374, and left M6
# nearly empty (run top-13), and detailed routing stalled on M2. At 32.4
# um, with half of M2 held back for pin access, M2, M4 and M6 give about
# 1,300 tracks, and the strip keeps that height now that the bus has left
# it, so that the outline and the bumps stand.
export NORTH_STRIP_HEIGHT = 32.4

# Pins
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan: every flop but the reset synchronisers'
export SCAN_EXCLUDE = *_rst_sync.*

# Placement
export PLACE_DENSITY = 0.55
# No routability inflation. The cells sit in fences at a few percent of
# their area, and the congestion lies on the long nets in the strips, which
# inflation cannot relieve. With the 32.4 um strip, inflation grew the top
# region's cells by 172% and global placement diverged (GPL-0305, run
# top-14).
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
# Weigh nets by timing but keep no repair from global placement, whose
# buffers on the long top nets would land over the partitions
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
# Repeaters on the through-bus ahead of the resizer, setup repair after it
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/repeaters.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_timing.tcl

# Keep the repeaters through every later repair. On placement estimates the
# tree stage's repair removed 86 of the through-bus's third repeaters, 38
# of its first and some of the configuration nets' last, and the routed
# hops then ran 380 to 440 um (run top-15: -445 ps and 1.75 ns of slew on
# the through-bus, a 394 ps wire into the last partition's link pins).
export SKIP_BUFFER_REMOVAL = 1

# Routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
