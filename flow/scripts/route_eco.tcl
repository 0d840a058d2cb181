# ============================================================================
# route_eco.tcl   Threshold swaps on the routed block's extracted timing
# ============================================================================

# Setup read about 20 ps worse at SS on extraction than on global routing
# (run 015), and repair before routing may not use SLVT. Here the routed
# block is extracted and repair_timing may only swap LVT cells for their
# SLVT twins, whose footprint and pins are the same, so no wire changes.
# The swaps are applied to a fresh copy of the routed database, since
# extraction writes into the one it reads.

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
read_db $out/10_route.odb
source $rc_script
set block [ord::get_db_block]
set report_file $out/reports/route_eco_summary.txt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The resizer's swaps mark nets for the global router, which needs its
# routes loaded for that, and keeps them. Extraction then replaces the
# parasitics.
estimate_parasitics -global_routing
global_route -start_incremental

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route_eco.spef
proc read_parasitics {} {
  foreach corner $::session_corners {
    read_spef -corner $corner $::out/route_eco.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints $sdc_func
read_parasitics
report_corner_slack $report_file "Extracted, before the swaps"

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal \
  -sequence "vt_swap" -max_utilization 100
report_corner_slack $report_file "Extracted, after the swaps"

# Only a flavor swap of the same cell, with the same footprint and pins,
# goes into the routed copy. The resizer may still size a cell up or swap
# its pins on the worst path (run 017: 3 sizings and 2 pin swaps); such
# changes would need new wires, so they are left out and counted.
set swaps {}
set left_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "route eco: new instance $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[string map {_ASAP7_75t_L _ASAP7_75t_SL} $before] ne $after} {
    puts "route eco: $name changed from $before to $after, not a flavor swap, left out"
    lappend left_out $name
    continue
  }
  lappend swaps [list $name $after]
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "route eco: instances were removed"
}

# ----------------------------------------------------------------------------
# Swapped database
# ----------------------------------------------------------------------------

set routed [odb::dbDatabase_create]
odb::read_db $routed $out/10_route.odb
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "route eco: swap of $name to $master_name failed"
  }
}

set report [open $report_file a]
puts $report ""
puts $report [format "%-40s %d" "Cells swapped to SLVT" [llength $swaps]]
puts $report [format "%-40s %d" "Other changes left out" [llength $left_out]]
close $report

odb::write_db $routed $out/10_eco.odb.partial
file rename -force $out/10_eco.odb.partial $out/10_eco.odb
