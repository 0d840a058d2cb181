# ============================================================================
# final_image.tcl   Picture of the routed layout
# ============================================================================

source flow/scripts/load.tcl
read_db $out/final.odb

# Supply straps hidden, so that the cells and the signal wires show
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/final_image.partial.png
file rename -force $out/final_image.partial.png $out/final_image.png
