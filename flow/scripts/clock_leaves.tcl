# ============================================================================
# clock_leaves.tcl   Distant leaf buffers moved to their sinks
# ============================================================================

# The tree builder places a small tree's leaf buffers at its branch points.
# The pclk tree's last level stood 27 to 52 um from its flops, and its
# clock-pin slew came to 79.5 ps at TT on the placed estimate, against a
# limit of 60 ps. A leaf buffer farther than leaf_buffer_reach from the
# centroid of its flops moves there, and the legalizer places it.

set block [ord::get_db_block]
set reach [expr {round($leaf_buffer_reach * [$block getDbUnitsPerMicron])}]
set moved {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set sinks 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set target_x [expr {$sum_x / $sinks}]
  set target_y [expr {$sum_y / $sinks}]
  if {abs($x - $target_x) + abs($y - $target_y) > $reach} {
    set box [$inst getBBox]
    $inst setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
    lappend moved [$inst getName]
  }
}
puts "clock leaves: [llength $moved] leaf buffers moved to their sinks: $moved"
detailed_placement
