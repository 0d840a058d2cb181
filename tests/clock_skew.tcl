# ============================================================================
# clock_skew.tcl   Clock arrival spread over both levels' registers
# ============================================================================

set check clock_skew
source tests/flat_load.tcl

set limit 100.0

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at every flop's clock pin, by clock and by
# level. Only the kit's flops count, so memories and clock gates are left out.
set arrivals {}
set report [open $out/${mode}_${corner}_arrivals.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_property $clocks name]
  set name [get_full_name $pin]
  set level [expr {[string match u_slice* $name] ? "slices" : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock [list $level $arrival]
  puts $report [format "%-6s %8.1f  %s" $clock $arrival $name]
}
close $report

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

if {[dict size $arrivals] == 0} {
  puts "clock_skew $mode $corner: no clocked flop found  FAIL"
  exit 1
}
set passed 1
dict for {clock entries} $arrivals {
  set all {}
  set levels {}
  foreach entry $entries {
    lassign $entry level arrival
    lappend all $arrival
    dict lappend levels $level $arrival
  }
  set parts {}
  dict for {level values} $levels {
    lassign [spread $values] low high
    lappend parts [format "%s %.1f to %.1f ps" $level $low $high]
  }
  lassign [spread $all] low high width
  set mean [expr {[::tcl::mathop::+ {*}$all] / double([llength $all])}]
  set result [expr {$width <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set passed 0
  }
  puts [format "clock_skew %s %s %s: %d flops, insertion %.1f to %.1f ps, mean %.1f ps, %s" \
    $mode $corner $clock [llength $all] $low $high $mean [join $parts ", "]]
  puts [format "clock_skew %s %s %s: spread %.1f ps, limit %.0f ps  %s" \
    $mode $corner $clock $width $limit $result]
}
exit [expr {$passed ? 0 : 1}]
