# Constraints and repair after the clock tree

set top_flow_dir [file dirname [info script]]

# Find the always-on gates that the tree builder cloned. A clone takes the
# borrowed enable with it, and must be tied again with the original.
set borrowed [[lindex $::always_on_gates 0 0] getNet]
set always_on_names [lmap inst [always_on_gate_insts] { $inst getName }]
set cloned_gates {}
foreach iterm [$borrowed getITerms] {
  set inst [$iterm getInst]
  regsub {^clone_[0-9]+_} [$inst getName] {} original
  if { [$inst getName] ne $original && $original in $always_on_names } {
    lappend cloned_gates $inst
  }
}
puts "Found [llength $cloned_gates] clones of always-on clock gates"

# Move the tree's cells out of the south strip under a partition into the
# nearer channel. The tree builder drops buffers on the straight line from
# the north strip to a partition's west clock pin, and legalisation puts
# those over the partition's south half into the south strip. Their nets
# then cross the partition, where the top's global router finds no
# vertical capacity, and it overflowed on two such nets (run top-14). The
# partitions' trunk and the run to through-bus stage 2 stay in the strip.
proc top_clock_cells_to_channels { } {
  source [file join $::top_flow_dir geometry.tcl]
  set geometry [top_geometry]
  set dbu [dict get $geometry dbu]
  set south_top [expr { round([dict get $geometry south_h] * $dbu) }]
  set half_channel [expr { [dict get $geometry channel] / 2.0 }]
  set spans {}
  foreach place [dict get $geometry parts] {
    lassign $place part part_x part_y
    lappend spans [list [expr { round($part_x * $dbu) }] [expr { round(($part_x + [dict get $geometry part_w]) * $dbu) }]]
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock_cell 1
      }
    }
    lassign [$inst getLocation] x y
    if { !$clock_cell || $y >= $south_top || [string match "partition_*" [$inst getName]]
        || [string match "stage2_trunk_*" [$inst getName]] } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set center [expr { $x + $width / 2 }]
    foreach span $spans {
      lassign $span x0 x1
      if { $center < $x0 || $center >= $x1 } {
        continue
      }
      if { $center - $x0 < $x1 - $center } {
        set target [expr { $x0 - round($half_channel * $dbu) }]
      } else {
        set target [expr { $x1 + round($half_channel * $dbu) }]
      }
      $inst setLocation [expr { $target - $width / 2 }] [expr { $south_top + round(1.35 * $dbu) }]
      incr moved
    }
  }
  puts "Moved $moved tree cells from the south strip into the channels"
}
set ::top_flow_dir $top_flow_dir
top_clock_cells_to_channels
detailed_placement

