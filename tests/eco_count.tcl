# ============================================================================
# eco_count.tcl   Cells an ECO changed against its base revision
# ============================================================================

# ECO_COUNT_BASE and ECO_COUNT_ECO name the two databases, ECO_COUNT_LIMIT
# the limit in percent of the base revision's cells, and ECO_COUNT_REPORT
# an optional copy of the result

proc fail {message} {
  puts "eco_count: $message  FAIL"
  exit 1
}

foreach name {ECO_COUNT_BASE ECO_COUNT_ECO ECO_COUNT_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit $::env(ECO_COUNT_LIMIT)
if {![string is double -strict $limit] || $limit < 0} {
  fail "ECO_COUNT_LIMIT $limit is not a percentage"
}

# ----------------------------------------------------------------------------
# Cells of each revision
# ----------------------------------------------------------------------------

# Fill, decap and taps are no cells of the design. Each other instance is
# recorded with its master, place, orientation and the nets on its signal
# pins.
proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc cells_of {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
                                      [lsort $pins]]
  }
  odb::dbDatabase_destroy $db
  if {[dict size $cells] == 0} {
    fail "$path holds no cells"
  }
  return $cells
}

set base [cells_of $::env(ECO_COUNT_BASE)]
set eco  [cells_of $::env(ECO_COUNT_ECO)]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# A cell counts once, under the first of added, removed, resized, moved and
# rewired that applies. A spare cell taken into use is rewired.
set kinds {added removed resized moved rewired}
foreach kind $kinds {
  set changed($kind) {}
}
dict for {name record} $eco {
  if {![dict exists $base $name]} {
    lappend changed(added) $name
    continue
  }
  lassign [dict get $base $name] master location orient pins
  lassign $record new_master new_location new_orient new_pins
  if {$new_master ne $master} {
    lappend changed(resized) $name
  } elseif {$new_location ne $location || $new_orient ne $orient} {
    lappend changed(moved) $name
  } elseif {$new_pins ne $pins} {
    lappend changed(rewired) $name
  }
}
dict for {name record} $base {
  if {![dict exists $eco $name]} {
    lappend changed(removed) $name
  }
}

set total 0
foreach kind $kinds {
  incr total [llength $changed($kind)]
}
set share [expr {100.0 * $total / [dict size $base]}]
set passed [expr {$share <= $limit}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-28s %s" "Base revision" $::env(ECO_COUNT_BASE)]
lappend lines [format "%-28s %s" "ECO revision" $::env(ECO_COUNT_ECO)]
lappend lines [format "%-28s %8d" "Cells of the base" [dict size $base]]
lappend lines [format "%-28s %8d" "Cells of the ECO" [dict size $eco]]
foreach kind $kinds {
  set names [lsort -dictionary $changed($kind)]
  set first [join [lrange $names 0 3] {, }]
  if {[llength $names] > 4} {
    append first ", ..."
  }
  lappend lines [format "%-28s %8d  %s" "Cells $kind" [llength $names] $first]
}
lappend lines [format "%-28s %8d  %.2f %% of the base, limit %s %%  %s" "Cells changed" $total $share \
                 $limit [expr {$passed ? "PASS" : "FAIL"}]]
if {[info exists ::env(ECO_COUNT_REPORT)] && $::env(ECO_COUNT_REPORT) ne ""} {
  set report [open $::env(ECO_COUNT_REPORT) w]
  puts $report [join $lines \n]
  foreach kind $kinds {
    foreach name [lsort -dictionary $changed($kind)] {
      puts $report "$kind $name"
    }
  }
  close $report
}
puts [join $lines \n]
exit [expr {$passed ? 0 : 1}]
