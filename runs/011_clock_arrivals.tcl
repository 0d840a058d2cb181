# ============================================================================
# 011_clock_arrivals.tcl   Clock arrivals and slack, placed and globally routed
# ============================================================================
#
# Run 011. Opens STAGE (a checkpoint after the tree) from FLOW_OUT, measures
# the top registers' clock arrivals and the slack on placement parasitics,
# routes globally with the top's layer adjustments and measures again.
# CLK_MIN and CLK_EST give the tree's lowest layer and its estimate layer,
# TAG a suffix for the report and the routed database.
#   DESIGN=qinling_sxr FLOW_OUT=<dir with 7_cts.odb> FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=4 STAGE=7_cts openroad -no_init -no_splash -exit runs/011_clock_arrivals.tcl

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
if {[info exists ::env(CLK_MIN)]} { set clock_min_layer $::env(CLK_MIN); set clock_wire_layer $::env(CLK_EST) }
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : {}}]
open_checkpoint $stage
set f $out/reports/grtest_$stage$tag.txt
file delete -force $f
proc arrivals {f title} {
  set r [open $f a]
  foreach corner {slow fast} {
    lassign [::clock_arrival::measure clk] name pins means
    set lo 1e9; set hi -1e9; set vals {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      set t [sta::time_sta_ui [dict get [dict get $rising $name] $corner]]
      lappend vals $t
    }
    set vals [lsort -real $vals]
    set n [llength $vals]
    puts $r [format "%s %s: n %d min %.1f p2 %.1f median %.1f p98 %.1f max %.1f" $title $corner $n \
      [lindex $vals 0] [lindex $vals [expr {$n/50}]] [lindex $vals [expr {$n/2}]] [lindex $vals [expr {$n*49/50}]] [lindex $vals end]]
  }
  close $r
}
arrivals $f placement
report_corner_slack $f "placement"
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
pin_access
global_route -verbose
estimate_parasitics -global_routing
write_db $out/grtest_$stage$tag.odb
arrivals $f groute
report_corner_slack $f "groute"
