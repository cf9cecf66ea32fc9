# Top outline from the partition's size

# Round up to a grid in um
proc top_snap { value step } {
  return [expr { round(ceil($value / $step - 1e-6)) * $step }]
}

# Round down to a grid in um
proc top_snap_down { value step } {
  return [expr { round(floor($value / $step + 1e-6)) * $step }]
}

# Return the outline, the places of partitions and strips, and the RAMs, in um
proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the partitions and RAMs by their masters
  set parts {}
  set rams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { $name eq $::env(TOP_PART_MASTER) } {
      lappend parts [list [$inst getName] $inst]
    } elseif { $name eq $::env(TOP_RAM_MASTER) } {
      lappend rams [list [$inst getName] $inst]
    }
  }
  if { [llength $parts] != 4 } {
    utl::error FLW 920 "Found [llength $parts] $::env(TOP_PART_MASTER) instances, expected 4."
  }
  set parts [lmap entry [lsort -dictionary -index 0 $parts] { lindex $entry 1 }]
  set rams [lmap entry [lsort -dictionary -index 0 $rams] { lindex $entry 1 }]

  # Partition pins sit on the M4 and M5 tracks (pitch 0.048 um), so every
  # partition corner lies on a grid common to tracks, sites and rows.
  set grid_x 0.432
  set grid_y 2.16
  set site_x 0.054
  set margin 1.08

  set master [[lindex $parts 0] getMaster]
  set part_w [expr { double([$master getWidth]) / $dbu }]
  set part_h [expr { double([$master getHeight]) / $dbu }]
  set south_h [top_snap $::env(SOUTH_STRIP_HEIGHT) $grid_y]
  set north_h [top_snap $::env(NORTH_STRIP_HEIGHT) $grid_y]
  set part_pitch [top_snap [expr { $part_w + $::env(CHANNEL_WIDTH) }] $grid_x]
  set channel [expr { $part_pitch - $part_w }]

  # The die's aspect ratio sets its width, and the top region takes what the
  # partitions, channels and east strip leave
  set die_h [expr { $south_h + $part_h + $north_h }]
  set die_w [top_snap [expr { $::env(TOP_ASPECT) * $die_h }] $site_x]
  set top_w [top_snap_down [expr { $die_w - 3 * $part_pitch - $part_w - $::env(EAST_STRIP_WIDTH) }] $grid_x]
  set east_x [expr { $top_w + 3 * $part_pitch + $part_w }]

  # Partitions west to east on the south strip
  set places {}
  for { set index 0 } { $index < 4 } { incr index } {
    lappend places [list [lindex $parts $index] [expr { $top_w + $index * $part_pitch }] $south_h]
  }

  # The band over the RAM row, where the partition leaves M6 to the top:
  # from the top of its widest M5 obstruction, which covers the core below
  # the band, to the top of its widest M1 obstruction, the core's
  set band_bottom 0
  set band_top 0
  set widest [dict create M1 0 M5 0]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { $layer ni {M1 M5} || [$box getDX] <= [dict get $widest $layer] } {
      continue
    }
    dict set widest $layer [$box getDX]
    if { $layer eq "M5" } {
      set band_bottom [$box yMax]
    } else {
      set band_top [$box yMax]
    }
  }
  if { $band_bottom >= $band_top } {
    utl::error FLW 921 "The partition's layout view leaves no band over its RAM row."
  }
  set band [list [expr { $south_h + double($band_bottom) / $dbu }] [expr { $south_h + double($band_top) / $dbu }]]

  # Through-bus stage 1 in the top region east of the DQ state RAMs, and
  # stage 2 in the east strip, both at band height and clear of the band's
  # top 4 um, as the repeaters are. Stage 2 takes the strip's west part,
  # and the wdb_out buffers a column of 4.32 um along the east edge.
  set stage1_y1 [top_snap_down [expr { [lindex $band 1] - 4.0 }] 0.27]
  set stage1_x1 [top_snap_down $::env(THROUGH_BUS_STAGE1_X) $grid_x]
  set stage1_x0 [top_snap_down [expr { $stage1_x1 - $::env(THROUGH_BUS_STAGE1_AREA) / ($stage1_y1 - [lindex $band 0]) }] $grid_x]
  set stage1 [list $stage1_x0 [lindex $band 0] $stage1_x1 $stage1_y1]
  set port_column 4.32
  set stage2 [list [top_snap [expr { $east_x + $margin }] $site_x] [top_snap [lindex $band 0] 0.27] \
    [top_snap_down [expr { $die_w - 2 * $margin - $port_column }] $site_x] $stage1_y1]

  # DQ state RAMs stacked in the middle of the top region, pins west
  set ram_gap 4.32
  set stack [expr { $ram_gap * ([llength $rams] - 1) }]
  foreach inst $rams {
    set stack [expr { $stack + double([[$inst getMaster] getHeight]) / $dbu }]
  }
  set ram_x [top_snap [expr { $top_w / 2.0 }] 0.432]
  set ram_y [top_snap [expr { $south_h + ($part_h - $stack) / 2.0 }] 2.16]
  set ram_top [expr { $ram_y + $stack }]

  return [dict create dbu $dbu die [list 0 0 $die_w $die_h] stage1 $stage1 stage2 $stage2 band $band \
    ram_x $ram_x ram_y $ram_y ram_gap $ram_gap ram_top $ram_top \
    core [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]] \
    part_w $part_w part_h $part_h channel $channel parts $places rams $rams top_w $top_w \
    south_h $south_h north_h $north_h east_x $east_x port_column $port_column]
}
