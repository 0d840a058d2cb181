# ============================================================================
# finish.tcl   Final database, DEF and netlist of the routed block
# ============================================================================

# The routed database, or the stage after it where the level has one
source flow/scripts/load.tcl
set source 10_route
if {[info exists ::env(FINISH_SOURCE)]} {
  set source $::env(FINISH_SOURCE)
}
read_db $out/$source.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fill and decap went in before routing, so every supply pin is joined again
# here and the rows are checked once more
connect_supplies
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "finish: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set counts [dict create cells 0 taps 0 fill 0 decap 0 macros 0]
set areas  [dict create cells 0.0 taps 0.0 fill 0.0 decap 0.0 macros 0.0]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

set report [open $out/reports/final_summary.txt w]
puts $report [format "%-14s %8s %12s" Kind Count "Area (um2)"]
foreach kind {cells taps decap fill macros} {
  puts $report [format "%-14s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report ""
puts $report [format "%-40s %.1f" "Core area (um2)" $core_area]
puts $report [format "%-40s %.1f %%" "Utilization, cells, taps and macros" [expr {100 * $used / $core_area}]]
puts $report [format "%-40s %d" "Hold buffers" $hold_buffers]
close $report

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before any extraction, which would drop the router's patches.
# The database comes last, since make takes it for the whole stage.
write_def $out/final.def.partial
file rename -force $out/final.def.partial $out/final.def
write_verilog $out/final.v.partial
file rename -force $out/final.v.partial $out/final.v
save_checkpoint final
