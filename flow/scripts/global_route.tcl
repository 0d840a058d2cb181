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

# A level may give the router options of its own (groute_options), such as
# a share of the nets with the worst slack routed first and on layers of
# lower resistance
if {![info exists groute_options]} {
  set groute_options {}
}
utl::teeStringBegin
global_route -congestion_report_file $out/reports/congestion.rpt -verbose {*}$groute_options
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
# reads hold about 10 ps worse than global routing does. A level may ask
# for a slew and capacitance margin (groute_electrical_margin, in percent),
# since extraction reads the long nets' slews above global routing's.
#
# The incremental router legalizes each buffer that repair inserts within
# 500 sites and 100 rows of the place that repair chose. A long-wire buffer
# in the middle of a slice lies farther from any row, and two top builds
# stopped there (DPL-0036, run 016). Such a buffer is left where it failed,
# the legalizer places it with the level's wider search inside the same
# incremental session, the router takes the moved nets again, and repair
# goes on from there, at most legalize_retries times. Since repair after the
# tree has already split every net at the resizer's wire length on the
# placed estimate, a level may give repair here a longer one
# (groute_max_wire_length, in um), so that it splits only the nets whose
# global route made them far longer.
if {![info exists groute_electrical_margin]} {
  set groute_electrical_margin 0
}
if {![info exists legalize_retries]} {
  set legalize_retries 0
}
set wire_length_args {}
if {[info exists groute_max_wire_length]} {
  set wire_length_args [list -max_wire_length $groute_max_wire_length]
}
# Repair inside the incremental router legalizes each new buffer within the
# legalizer's default search, 500 sites and 100 rows (27 um each way on this
# kit). Where congestion sent a net's global route over a block or a
# keep-out far from any row, repair put buffers on that stretch that no
# legalization could take, and each such stop sent repair back to the first
# net, at some 8 minutes an attempt (run 023: along slice 2's north edge,
# on spine nets routed around the congested spine). Nets with a stretch of
# route farther from every row than a Manhattan distance of 24 um are kept
# out of repair here; extraction and the ECO stage judge them once routed.
proc row_distance_grid {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set cols [expr {int(ceil([$die xMax] / double($dbu)))}]
  set lines [expr {int(ceil([$die yMax] / double($dbu)))}]
  set far [expr {$cols + $lines}]
  set grid [lrepeat [expr {$cols * $lines}] $far]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {int([$box xMin] / $dbu)}]
    set x1 [expr {min($cols - 1, int(([$box xMax] - 1) / $dbu))}]
    set y0 [expr {int([$box yMin] / $dbu)}]
    set y1 [expr {min($lines - 1, int(([$box yMax] - 1) / $dbu))}]
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        lset grid [expr {$y * $cols + $x}] 0
      }
    }
  }
  # Two passes give the Manhattan distance in um to the nearest row
  for {set y 0} {$y < $lines} {incr y} {
    for {set x 0} {$x < $cols} {incr x} {
      set i [expr {$y * $cols + $x}]
      set d [lindex $grid $i]
      if {$x > 0} { set d [expr {min($d, [lindex $grid [expr {$i - 1}]] + 1)}] }
      if {$y > 0} { set d [expr {min($d, [lindex $grid [expr {$i - $cols}]] + 1)}] }
      lset grid $i $d
    }
  }
  for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
    for {set x [expr {$cols - 1}]} {$x >= 0} {incr x -1} {
      set i [expr {$y * $cols + $x}]
      set d [lindex $grid $i]
      if {$x < $cols - 1} { set d [expr {min($d, [lindex $grid [expr {$i + 1}]] + 1)}] }
      if {$y < $lines - 1} { set d [expr {min($d, [lindex $grid [expr {$i + $cols}]] + 1)}] }
      lset grid $i $d
    }
  }
  return [list $cols $lines $grid]
}
set reach 24
lassign [row_distance_grid $block] grid_cols grid_lines row_distance
set dbu [$block getDbUnitsPerMicron]
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {min($grid_cols - 1, int(([$box xMin] + [$box xMax]) / (2.0 * $dbu)))}]
    set y [expr {min($grid_lines - 1, int(([$box yMin] + [$box yMax]) / (2.0 * $dbu)))}]
    if {[lindex $row_distance [expr {$y * $grid_cols + $x}]] > $reach} {
      lappend far_nets $net
      break
    }
  }
}
foreach net $far_nets {
  $net setDoNotTouch 1
}
set report [open $report_file a]
puts $report [format "%-24s %d" "Nets kept out of repair" [llength $far_nets]]
close $report
set far_file [open $out/reports/global_route_far_nets.txt w]
foreach net $far_nets {
  puts $far_file [$net getName]
}
close $far_file

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {repair_design -slew_margin $groute_electrical_margin \
                 -cap_margin $groute_electrical_margin {*}$wire_length_args} message]} {
    break
  }
  if {![string match *DPL-0036* $message] || $attempt >= $legalize_retries} {
    error $message
  }
  puts "global route: repair_design stopped at a buffer beyond the legalizer's\
    reach (attempt [expr {$attempt + 1}]); legalizing with $legalize_displacement"
  detailed_placement -max_displacement $legalize_displacement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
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
foreach net $far_nets {
  $net setDoNotTouch 0
}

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
