# ============================================================================
# 014_shift_hold.tcl   Hold slack of the top's shift paths after the tree
# ============================================================================
#
# Run 014. Opens STAGE (a checkpoint after the tree, default 7_cts) from
# FLOW_OUT at the fast corner, on the placement estimate or, with
# PARASITICS=global_routing, on the routes stored with it; frees scan_en,
# and for every scan flop whose scan input a scan flop drives directly
# reads the hold slack at the scan input. Paths are split by whether both
# flops hang on one leaf net, and counted below 10 and 20 ps.
#   DESIGN=qinling_sxr FLOW_OUT=build/flow/qinling_sxr FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=4 openroad -no_init -no_splash -exit runs/014_shift_hold.tcl

set session_corners {fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_cts"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
open_checkpoint $stage $parasitics
set block [ord::get_db_block]
unset_case_analysis [get_ports $scan_enable]

set same {}
set apart {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  set driver NULL
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $scan_flop} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if {[[$inst findITerm CLK] getNet] eq [[$driver findITerm CLK] getNet]} {
    lappend same $slack
  } else {
    lappend apart $slack
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return "none"
  }
  set below10 0
  set below20 0
  foreach value $values {
    if {$value < 10} {
      incr below10
    }
    if {$value < 20} {
      incr below20
    }
  }
  return [format "%5d paths  min %6.1f  p10 %6.1f  median %6.1f ps  below 10: %5d  below 20: %5d" \
    $count [lindex $values 0] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] $below10 $below20]
}
set report [open $out/reports/shift_hold_$stage.txt w]
puts $report "Shift-path hold slack at FF, $stage, $parasitics parasitics, scan_en free"
puts $report "  one leaf net       [summary $same]"
puts $report "  two leaf nets      [summary $apart]"
close $report
