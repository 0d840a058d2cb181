# ============================================================================
# route.tcl   Decap, fill and detailed routing
# ============================================================================

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
# Global routing, or the stage after it where the level has one
set source 9_groute
if {[info exists ::env(ROUTE_SOURCE)]} {
  set source $::env(ROUTE_SOURCE)
}
open_checkpoint $source global_routing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled before the router runs. Decap cells carry
# M1 shapes of their own, which the router then keeps its wires clear of.
# Plain fill takes the gaps of one to three sites that no decap fits.
# The filler takes cells of the flavor of each gap's neighbours, so both
# flavors in use are listed
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix FILL_ $fill_cells
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops after route_end_iter passes (64 by default): in run 015
# two violations stood from pass 8 to pass 64, 87 minutes of the top's
# route.
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/route_maze.log \
  -droute_end_iter $end_iter -verbose 1

set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set drc [open $out/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

set decaps 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master]} {
    incr decaps
  } elseif {[string match FILLER* $master]} {
    incr fillers
  }
}

set report [open $out/reports/route_summary.txt w]
puts $report [format "%-32s %d" "Decap cells" $decaps]
puts $report [format "%-32s %d" "Fill cells" $fillers]
puts $report [format "%-32s %d" "Router violations" $violations]
close $report

# A level whose ECO stage follows the route hands it up to
# ROUTE_VIOLATIONS_TO_ECO violations, whose nets the ECO routes again; the
# ECO stage fails on any that it leaves. Otherwise any violation fails here.
set route_violations_to_eco 0
if {[info exists ::env(ROUTE_VIOLATIONS_TO_ECO)]} {
  set route_violations_to_eco $::env(ROUTE_VIOLATIONS_TO_ECO)
}
if {$violations > $route_violations_to_eco} {
  write_db $out/10_route.failed.odb
  error "route: $violations violations after detailed routing"
}

save_checkpoint 10_route
