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

# Keep the partition's own M5 wires in the south pin margin on the pins'
# tracks. With the idle clock gates its router left 480 M5 jogs there off
# the pins' tracks (135 in run part-23), 187 of them beside a pin and
# reaching the die edge, and the top's pin access found no access point
# for mon_data[1016] (DRT-0073, at the top's global route in the make signoff of run part-25).
# Every other M5 track is kept out between die and core, so each pin's
# wire runs straight into the core. The abstract drops the keep-outs.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_tracks [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $m5 && [$box yMax] <= [$core yMin] } {
        dict set pin_tracks [expr { ([$box xMin] + [$box xMax]) / 2 }] 1
      }
    }
  }
}
set half_width [expr { [$m5 getWidth] / 2 }]
set run_start ""
set combs 0
foreach x [concat [[$block findTrackGrid $m5] getGridX] end] {
  set free [expr { $x ne "end" && ![dict exists $pin_tracks $x] && $x - $half_width >= [$die xMin]
    && $x + $half_width <= [$die xMax] }]
  if { $free } {
    if { $run_start eq "" } {
      set run_start $x
    }
    set run_end $x
  } elseif { $run_start ne "" } {
    odb::dbObstruction_create $block $m5 [expr { $run_start - $half_width }] [$die yMin] \
      [expr { $run_end + $half_width }] [$core yMin]
    set run_start ""
    incr combs
  }
}
if { [dict size $pin_tracks] == 0 || $combs == 0 } {
  utl::error FLW 912 "Found [dict size $pin_tracks] M5 pins in the south margin and kept out $combs runs of tracks."
}
puts "Kept the partition's own wires off $combs runs of M5 tracks in the south pin margin, beside [dict size $pin_tracks] pins"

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
