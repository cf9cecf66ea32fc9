# Partitions and RAMs

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]

# Place the partitions west to east with channels between them
foreach place [dict get $geometry parts] {
    lassign $place inst x y
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f" [$inst getName] $x $y]
}

# Stack the DQ state RAMs at the east end of the top region, pins facing west
set gap 4.32
set x_east [expr {[dict get $geometry top_w] - $::env(CHANNEL_WIDTH)}]
set y [expr {[dict get $geometry south_h] + 2.16}]
foreach inst [dict get $geometry rams] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {round(($x_east - $width) / 0.054) * 0.054}]
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f" [$inst getName] $x $y]
    set y [expr {round(($y + $height + $gap) / 0.27) * 0.27}]
}
