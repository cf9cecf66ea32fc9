# Top outline

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]

# Size the die around the partitions and strips
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
lassign [dict get $geometry die] x0 y0 die_w die_h
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
puts [format "Top die %.3f x %.3f um, aspect %.2f:1" $die_w $die_h [expr { $die_w / $die_h }]]
puts [format "Top core %.3f x %.3f um, aspect %.2f:1" [expr { $core_x1 - $core_x0 }] \
  [expr { $core_y1 - $core_y0 }] [expr { ($core_x1 - $core_x0) / ($core_y1 - $core_y0) }]]
puts [format "Top region %.3f um wide, channels %.3f um, east strip %.3f um, strips %.3f um south and %.3f um north" \
  [dict get $geometry top_w] [dict get $geometry channel] \
  [expr { $die_w - [dict get $geometry east_x] }] [dict get $geometry south_h] [dict get $geometry north_h]]
