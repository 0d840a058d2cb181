# ============================================================================
# 012_hold_on_groute.tcl   Hold repair on a globally routed top, no incremental routing
# ============================================================================
#
# Run 012. Opens the global-routing database of run 009 (FLOW_OUT names the
# folder for the report), times it on its global routes, locks every placed
# cell and repairs hold with scan_en free and a 10 ps margin, outside the
# incremental routing. Nothing is saved.
#   DESIGN=qinling_sxr FLOW_OUT=<dir> FLOW_SETTINGS=flow/qinling_sxr.tcl THREADS=4 \
#   GROUTE_DB=<run 009's 9_groute.odb> openroad -no_init -no_splash -exit runs/012_hold_on_groute.tcl

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
set out $::env(FLOW_OUT)
read_db $::env(GROUTE_DB)
set_dont_use $::dont_use_cells
source $::rc_script
set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
set_wire_rc -clock -layer $::clock_wire_layer
estimate_parasitics -global_routing
read_constraints $::sdc_func
estimate_parasitics -global_routing
set f $out/hold.txt
report_corner_slack $f "GR parasitics, before"
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
puts "start hold [clock format [clock seconds]]"
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin 10 -max_utilization $repair_utilization -verbose
set_case_analysis 0 [get_ports $scan_enable]
puts "end hold [clock format [clock seconds]]"
report_corner_slack $f "after hold repair, no incremental routing"
