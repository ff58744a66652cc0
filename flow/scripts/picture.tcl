source flow/scripts/load.tcl
read_db $::env(PICTURE_ODB)

# supply nets hidden, so the macros and the placement show
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file rootname $::env(PICTURE_ODB)].png
