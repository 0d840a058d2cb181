# ============================================================================
# 013_route_pass0.tcl   The top's first pass of detailed routing, with its report
# ============================================================================
#
# Run 013. Opens 9_groute from FLOW_OUT, fills the rows as the routing stage
# does, runs the detailed router's first pass only and writes its violation
# report and the database.
#   DESIGN=qinling_sxr FLOW_OUT=<dir with 9_groute.odb> FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=6 openroad -no_init -no_splash -exit runs/013_route_pass0.tcl

set session_corners {slow}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint 9_groute global_routing
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix FILL_ $fill_cells
detailed_route -output_drc $out/reports/route_drc_pass0.rpt -droute_end_iter 0 -verbose 1
write_db $out/pass0.odb
