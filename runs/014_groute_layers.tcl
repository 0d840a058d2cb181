# ============================================================================
# 014_groute_layers.tcl   Global route of the repaired top with other layer adjustments
# ============================================================================
#
# Run 014. Opens 8_repair from FLOW_OUT at the slow corner and routes it
# globally with the layer adjustments in ADJ (pairs of layer and share, in
# place of the level's groute_adjustments), allowing overflow so that its
# figure is reported. TAG names the congestion report.
#   DESIGN=qinling_sxr FLOW_OUT=<dir with 8_repair.odb> FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=2 TAG=a50 ADJ="M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.05 M7 0.05" \
#   openroad -no_init -no_splash -exit runs/014_groute_layers.tcl

set session_corners {slow}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint 8_repair
if {[info exists ::env(ADJ)]} { set groute_adjustments $::env(ADJ) }
foreach {layers adjustment} $groute_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
pin_access
global_route -congestion_report_file $out/reports/congestion_$::env(TAG).rpt -verbose -allow_congestion
