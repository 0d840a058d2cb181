# ============================================================================
# place.tcl   Repair, detailed placement and placed timing
# ============================================================================

source flow/scripts/load.tcl
open_checkpoint 5_gplace

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Buffers and resized drivers stay LVT. The scan enable is released from
# its case value meanwhile, because the resizer leaves a constant net
# unbuffered and this one reaches every flop.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SLVT is opened to repair_timing only, which swaps the flavor of cells on
# failing paths before it sizes or buffers. A level with blocks sets its own
# limit, since the blocks count as used core.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
if {![info exists repair_utilization]} {
  set repair_utilization 75
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {double($slvt) / $cells}]

set report [open $out/reports/place_summary.txt w]
puts $report [format "%-36s %d" "Standard cells, without taps" $cells]
puts $report [format "%-36s %.1f" "Standard-cell area with taps (um2)" $cell_area]
puts $report [format "%-36s %.1f" "Core area (um2)" $core_area]
puts $report [format "%-36s %.1f %%" "Utilization" [expr {100 * $utilization}]]
puts $report [format "%-36s %d (%.1f %%)" "SLVT cells" $slvt [expr {100 * $slvt_share}]]
puts $report [format "%-36s %.1f" "Setup WNS, SS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-36s %.1f" "Setup TNS, SS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/reports/place_timing.txt
report_checks -path_delay max -group_path_count 200 -format end \
  > $out/reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/reports/place_electrical.txt

if {$slvt_share > $slvt_limit} {
  error "place: SLVT share [format %.3f $slvt_share] exceeds $slvt_limit"
}

save_checkpoint 6_place
