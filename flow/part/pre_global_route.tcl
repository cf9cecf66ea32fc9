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

# Keep the partition's own M6 wires off the south pins' height, so that no
# pin's wire leaves M5 for M6 on the first M6 track above the pin. Run
# part-25 did that at 12 pins (the pin's own M5 wire ends at y = 0.171 um,
# on the via at the track at 0.159 um, just above the pin's 0.132 um). The
# top's pin access found no access point at those pins (DRT-0073 at
# u_part0/mon_data[1016]), and it found one at every pin once those 12
# wires were drawn up to the core in the top's copy of the view; the pins
# whose wires leave on the next track (0.223 um and up) were reached. The
# keep-out's top edge lies on the pins' top. It is taller than M6's width
# bar, so the wide-shape spacing of 72 nm closes the track at 0.159 um
# (its wire starts 8 nm above it) and leaves the one at 0.223 um (72 nm)
# open. The abstract leaves it out with the other margin keep-outs.
set pin_top [$die yMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == [$die yMin] && [[$box getTechLayer] getName] eq "M5" } {
        set pin_top [expr { max($pin_top, [$box yMax]) }]
      }
    }
  }
}
if { $pin_top == [$die yMin] } {
  utl::error FLW 945 "No M5 pin on the partition's south edge."
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [$die xMax] $pin_top
puts [format "Kept the partition's own M6 wires below y %.3f um out of the south pin margin" \
  [expr { double($pin_top) / [$block getDbUnitsPerMicron] }]]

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
