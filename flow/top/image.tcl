# Picture of the top

read_db $::env(TOP_ODB)

# Hide the supply nets, which cover the rows, and widen for the 7:1 die
set width [expr { [info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 4200 }]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE)