# Drive the partitions' clock pins from a tree of BUFx12 stages along the
# south strip, from the middle of the partition row. It splits into two
# halves and each half into two channels, so that every pin sees the same
# buffers and wire. A chain from the port at x = 526 um reached the pins
# at 130 to 408 ps at SS (run top-16). Stages stand at most 60 um apart,
# and a branch climbs each channel to the partition's west clock pin.
proc top_trunk_buffer { name net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Run the trunk from x0 to x1 in equal steps of at most the pitch, and
# return the net at x1
proc top_trunk_run { net x0 x1 } {
  upvar 1 trunk_y trunk_y pitch pitch count count
  set steps [expr { max(1, int(ceil(abs($x1 - $x0) / double($pitch)))) }]
  for { set step 1 } { $step <= $steps } { incr step } {
    set x [expr { $x0 + round(($x1 - $x0) * double($step) / $steps) }]
    set net [top_trunk_buffer "partition_trunk_[incr count]" $net $x $trunk_y]
  }
  return $net
}

source [file join $top_flow_dir geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set half_channel [expr { [dict get $geometry channel] / 2.0 }]
set south_h [dict get $geometry south_h]
set trunk_y [expr { round(($south_h / 2.0) * $dbu) }]
set branch_y [expr { round(($south_h - 2.0) * $dbu) }]
set pitch [expr { round(60.0 * $dbu) }]
set port_net [lindex $::partition_clock_pins 0 1]
set port_box [[[ord::get_db_block] findBTerm phy_clk] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set leaves {}
foreach entry $::partition_clock_pins {
  set iterm [lindex $entry 0]
  lappend leaves [list [expr { [lindex [$iterm getAvgXY] 1] - round($half_channel * $dbu) }] $iterm]
}
set leaves [lsort -integer -index 0 $leaves]
if { [llength $leaves] != 4 } {
  utl::error FLW 944 "Found [llength $leaves] partition clock pins, expected 4."
}
set count 0
set middle_x [expr { ([lindex $leaves 0 0] + [lindex $leaves 3 0]) / 2 }]
set middle [top_trunk_run $port_net $port_x $middle_x]
foreach half {{0 1} {2 3}} {
  set half_x [expr { ([lindex $leaves [lindex $half 0] 0] + [lindex $leaves [lindex $half 1] 0]) / 2 }]
  set half_net [top_trunk_run $middle $middle_x $half_x]
  foreach index $half {
    lassign [lindex $leaves $index] channel_x iterm
    set leaf [top_trunk_run $half_net $half_x $channel_x]
    if { $index == 3 } {
      set stage2_leaf $leaf
    }
    set branch [top_trunk_buffer "partition_branch_[incr count]" $leaf $channel_x $branch_y]
    $iterm connect $branch
  }
}
puts "Partition clock tree: $count buffers, split at x = [expr { $middle_x / $dbu }] um"
detailed_placement

# Drive through-bus stage 2's gate from the last channel's trunk net by a
# run along the south strip and up the east strip, in the trunk's stages,
# then build the tree below the gate alone. The gate sits beside its flops
# at the east edge, about 190 um east of the last channel and 100 um above
# the trunk.
lassign $::stage2_gate stage2_gate stage2_root
lassign [[$stage2_gate findITerm CLK] getAvgXY] found gate_x gate_y
set stage2_x [lindex $leaves 3 0]
set stage2_net $stage2_leaf
set stage2_count 0
set steps [expr { max(1, int(ceil(abs($gate_x - $stage2_x) / double($pitch)))) }]
for { set step 1 } { $step <= $steps } { incr step } {
  set x [expr { $stage2_x + round(($gate_x - $stage2_x) * double($step) / $steps) }]
  set stage2_net [top_trunk_buffer "stage2_trunk_[incr stage2_count]" $stage2_net $x $trunk_y]
}
set steps [expr { max(1, int(ceil(abs($gate_y - $trunk_y) / double($pitch)))) }]
for { set step 1 } { $step <= $steps } { incr step } {
  set y [expr { $trunk_y + round(($gate_y - $trunk_y) * double($step) / $steps) }]
  set stage2_net [top_trunk_buffer "stage2_trunk_[incr stage2_count]" $stage2_net $gate_x $y]
}
[$stage2_gate findITerm CLK] connect $stage2_net

# The gate's own tree: one buffer beside the gate and 16 leaves, each at
# the middle of 32 flops, 8 rows of the strip's 4 columns. A second call
# of the tree builder in this session stops in its characterisation
# (CTS-0065).
proc top_stage2_tree { gate } {
  set gate_clock [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gate_clock getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups 16
  set size [expr { int(ceil([llength $sinks] / double($groups))) }]
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set root [top_trunk_buffer clkbuf_stage2_root $gate_clock $gate_x $gate_y]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_y [lindex $member 0]
      incr sum_x [lindex $member 1]
    }
    set leaf [top_trunk_buffer clkbuf_stage2_leaf_$group $root \
      [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  return [llength $sinks]
}
set stage2_sinks [top_stage2_tree $stage2_gate]
detailed_placement
puts "Through-bus stage 2: its gate driven by a run of $stage2_count buffers from the last channel's trunk,\
  $stage2_sinks flops on 16 leaves below it"

# Delay the always-on branches to the others, with their gates still open
set_propagated_clock [all_clocks]
source [file join $top_flow_dir .. common balance_gates.tcl]
balance_always_on_gates [concat [always_on_gate_insts] $cloned_gates] BUFx12_ASAP7_75t_L slow
detailed_placement

# Delay the partitions' clock pins to the top's registers
source [file join $top_flow_dir balance_partitions.tcl]
report_clock_groups phy_clk slow
balance_partition_clocks phy_clk slow $::env(TOP_PART_SLOW_LIB) BUFx12_ASAP7_75t_L
detailed_placement

# Buffer scan_en. The functional constraints hold it at 0, so the timer
# gives it no slew and no repair sees its loads. The constraints are read
# again below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Read the constraints again, now against the built tree, so that the port
# budgets count from the registers' mean clock arrival. The always-on gates
# stay open, so that their registers are timed through the ports' clocks
# at every corner.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The borrowed enable is not a path of the design, whose always-on gates
# have ENA tied high. Keep the repair off it.
set borrowed_pins {}
foreach inst [concat [always_on_gate_insts] $cloned_gates] {
  lappend borrowed_pins [string map {\\ ""} "[$inst getName]/ENA"]
}
set_false_path -to [get_pins $borrowed_pins]

# Report how the partitions' clock pins stand against the top's registers
report_clock_skew
report_clock_latency -include_internal_latency
report_clock_groups phy_clk slow

# Repair setup, then hold on the top's own registers, keeping the buffers
# off the partitions. At the fast corner the partitions' clock pins come
# 28 to 60 ps late against the top's mean, because the trunk to them is
# wire-bound, and hold repair at their 4,800 inputs reached the resizer's
# limit at 7,300 buffers (run top-10). Those inputs are left out of this
# session's hold repair, and sign-off reports them.
source [file join $top_flow_dir evict.tcl]
repair_timing_helper -setup
set partition_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "brt_part" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
        lappend partition_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set_false_path -hold -to [get_pins $partition_inputs]
if { [catch { repair_timing_helper -hold -max_buffer_percent 15 } message] } {
  puts "Hold repair stopped: $message"
}
top_evict_from_macros
top_clock_cells_to_channels
detailed_placement
check_placement -verbose

# Tie the always-on gates again. The later stages' repair no longer sees
# their registers, since the timer passes no clock through a tied gate;
# sign-off times them.
# Give each clone a tie cell of its own beside it. With the original's tie
# driving every clone across the die, the enable's slew reached 2.08 ns
# (run top-16).
close_always_on_gates
set tie_net [lindex $::always_on_gates 0 1]
set tie_master ""
foreach iterm [$tie_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set tie_master [[$iterm getInst] getMaster]
  }
}
if { $tie_master eq "" } {
  utl::error FLW 943 "No tie cell drives [$tie_net getName]."
}
set block [ord::get_db_block]
foreach inst $cloned_gates {
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_enable"]
  [$tie findITerm H] connect $net
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set iterm [$inst findITerm ENA]
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
puts "Tied [llength $cloned_gates] cloned always-on clock gates, each to a tie cell of its own"

# Join the new buffers to the supplies
global_connect
