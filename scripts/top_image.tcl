# Block top layout picture

read_db $::env(TOP_IMAGE_ODB)

# Draw cells, macros and pins, without the supply straps and physical cells
save_image -width $::env(TOP_IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(TOP_IMAGE_FILE)
puts "Top image: $::env(TOP_IMAGE_FILE)"
exit
