# Picture of the placed top

read_db $::env(TOP_ODB)

# Hide the supply nets, which cover the rows, and widen for the 7:1 die
save_image -width 4200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE)
