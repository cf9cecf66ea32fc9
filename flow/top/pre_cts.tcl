# Clock wires and gates before the tree

# Estimate clock wires as M5, where the trunk and the tree are routed
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. common open_gates.tcl]

# Give through-bus stage 2 a clock gate of its own beside its flops in the
# east strip, with a tie cell of its own, and take the gate's clock pin off
# the tree builder's net. Left to the tree builder, the gate was cloned to
# the flops' middle and reached by about 290 um of unbuffered wire from the
# tree's branch at x = 903 um, and every other branch was delayed to that
# one: the top registers' mean rose from 608.8 to 891.9 ps at the tree stage
# (run top-24). After the tree, a buffered run from the partitions' trunk
# drives the gate, and the tree builder builds the gate's own tree alone.
proc top_split_stage2_gate { } {
  set block [ord::get_db_block]
  set gate [$block findInst u_wdb.u_gate.u_icg]
  if { $gate eq "NULL" } {
    utl::error FLW 960 "Found no clock gate u_wdb.u_gate.u_icg for the through-bus."
  }
  set bus_clock [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$bus_clock getITerms] {
    if { [$iterm isInputSignal] && [string match "u_wdb.wdb_out*" [[$iterm getInst] getName]] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] != 512 } {
    utl::error FLW 961 "Found [llength $sinks] second-stage flops below u_wdb.u_gate.u_icg, expected 512."
  }
  set split [odb::dbInst_create $block [$gate getMaster] stage2_u_wdb.u_gate.u_icg]
  set net [odb::dbNet_create $block stage2_u_wdb.bus_clock]
  $net setSigType CLOCK
  [$split findITerm GCLK] connect $net
  [$split findITerm SE] connect [[$gate findITerm SE] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr { $sum_x / [llength $sinks] }]
  set y [expr { $sum_y / [llength $sinks] }]
  $split setLocation $x $y
  $split setPlacementStatus PLACED

  # Its own tie, beside it, as the original's enable is tied
  set tie_net [[$gate findITerm ENA] getNet]
  set tie_master ""
  foreach iterm [$tie_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie_master [[$iterm getInst] getMaster]
    }
  }
  if { $tie_master eq "" || ![string match "TIEHI*" [$tie_master getName]] } {
    utl::error FLW 962 "u_wdb.u_gate.u_icg's enable is not tied high."
  }
  set tie [odb::dbInst_create $block $tie_master stage2_u_wdb.u_gate.u_icg_tie]
  set enable [odb::dbNet_create $block stage2_u_wdb.u_gate.enable]
  [$tie findITerm H] connect $enable
  [$split findITerm ENA] connect $enable
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  detailed_placement
  set ::stage2_gate [list $split [[$gate findITerm CLK] getNet]]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Gave through-bus stage 2 a clock gate of its own at %.1f %.1f um, off the tree" \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
top_split_stage2_gate
open_always_on_gates

# Take the partitions' clock pins off the tree builder's net. It balanced
# them against the top's registers by their views' insertion delay, and
# left them between 512 and 796 ps at the slow corner, where each needed
# 692 ps (run top-14). They get a trunk of their own after the tree.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TOP_PART_MASTER) } {
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Took [llength $::partition_clock_pins] partition clock pins off the tree"
