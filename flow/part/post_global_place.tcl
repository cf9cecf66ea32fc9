# Placement after global placement

# Move the ctl_cmd input buffers below the RAM row
# The ctl_cmd pins sit on the north edge above the RAMs, whose M1 to M4 are
# blocked, and M6 is kept out over the band. Global placement put their
# input buffers beside the pins in the gaps between the RAMs, so a pin net
# had to run across the north margin or down the RAM on M5 and back up:
# 21 of the 192 pin nets read 10 to 23 fF after routing, against about
# 3 fF for the rest (run part-27, worst ctl_cmd[180] at 19.8 fF into the
# injector's setup miss). Below the RAM row each pin net runs straight
# down on M5, and the buffer sits next to its loads.
set block [ord::get_db_block]
set row_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PART_MACRO_MASTER) } {
    set row_bottom [expr { min($row_bottom, [[$inst getBBox] yMin]) }]
  }
}
# Two rows below the RAMs' 2 um halo (MACRO_ROWS_HALO_Y, which the flow
# clears after the floorplan)
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set target_y [expr { $row_bottom - 2 * [$block getDbUnitsPerMicron] - 2 * $site_height }]
set moved 0
set kept {}
foreach bterm [$block getBTerms] {
  if { ![string match ctl_cmd* [$bterm getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  set buffer [lindex $loads 0]
  if { [llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]] } {
    lappend kept [$bterm getName]
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] $target_y
  incr moved
}
if { [llength $kept] > 0 } {
  utl::error FLW 946 "No single input buffer on [llength $kept] ctl_cmd pins, first [lindex $kept 0]."
}
puts [format "Moved %d ctl_cmd input buffers to y %.3f um, below the RAM row" $moved \
  [expr { double($target_y) / [$block getDbUnitsPerMicron] }]]

source flow/part/scan_stitch.tcl
