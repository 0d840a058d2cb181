# ============================================================================
# repair.tcl   Setup and hold repair at SS and FF after the tree
# ============================================================================

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint 7_cts

set block [ord::get_db_block]
set report_file $out/reports/repair_summary.txt
file delete -force $report_file $out/reports/repair_timing.txt

# A level's own step once the tree is built, ahead of every repair
if {[info exists post_cts_tcl]} {
  source $post_cts_tcl
  estimate_parasitics -placement
}
report_corner_slack $report_file "Before repair, scan_en at 0"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan stitching joins each scan output straight to the last flop of its
# chain. Such an output gets a buffer of its own at its pin, as every other
# output has a buffer or an inverter from synthesis. The driver and its
# other loads move to a new net, because a net that keeps a port's name
# must stay on that port, or the written netlist joins the two.
set port_buffer_master [[ord::get_db] findMaster $buffer_cell]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set driver [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} $driver]} {
    continue
  }
  set name [string map {[ _ ] {} \\ {}} [$bterm getName]]
  set feed [odb::dbNet_create $block port_feed_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  # At the pin's place on the core's south edge, or beside the driver where
  # the level's pins face other blocks rather than its own rows
  if {[info exists port_buffer_at_driver] && $port_buffer_at_driver} {
    set driver_box [[[lindex $iterms 0] getInst] getBBox]
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
      }
    }
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  } else {
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  }
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The scan enable is released meanwhile, as after placement, because the
# resizer leaves a constant net unbuffered and this one reaches every flop
# A level may split nets shorter than the resizer's own wire length, which
# it takes from the buffer's drive and the kit's slew limit on the placed
# estimate (repair_max_wire_length, in um)
set wire_length_args {}
if {[info exists repair_max_wire_length]} {
  set wire_length_args [list -max_wire_length $repair_max_wire_length]
}
unset_case_analysis [get_ports $scan_enable]
repair_design {*}$wire_length_args
set_case_analysis 0 [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Routing costs the placed estimate some 20 ps on the longest paths
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization $repair_utilization

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The scan enable is left free, so that the shift paths from each scan flop
# to the next are repaired along with the functional ones. The 15 ps margin
# covers the step from estimated to extracted parasitics, and the few ps
# by which flat timing at the top reads hold inside a block worse.
#
# Repair can stop early with RSZ-0064 (unable to repair all hold checks
# within margin) at an endpoint that it could not mend in one go. On the
# top with the slice of 92.88 um (run 022) the first call stopped at
# -29.5 ps after three buffers on a mesh input, and a second call on its
# result went on to +15.0 ps. Repair is called again, up to
# hold_repair_calls times in all, while any corner still misses hold.
if {![info exists hold_repair_calls]} {
  set hold_repair_calls 2
}
set before [llength [$block getInsts]]
unset_case_analysis [get_ports $scan_enable]
for {set call 1} {$call <= $hold_repair_calls} {incr call} {
  if {$call > 1} {
    set worst_hold 1e30
    foreach corner $session_corners {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
    if {$worst_hold >= 0.0} {
      break
    }
    puts "repair: hold still missed by [format %.1f [sta::time_sta_ui $worst_hold]] ps\
      after call [expr {$call - 1}]; repairing hold again"
  }
  repair_timing -hold -hold_margin 15 -max_utilization $repair_utilization
  report_corner_slack $report_file "After hold repair call $call, scan_en free"
}
set_case_analysis 0 [get_ports $scan_enable]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
connect_supplies
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_slack $report_file "After repair, scan_en at 0"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]

set report [open $report_file a]
puts $report ""
puts $report [format "%-36s %d" "Cells added by hold repair" $hold_buffers]
puts $report [format "%-36s %d" "Standard cells, without taps" $cells]
puts $report [format "%-36s %d (%.1f %%)" "SLVT cells" $slvt [expr {100 * $slvt_share}]]
close $report

foreach corner $session_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 >> $out/reports/repair_timing.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 >> $out/reports/repair_timing.txt
}

if {$slvt_share > $slvt_limit} {
  error "repair: SLVT share [format %.3f $slvt_share] exceeds $slvt_limit"
}

save_checkpoint 8_repair
