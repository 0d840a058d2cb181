# ============================================================================
# slvt_share.tcl   SLVT share of a level's standard cells
# ============================================================================

set limit 0.28
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : ""}]

if {$checkpoint eq "" || ![file exists $checkpoint]} {
  puts "slvt_share: no checkpoint \"$checkpoint\"  FAIL"
  exit 1
}
read_db $checkpoint
set level [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill, decaps and tie cells carry no logic and are left out, and so
# are the memories and the slices
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$cells == 0} {
  puts "slvt_share $level: no standard cells in $checkpoint  FAIL"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share %s: %d of %d cells SLVT (%.1f%%), limit %.0f%%, from %s  %s" \
  $level $slvt $cells [expr {100 * $share}] [expr {100 * $limit}] [file tail $checkpoint] $result]
exit [expr {$result eq "PASS" ? 0 : 1}]
