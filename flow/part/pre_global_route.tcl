# Routing reserve before global routing

# Keep 5% of each layer's tracks in reserve instead of the platform's 25%.
# Each RAM has a pin on every M4 track of its pin edge, and their escapes
# need the tracks beside the RAMs.
set_global_routing_layer_adjustment M2-M6 0.05

# Keep the partition's own M4 wires out of its south pin margin, between
# core and die. Its router ran M4 wires across the margin between the M5
# pins, where the top then found no access point to the pins (DRT-0073,
# run top-16) and where the top's vias to the pins met those wires (V4
# spacing markers and shorts, run top-15). Keep-outs on more layers and
# margins left 16 gcells of overflow at the RAMs' pin edges, where none
# is left without them (run part-18). The abstract leaves the keep-out
# out, since the top reaches the pins there.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
  [$die xMin] [$die yMin] [$die xMax] [$core yMin]
puts "Kept the south pin margin free of the partition's own M4 wires"

# With the RAM pin edges on the gcell grid, 15 one-net edges at the four
# pin edges keep their overflow after 30 iterations (run part-25), and the
# route stage passes -allow_congestion (route.mk). The flow routes again
# after its power recovery with -end_incremental, which takes the flag
# only from its own call and so stopped the stage on the same overflow.
# Give that call the flag too; the detailed router routes on tracks, and
# what it leaves is in its report.
if { [info procs ::part_global_route] eq "" } {
  rename ::global_route ::part_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::part_global_route {*}$args]
  }
}
