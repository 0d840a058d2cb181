# ============================================================================
# handoff_sdc_check.tcl   Stand-alone constraints against the committed ones
# ============================================================================

source flow/scripts/handoff_load.tcl
set mode $::env(MODE)
set sdc_file $handoff/${design}_${mode}_$corner.sdc
set report_file $work/reports/sdc_check_${mode}_$corner.txt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------

# The session has no sign-off helper, so a file that still calls one stops
# here, and one that only names it is refused
set input [open $sdc_file]
set text [read $input]
close $input
foreach pattern {{source\s+\S*sdc\.tcl} at_mean_arrival mean_clock_arrival clock_arrival:: -reference_pin} {
  if {[regexp -line "^\[^#\]*$pattern" $text found]} {
    error "hand-off SDC check: [file tail $sdc_file] holds $found"
  }
}

read_spef $handoff/${design}_$corner.spef
read_sdc $sdc_file
read_spef $handoff/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# Every port's setup and hold slack must repeat the committed constraints'
# within the 0.05 ps that the written delays are rounded to
set tolerance 0.0501
set expected {}
set input [open $work/reports/port_slack_${mode}_$corner.txt]
foreach line [split [read -nonewline $input] \n] {
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $input
if {![dict size $expected]} {
  error "hand-off SDC check: no port slack from the committed constraints"
}

set compared 0
set worst 0.0
set failures {}
foreach line [port_slacks] {
  lassign $line name setup hold
  if {![dict exists $expected $name]} {
    lappend failures "$name: no slack under the committed constraints"
    continue
  }
  foreach actual [list $setup $hold] reference [dict get $expected $name] kind {setup hold} {
    if {$actual eq $reference} {
      incr compared
      continue
    }
    if {![string is double -strict $actual] || ![string is double -strict $reference]} {
      if {$actual ne $reference} {
        lappend failures "$name $kind: $actual against $reference"
      }
      continue
    }
    set difference [expr {abs($actual - $reference)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance} {
      lappend failures [format "%s %s: %.2f ps against %.2f ps" $name $kind $actual $reference]
    }
    incr compared
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend failures "$name: no slack under the stand-alone constraints"
}

# The report keeps its partial name unless every slack agrees
set passed [expr {![llength $failures] && $compared > 0}]
set report [open $report_file.partial w]
puts $report [format "%-30s %s" "Stand-alone constraints" [file tail $sdc_file]]
puts $report [format "%-30s %d" "Port slacks compared" $compared]
puts $report [format "%-30s %.3f ps" "Largest difference" $worst]
puts $report [format "%-30s %d" "Slacks that differ" [llength $failures]]
foreach failure [lrange $failures 0 19] {
  puts $report "  $failure"
}
puts $report [expr {$passed ? "PASS" : "FAIL"}]
close $report

if {!$passed} {
  error "hand-off SDC check: [llength $failures] port slacks of [file tail $sdc_file] differ\
    from the committed constraints' (see $report_file.partial)"
}
publish $report_file
puts "hand-off SDC check: $compared port slacks of [file tail $sdc_file] within $tolerance ps, PASS"
