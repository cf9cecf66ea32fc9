# Buffers of the ctl_cmd pins

# The ctl_cmd pins sit on the north edge above the RAMs, whose M1 to M4 are
# blocked, and M6 is kept out over the band. A pin net over a RAM can only
# run down the RAM on M5, so a buffer in the gap beside the RAM makes it
# come back up. Placement put the input buffers there, and the tree
# stage's hold repair put a hold buffer there ahead of most of them: 21 pin
# nets read 10 to 23 fF after routing in run part-27, and 41 read 10 to
# 27 fF at global route in probe part-28a, against at most 13 fF with both
# buffers under the pin (probe part-28b). Move the first `depth` buffers of
# each pin, or of each pin over a RAM, below the RAM row under the pin.
proc move_command_buffers { over_rams_only depth } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_bottom [[$block getDieArea] yMax]
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PART_MACRO_MASTER) } {
      set box [$inst getBBox]
      set row_bottom [expr { min($row_bottom, [$box yMin]) }]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }

  # Two rows below the RAMs' 2 um halo (MACRO_ROWS_HALO_Y, which the flow
  # clears after the floorplan)
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set target_y [expr { $row_bottom - 2 * $dbu - 2 * $site_height }]
  set moved 0
  set pins 0
  set kept {}
  foreach bterm [$block getBTerms] {
    if { ![string match ctl_cmd* [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set over 0
    foreach span $spans {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set over 1
      }
    }
    if { $over_rams_only && !$over } {
      continue
    }

    # Follow the pin through its chain of single buffers
    set net [$bterm getNet]
    set y $target_y
    for { set level 0 } { $level < $depth } { incr level } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      set buffer [[lindex $loads 0] getInst]
      if { [llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]] } {
        if { $level == 0 } {
          lappend kept [$bterm getName]
        }
        break
      }
      $buffer setLocation $x $y
      incr moved
      set y [expr { $y - $site_height }]
      set net [[$buffer findITerm Y] getNet]
    }
    incr pins
  }
  if { [llength $kept] > 0 } {
    utl::error FLW 946 "No single buffer on [llength $kept] ctl_cmd pins, first [lindex $kept 0]."
  }
  puts [format "Moved %d buffers of %d ctl_cmd pins to y %.3f um, below the RAM row" \
    $moved $pins [expr { double($target_y) / $dbu }]]
}
