# Partition floorplan and placement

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
# The global router's gcell on this platform (GCELLGRID step 570 from the
# die origin in the routed DEF), and how far inside each RAM's pin edge a
# gcell line must lie
export PART_GCELL = 0.57
export PART_PIN_EDGE_INSET = 0.04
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
export POST_GLOBAL_PLACE_TCL = flow/part/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/part/post_detail_place.tcl
