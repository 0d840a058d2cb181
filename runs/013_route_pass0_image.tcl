# ============================================================================
# 013_route_pass0_image.tcl   Picture of the top after the router's first pass
# ============================================================================
#
# Run 013. Generates doc/images/qinling_sxr_route_pass0.png from the database
# that runs/013_route_pass0.tcl writes (pass0.odb, linked as final.odb in
# FLOW_OUT), supply straps hidden.
#   DESIGN=qinling_sxr FLOW_OUT=<dir> FLOW_SETTINGS=flow/qinling_sxr.tcl THREADS=2 \
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit runs/013_route_pass0_image.tcl

source flow/scripts/load.tcl
read_db $out/final.odb
save_image -resolution 0.14 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/pass0.png
