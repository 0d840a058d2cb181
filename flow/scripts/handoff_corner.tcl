# ============================================================================
# handoff_corner.tcl   Hand-off parasitics and timing model at one corner
# ============================================================================

source flow/scripts/handoff_load.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners' SPEF files hold
# the same RC and the corners differ in their cells alone
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef.partial
publish $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A driving cell on the clock port would enter every arc of the model
# (25 ps), and one on a data port its setup and hold, so the functional
# constraints are read with set_driving_cell set aside
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc_files $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $handoff/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $handoff/${design}_$corner.lib.partial
publish $handoff/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Register clock arrivals, midway between early and late as sign-off takes
# them, counted from an undriven clock pin
set report [open $work/reports/clock_insertion_$corner.txt w]
puts $report [format "%-8s %-8s %10s %10s %10s %10s" Clock Corner Registers Min Mean Max]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict size $pins]} {
    error "hand-off clocks: $name reaches no register"
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  puts $report [format "%-8s %-8s %10d %10.1f %10.1f %10.1f" $name $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
close $report
