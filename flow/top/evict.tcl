# Cells off the macros

# Move every standard cell whose centre lies on a partition or RAM to just
# beyond the macro's nearest side, keeping the other coordinate. The
# resizer drops its buffers on the estimated route, which runs over the
# macros, and legalisation would otherwise move them after timing repair.
proc top_evict_from_macros { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Keep the rows' 1 um halo, whose setting the placement stages do not see
  set halo [expr { round(1.0 * $dbu) }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set center_x [expr { $x + $width / 2 }]
    set center_y [expr { $y + $height / 2 }]
    foreach box $boxes {
      if { $center_x <= [$box xMin] || $center_x >= [$box xMax] || $center_y <= [$box yMin] || $center_y >= [$box yMax] } {
        continue
      }
      set moves [list \
        [list [expr { $center_x - [$box xMin] }] [expr { [$box xMin] - $halo - $width }] $y] \
        [list [expr { [$box xMax] - $center_x }] [expr { [$box xMax] + $halo }] $y] \
        [list [expr { $center_y - [$box yMin] }] $x [expr { [$box yMin] - $halo - $height }]] \
        [list [expr { [$box yMax] - $center_y }] $x [expr { [$box yMax] + $halo }]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      set farthest [expr { max($farthest, $distance) }]
      break
    }
  }
  puts [format "Moved %d cells off the macros, the farthest by %.1f um" $moved [expr { double($farthest) / $dbu }]]
}
