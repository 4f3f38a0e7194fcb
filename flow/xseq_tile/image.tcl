# Picture of the partition for the documents, without the power grid

read_db $::env(RESULTS_DIR)/$::env(TILE_IMAGE_STAGE).odb
save_image -width 240 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TILE_IMAGE)
