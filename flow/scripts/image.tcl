# ============================================================================
# image.tcl   Picture of the placed layout
# ============================================================================

source flow/scripts/load.tcl
read_db $out/6_place.odb

# Supply straps hidden, so that the cells and macros show
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/6_place_image.partial.png
file rename -force $out/6_place_image.partial.png $out/6_place_image.png
