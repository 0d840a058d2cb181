# ============================================================================
# final_timing.tcl   Extracted timing of the routed block in one mode
# ============================================================================

set session_corners {slow typical fast}
source flow/scripts/load_corners.tcl
set mode $::env(MODE)
set sdc flow/constraints/$design.$mode.sdc

read_db $out/final.odb
source $rc_script

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. The SPEF is read for each corner,
# and again after the SDC, whose output loads a parasitic read before them
# would not see.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final_$mode.spef
proc read_parasitics {} {
  foreach corner $::session_corners {
    read_spef -corner $corner $::out/final_$::mode.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints $sdc
read_parasitics

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_file $out/final_timing_$mode.txt.partial
file delete -force $report_file
report_corner_slack $report_file "Mode $mode, extracted parasitics"

set report [open $report_file a]
puts $report ""
puts $report [format "%-10s %s" Corner "Mean register clock arrival (ps)"]
foreach corner $session_corners {
  puts $report [format "%-10s %.1f" $corner [mean_clock_arrival clk $corner]]
}
puts $report ""
close $report

sta::redirect_file_append_begin $report_file
foreach corner $session_corners {
  report_clock_skew -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $session_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1
}
sta::redirect_file_end

file rename -force $report_file $out/final_timing_$mode.txt
