# Top outline

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]

# Size the die around the partitions and strips
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
lassign [dict get $geometry die] x0 y0 die_w die_h
puts [format "Top outline %.3f x %.3f um, aspect %.1f:1" $die_w $die_h [expr {$die_w / $die_h}]]
