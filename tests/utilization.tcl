# ============================================================================
# utilization.tcl   Slice utilization and square outline
# ============================================================================

set target    0.53
set tolerance 0.01
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : ""}]

if {$checkpoint eq "" || ![file exists $checkpoint]} {
  puts "utilization: no checkpoint \"$checkpoint\"  FAIL"
  exit 1
}
read_db $checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard cells with taps and ties, and the memories, over the core. Fill
# and decaps are left out, since they only fill what is free.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice's side is a whole number of sites and rows, so its outline is
# square to the database unit
set die [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set fill_ok [expr {abs($utilization - $target) <= $tolerance}]
set square_ok [expr {[$die dx] == [$die dy]}]
puts [format "utilization: %.1f%% of %.1f um2 core, limit %.0f%% +/- %.0f point, from %s  %s" \
  [expr {100 * $utilization}] [expr {$core_area / ($dbu * $dbu)}] [expr {100 * $target}] \
  [expr {100 * $tolerance}] [file tail $checkpoint] [expr {$fill_ok ? "PASS" : "FAIL"}]]
puts [format "utilization: die %.3f x %.3f um, limit square  %s" $width $height \
  [expr {$square_ok ? "PASS" : "FAIL"}]]
exit [expr {$fill_ok && $square_ok ? 0 : 1}]
