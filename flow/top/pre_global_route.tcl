# Routing reserve before global routing

# Keep 5% of each layer's tracks in reserve instead of the platform's 25%,
# as in the partition, where the RAMs' fully populated M4 pin edges left
# overflow under any larger reserve
set_global_routing_layer_adjustment M2-M7 0.05


# Hold back 80% of M2 over the north strip for the pins of its repeaters
# and port buffers. With the full M2 offered, the global route ran up to 516
# long wires on M2 there and left M6 nearly empty, and detailed routing
# stalled on M2 shorts and end-of-line keep-outs (run top-13). With half of
# it held back, the link nets still ran on M2, where a 190 um segment takes
# about 195 ps at SS against about 115 ps on M4, and the far links missed
# by about 250 ps (run top-18a, global route).
source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_w die_h
set north_bottom [expr { $die_h - [dict get $geometry north_h] }]
# With the always-on gates open at global route, 80% still let the long
# configuration and link segments run on M2 there; 95% takes them off it.
set_global_routing_region_adjustment [list 0 $north_bottom $die_w $die_h] -layer M2 -adjustment 0.95

# Hold back M2 over the partitions too. Their layout view leaves M2 free
# in the pin margins outside the core, and the global route used the north
# margin as a corridor: the middle hop's last two segments ran about 194 um
# there on M2, at about 155 ps of wire each against about 75 ps on M4.
# The partitions' pins are on M4 and M5. Held back, the middle hop went from
# -35.9 to +24.2 ps and the setup TNS from -785 to -519 ps at global route
# (probe top-25a, on the tree of the same database).
set part_w [dict get $geometry part_w]
set part_h [dict get $geometry part_h]
foreach place [dict get $geometry parts] {
  lassign $place part x y
  set_global_routing_region_adjustment [list $x $y [expr { $x + $part_w }] [expr { $y + $part_h }]] \
    -layer M2 -adjustment 0.95
}

# Hold back 90% of M2 over the input hop's stretch of the top region, from
# the west edge's wdb_in pins to stage 1 at band height. Its 260 um nets ran
# on M2 from the port buffers to stage 1, and the hop missed by 41.2 ps at
# global route; held back, it passed by 61.7 ps, and the setup TNS went from
# -91.3 to -46.5 ps (probe top-25a, with the two adjustments above).
lassign [dict get $geometry band] band_bottom band_top
set stage1_x0 [lindex [dict get $geometry stage1] 0]
set_global_routing_region_adjustment [list 0 [expr { $band_bottom - 4.0 }] $stage1_x0 [expr { $band_top + 1.0 }]] \
  -layer M2 -adjustment 0.9

# Open the always-on gates while the global route runs. With them tied,
# the timer passes no clock to their registers, so the links and the
# configuration copies have no slack, the layer assignment by resistance
# never counts them critical, and their 190 um segments stayed on M2 and M4
# at 200 to 220 ps each (run top-24). Probe top-23d, which opened them, put
# the same segments on M6 and M7.
# A session that opened them already (make top-grt-timing) keeps its own.
source [file join [file dirname [info script]] .. common open_gates.tcl]
set ::route_opened_gates [expr { [llength [tied_clock_gates]] > 0 }]
if { $::route_opened_gates } {
  open_always_on_gates
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set borrowed_pins {}
  foreach inst [always_on_gate_insts] {
    lappend borrowed_pins [string map {\\ ""} "[$inst getName]/ENA"]
  }
  set_false_path -to [get_pins $borrowed_pins]
}
