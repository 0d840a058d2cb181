# ============================================================================
# eco_timing.tcl   Extracted timing at the ECO's budgets, north link apart
# ============================================================================

set session_corners {slow typical fast}
source flow/scripts/load_corners.tcl
set mode $::env(MODE)
set source $::env(ECO_TIMING_SOURCE)
set spef $::env(ECO_TIMING_SPEF)
set report_name $::env(ECO_TIMING_REPORT)
set sdc_files [set eco_sdc_$mode]

read_db $source
source $rc_script

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read for each corner, and again after the constraints, whose output loads
# a parasitic read before them would not see
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.partial
file rename -force $spef.partial $spef
proc read_parasitics {} {
  foreach corner $::session_corners {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_constraints $sdc
}
read_parasitics

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_file $out/$report_name.partial
file delete -force $report_file
report_corner_slack $report_file "Mode $mode, extracted parasitics of [file tail [file dirname $source]]/[file tail $source]"

# Worst slack at the north link's ports, by corner
set north_inputs  [get_ports {mesh_n_in_flit* mesh_n_in_valid mesh_n_out_credit}]
set north_outputs [get_ports {mesh_n_out_flit* mesh_n_out_valid mesh_n_in_credit}]
set report [open $report_file a]
puts $report ""
puts $report "North link"
puts $report [format "  %-10s %-8s %12s %12s %14s" Corner Ports "Setup (ps)" "Hold (ps)" "Pin slew (ps)"]
foreach corner $session_corners {
  foreach {kind ports} [list inputs $north_inputs outputs $north_outputs] {
    set side [expr {$kind eq "inputs" ? "-from" : "-to"}]
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths $side $ports -path_delay $delay -scenes $corner]
      if {[llength $paths] == 0} {
        error "eco timing: no $delay path at the north $kind, corner $corner"
      }
      set $name [get_property [lindex $paths 0] slack]
    }
    set slew 0.0
    foreach port $ports {
      set slew [expr {max($slew, [get_property $port slew_max])}]
    }
    puts $report [format "  %-10s %-8s %12.1f %12.1f %14.1f" $corner $kind $setup $hold $slew]
  }
}
puts $report ""
puts $report [format "%-10s %s" Corner "Mean register clock arrival (ps)"]
foreach corner $session_corners {
  puts $report [format "%-10s %.1f" $corner [mean_clock_arrival clk $corner]]
}
puts $report ""
close $report

sta::redirect_file_append_begin $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through $north_outputs -digits 1 \
    -fields {slew capacitance fanout}
  report_checks -path_delay max -scenes $corner -through $north_inputs -digits 1 \
    -fields {slew capacitance fanout}
}
foreach corner $session_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1
}
sta::redirect_file_end

file rename -force $report_file $out/$report_name
