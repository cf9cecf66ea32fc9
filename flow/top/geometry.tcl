# Top outline from the partition's size

# Return the outline, the partitions' and strips' places and the RAM slots in um
proc top_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the partitions and RAMs by their masters
    set parts {}
    set rams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[string match fakeram* [$master getName]]} {
            lappend rams $inst
        } else {
            lappend parts $inst
        }
    }
    if {[llength $parts] != 4} {
        error "top_geometry: found [llength $parts] partitions, expected 4"
    }
    set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
    set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]

    # Round to the placement grid
    set site_x 0.054
    set row_y 0.270
    set snap_x [list apply {{value step} {expr {round(ceil($value / $step - 1e-6)) * $step}}}]

    set master [[lindex $parts 0] getMaster]
    set part_w [expr {double([$master getWidth]) / $dbu}]
    set part_h [expr {double([$master getHeight]) / $dbu}]
    set margin [{*}$snap_x 1.0 $row_y]
    set top_w [{*}$snap_x $::env(TOP_REGION_WIDTH) $site_x]
    set channel [{*}$snap_x $::env(CHANNEL_WIDTH) $site_x]
    set east_w [{*}$snap_x $::env(EAST_STRIP_WIDTH) $site_x]
    set south_h [{*}$snap_x $::env(SOUTH_STRIP_HEIGHT) $row_y]
    set north_h [{*}$snap_x $::env(NORTH_STRIP_HEIGHT) $row_y]
    set part_pitch [{*}$snap_x [expr {$part_w + $channel}] $site_x]

    set die_w [expr {$top_w + 3 * $part_pitch + $part_w + $east_w}]
    set die_w [{*}$snap_x $die_w $site_x]
    set die_h [{*}$snap_x [expr {$south_h + $part_h + $north_h}] $row_y]

    # Partitions west to east, sitting on the south strip
    set places {}
    for {set i 0} {$i < 4} {incr i} {
        lappend places [list [lindex $parts $i] [expr {$top_w + $i * $part_pitch}] $south_h]
    }
    set east_x [expr {$top_w + 3 * $part_pitch + $part_w}]

    return [dict create dbu $dbu die [list 0 0 $die_w $die_h] \
        core [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
        part_w $part_w part_h $part_h parts $places rams $rams top_w $top_w \
        south_h $south_h north_h $north_h east_x $east_x]
}
