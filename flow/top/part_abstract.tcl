# Partition abstract for the top

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set corner $::env(ABSTRACT_CORNER)

# Read the cell, clock gate and RAM views of one corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]
read_liberty $lib_dir/fakeram7_64x256.lib

# Open the always-on gates, through which OpenSTA passes no clock while
# their enables are tied, so that the view has arcs for their registers.
# The session is not saved.
source [file join [file dirname [info script]] .. common open_gates.tcl]
open_always_on_gates

# Constrain without drivers, against the built tree where there is one
set spef $::env(ABSTRACT_SPEF)
set routed [expr { $spef ne "" && [file exists $spef] }]
set tree [expr { $::env(ABSTRACT_TREE) || $routed }]
set ::env(TIMING_VIEWS) 1
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# Read the extracted wires, or estimate them from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $tree } {
  set_propagated_clock [all_clocks]
}

# Write the timing view without the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name brt_part_$corner -cell_name brt_part \
  $::env(ABSTRACT_DIR)/brt_part_$corner.lib
puts "Wrote the $corner timing view"

# Write the layout view once, from the first corner's session
if { $corner ne "slow" } {
  exit
}

# Drop the keep-outs in the pin margins, which steer the partition's own
# router only, so that the top may reach the pins there
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]
    || [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] } {
    odb::dbObstruction_destroy $obstruction
  }
}

# Replace the partition's own M6 keep-outs by what it will occupy. The
# keep-outs steer the partition's router; in the abstract they would close
# the band over the RAM row that the top routes its through-bus in.
set m6 [$tech findLayer M6]
set band_bottom [$block getDieArea]
set band_bottom [$band_bottom yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m6 } {
    set band_bottom [expr { min($band_bottom, [$box yMin]) }]
    odb::dbObstruction_destroy $obstruction
  }
}

# Reserve M1 to M4 over the core, and M5 below the band. Pins lie on M4
# and M5 in the margin between core and die, so they stay open to the top.
# The top blocks M5 over the band itself, where the partition's straps and
# command wires run. The global router keeps only half of the tracks of
# the layer above a block's obstruction, so an M5 obstruction over the band
# would leave the through-bus 3 of the band's 8 M6 tracks a gcell.
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Reserve M6 below the band out to the die's edges, and M5 below the band
# over the core. In the 1.08 um margin along the south edge the top's
# router bent M6 wires between the pins' vias, which the deck forbids (run
# top-15: 9 bends, 12 spacing markers).
set die [$block getDieArea]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $band_bottom
odb::dbObstruction_create $block [$tech findLayer M5] [$core xMin] [$core yMin] [$core xMax] $band_bottom
set dbu [$block getDbUnitsPerMicron]
puts [format "M6 open to the top above y %.3f um" [expr { double($band_bottom) / $dbu }]]

set lef $::env(ABSTRACT_DIR)/brt_part.lef
write_abstract_lef -bloat_factor 0 $lef

# Clip the partition's own M5 wires out of the band. The top blocks M5
# there itself, and every M5 obstruction of the block would cost the band
# half of its M6 tracks in the global router's view.
set band_x0 [expr { double([$core xMin]) / $dbu }]
set band_x1 [expr { double([$core xMax]) / $dbu }]
set band_y0 [expr { double($band_bottom) / $dbu }]
set band_y1 [expr { double([$core yMax]) / $dbu }]
set input [open $lef]
set lines [split [read $input] "\n"]
close $input
set kept {}
set in_obs 0
set layer ""
set clipped 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $in_obs && $layer eq "M5" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    if { $x0 >= $band_x0 && $x1 <= $band_x1 && $y1 > $band_y0 && $y0 < $band_y1 } {
      incr clipped
      if { $y0 < $band_y0 } {
        lappend kept "${indent}RECT  $x0 $y0 $x1 $band_y0 ;"
      }
      if { $y1 > $band_y1 } {
        lappend kept "${indent}RECT  $x0 $band_y1 $x1 $y1 ;"
      }
      continue
    }
  }
  lappend kept $line
}
set output [open $lef w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "Clipped $clipped M5 shapes out of the band"
puts "Wrote the layout view"
