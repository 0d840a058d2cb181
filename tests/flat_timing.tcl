# ============================================================================
# flat_timing.tcl   Setup and hold slack of the flat hierarchy
# ============================================================================

set check flat_timing
source tests/flat_load.tcl

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $out/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $out/${mode}_${corner}_hold.txt

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts [format "flat_timing %s %s: %d slices, setup WNS %.1f ps, TNS %.1f ps" \
  $mode $corner [llength $slices] $setup_wns $setup_tns]
puts [format "flat_timing %s %s: hold WNS %.1f ps, TNS %.1f ps, limit 0 ps  %s" \
  $mode $corner $hold_wns $hold_tns [expr {$passed ? "PASS" : "FAIL"}]]
puts "flat_timing $mode $corner: worst paths in $out"
exit [expr {$passed ? 0 : 1}]
