# ============================================================================
# groute_hold.tcl   Hold repair on global-routing parasitics, in a session of its own
# ============================================================================

# For a level whose global-routing stage repairs setup alone. The globally
# routed database is opened in a new session and timed on its global
# routes; hold is repaired there with every placed cell locked and no
# incremental routing open, so that the resizer times the new buffers' nets
# on the placed estimate rather than routing each change as it goes (which
# at the top ran for over an hour without ending), and the legalizer places
# only the new buffers. Their nets are then routed by the incremental
# global router, which keeps every other net's route.

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint 9_groute global_routing

set block [ord::get_db_block]
set report_file $out/reports/groute_hold_summary.txt
file delete -force $report_file
report_corner_slack $report_file "Global routing, before hold repair"

# Extraction reads hold about 10 ps worse than global routing does, so the
# margin is 12 ps. With 20 ps (run 014) the stage put one buffer on most of
# the top's shift paths within one leaf net, which read 14.2 ps or more at
# FF on global routing (3,274 of 4,814 below 20 ps), 5,303 buffers in all.
set locked {}
set locked_names {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    lappend locked_names [$inst getName]
  }
}
set locked_names [lsort $locked_names]
set before [llength [$block getInsts]]
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin 12 -max_utilization $repair_utilization
report_corner_slack $report_file "After hold repair, scan_en free, new nets on the placed estimate"
set_case_analysis 0 [get_ports $scan_enable]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the new buffers' nets and the nets that they split are routed again,
# by the incremental router, which takes every other net's route from the
# database. A fresh global route of the whole level would route every net
# anew and lose what the repair at global routing was timed on. Joining a
# buffer's pins again marks both its nets for the incremental router.
if {![info exists groute_adjustments]} {
  set groute_adjustments [list $min_layer-$max_layer 0.25]
}
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $locked_names [$inst getName]] < 0} {
    lappend buffers $inst
  }
}
global_route -start_incremental
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion_hold.rpt
estimate_parasitics -global_routing
report_corner_slack $report_file "Global routing of the new nets, before setup repair"

# The new nets are longer on their routes than on the placed estimate, and
# some of the buffers stand on paths that setup binds, chiefly from input
# ports. Setup is repaired once more inside the incremental routing, by
# sizing, threshold swaps and pin swaps alone: buffers are neither taken out,
# so that the hold buffers stay, nor put in. The nets that this touches
# had routes before. Buffers and clones added here gave new nets in the
# spine, which the incremental router could not route without overflow
# (GRT-0116, run 014).
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal \
  -sequence "vt_swap,sizeup,swap" -max_utilization $repair_utilization
if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/congestion_hold_setup.rpt

estimate_parasitics -global_routing
connect_supplies
check_constraints
report_corner_slack $report_file "Global routing, after hold and setup repair"
set report [open $report_file a]
puts $report ""
puts $report [format "%-24s %d" "Hold buffers added" $hold_buffers]
puts $report [format "%-24s %d" "Buffers routed again" [llength $buffers]]
close $report

foreach corner $session_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $out/reports/groute_hold_timing.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $out/reports/groute_hold_timing.txt
}

save_checkpoint 9_hold
