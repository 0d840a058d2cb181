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
# Reset levels between the domains
# ----------------------------------------------------------------------------

# Each reset pin reaches the other domain's level synchronizer as a data
# path. Through a synchronizer's clear arc it would not be timed at all.
set levels_found 1
if {$mode eq "func"} {
  set report $out/${mode}_${corner}_reset_levels.txt
  file delete $report
  foreach {pin clock} {rst_n pclk presetn clk} {
    set paths [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] -path_delay max]
    if {[llength $paths] == 0} {
      puts "flat_timing $mode $corner: no path from $pin into $clock"
      set levels_found 0
      continue
    }
    set level_slack [get_property [lindex $paths 0] slack]
    puts [format "flat_timing %s %s: %s into %s, slack %.1f ps" $mode $corner $pin $clock $level_slack]
    report_checks -from [get_ports $pin] -to [get_clocks $clock] -path_delay max \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && $levels_found}]
puts [format "flat_timing %s %s: %d slices, setup WNS %.1f ps, TNS %.1f ps" \
  $mode $corner [llength $slices] $setup_wns $setup_tns]
puts [format "flat_timing %s %s: hold WNS %.1f ps, TNS %.1f ps, limit 0 ps  %s" \
  $mode $corner $hold_wns $hold_tns [expr {$passed ? "PASS" : "FAIL"}]]
puts "flat_timing $mode $corner: worst paths in $out"
exit [expr {$passed ? 0 : 1}]
