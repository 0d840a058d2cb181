# ============================================================================
# 014_spine_cover.tcl   Cell area of the top's rows, spine and channel
# ============================================================================
#
# Run 014. Reads DB (a database of the top) and sums the standard-cell area
# (taps included, fill and decap excluded) over all rows, over the spine
# (y 93.15 to 105.03 um) and over the vertical channel below and above it
# (x 90 to 100 um), by cell origin. Also counts the hold buffers in each.
#   DB=build/flow/qinling_sxr/9_hold.odb openroad -no_init -no_splash -exit runs/014_spine_cover.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_area 2807.3

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach key {all spine channel} {
  set area($key) 0.0
  set count($key) 0
  set hold($key) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match DECAP* [$master getName]] || \
      [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set keys all
  if {$y >= 93.15 && $y < 105.03} {
    lappend keys spine
  } elseif {$x >= 90 && $x < 100} {
    lappend keys channel
  }
  foreach key $keys {
    set area($key) [expr {$area($key) + $cell_area}]
    incr count($key)
    if {[string match hold* [$inst getName]]} {
      incr hold($key)
    }
  }
}
puts [format "%-18s %8s %12s %8s %s" Region Cells "Area (um2)" Hold Cover]
puts [format "%-18s %8d %12.1f %8d %.1f%% of %.1f um2 of rows" "all rows" $count(all) $area(all) \
  $hold(all) [expr {100 * $area(all) / $rows}] $rows]
puts [format "%-18s %8d %12.1f %8d %.1f%% of %.1f um2" spine $count(spine) $area(spine) \
  $hold(spine) [expr {100 * $area(spine) / $spine_area}] $spine_area]
puts [format "%-18s %8d %12.1f %8d" "vertical channel" $count(channel) $area(channel) $hold(channel)]
