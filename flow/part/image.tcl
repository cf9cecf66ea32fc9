# Picture of the placed partition

read_db $::env(PART_ODB)

# Hide the supply nets, which cover the rows
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PART_IMAGE)
