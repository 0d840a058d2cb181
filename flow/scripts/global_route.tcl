# ============================================================================
# global_route.tcl   Global routing and repair on its parasitics
# ============================================================================

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint 8_repair

set block [ord::get_db_block]
set report_file $out/reports/global_route_summary.txt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals from the level's lowest to its highest layer, the tree from M4.
# A quarter of every layer's tracks is held back for the detailed router, as
# in the kit's own settings, unless the level's settings give
# groute_adjustments as pairs of layers and shares.
if {![info exists groute_adjustments]} {
  set groute_adjustments [list $min_layer-$max_layer 0.25]
}
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access

utl::teeStringBegin
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "global route: no overflow figure in the router's report"
}
if {$overflow > 0} {
  error "global route: overflow of $overflow"
}

estimate_parasitics -global_routing
report_corner_slack $report_file "Global routing, before repair"

# ----------------------------------------------------------------------------
# Repair on global routing parasitics
# ----------------------------------------------------------------------------

# As after the tree, with 5 ps more hold margin, since extraction still
# reads hold about 10 ps worse than global routing does
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization $repair_utilization
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin 20 -max_utilization $repair_utilization
  set_case_analysis 0 [get_ports $scan_enable]
}

# Buffers that repair puts on long wires can land over a block, far from
# any row, so a level may widen the legalizer's search
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

estimate_parasitics -global_routing
connect_supplies
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_slack $report_file "Global routing, after repair"
set report [open $report_file a]
puts $report ""
puts $report [format "%-24s %d" "Overflow" $overflow]
close $report

save_checkpoint 9_groute
