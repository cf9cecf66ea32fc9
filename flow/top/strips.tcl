# Port buffers in the edge strips

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Buffer the scan controls too, which buffer_ports skips under case analysis
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${name}_port_buffer
}

# Return the buffer on a port's net
proc port_buffer { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  return ""
}

# Make a strip region from boxes in um that holds its buffers and still
# admits other cells
proc strip_region { block name dbu boxes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  }
  return $region
}

# Mark out the strips
set south_top [dict get $geometry south_h]
set north_bottom [expr { [lindex [dict get $geometry die] 3] - [dict get $geometry north_h] }]
set east_x [dict get $geometry east_x]
set regions [dict create \
  north [strip_region $block north_strip $dbu [list [list $core_x0 $north_bottom $core_x1 $core_y1]]] \
  south [strip_region $block south_strip $dbu [list [list $core_x0 $core_y0 $core_x1 $south_top]]] \
  east [strip_region $block east_strip $dbu [list [list $east_x $south_top $core_x1 $north_bottom]]]]

# Put each port's buffer into the strip of its edge. Timing-driven global
# placement starts with remove_buffers, and later repair may unbuffer too.
# A dont_touch on the port's own net keeps the buffer. On the buffer itself
# it would stop the placer's repair, which cannot buffer ahead of such a
# cell (RSZ-3006).
set counts [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    phy_cmd* - mon_data* - dcb_* { set edge south }
    wdb_out* { set edge east }
    wdb_in* { set edge west }
    default { set edge north }
  }
  set inst [port_buffer $bterm]
  if { $inst eq "" } {
    continue
  }
  [$bterm getNet] setDoNotTouch 1
  if { $edge ne "west" } {
    [dict get $regions $edge] addInst $inst
  }
  dict incr counts $edge
}
puts "Port buffers by edge: $counts"

# Fence the cells that span the partitions
source [file join [file dirname [info script]] fences.tcl]
