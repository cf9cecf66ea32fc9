# Clock wires and gates before the tree

# Estimate clock wires as M5, where the trunk and the tree are routed
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. common open_gates.tcl]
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
