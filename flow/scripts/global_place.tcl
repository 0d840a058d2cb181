# ============================================================================
# global_place.tcl   Timing-driven global placement and scan stitching
# ============================================================================

source flow/scripts/load.tcl
open_checkpoint 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Port or clock gate output at the root of a flop's clock, before the tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [clock_root [$inst findITerm CLK]]
      }
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

# Snake order: bands of eight rows from south to north, alternately west to
# east and back, so that each link of a chain is short
set band [expr {round(8 * $row_height * $dbu)}]
proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $::band}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

# A net left without loads loses its buffer or tie driver, and the buffer's
# input net is then treated the same way
proc remove_constant_driver {net} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match TIE* $master]} {
    return
  }
  set input NULL
  if {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_constant_driver $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}

set report [open $out/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-14s %-14s %7s %s" \
  Chain Clock "Scan in" "Scan out" Length Polarity]

dict for {clock chains} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flops on clock $clock"
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lappend keyed [list {*}[snake_key $inst] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }

  # Equal shares of the snake, one chain each
  set count [llength $chains]
  set total [llength $ordered]
  set first 0
  foreach chain $chains {
    set last [expr {$first + ($total - $first) / $count - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]
    incr count -1

    # A synchronizer's first stage may be metastable, so it never ends a chain
    if {[string match $sync_first_stage [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has no scan ports"
    }

    # The RTL ties each scan output low, and synthesis buffers the constant.
    # The buffer, and the tie cell where it drives nothing else, are removed,
    # and the last flop of the chain drives the port.
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $tied

    set previous [$scan_in getNet]
    set order [open $out/reports/scan_chain_$chain.txt w]
    foreach inst $members {
      odb::dbITerm_connect [$inst findITerm SI] $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        odb::dbITerm_connect $output [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
      puts $order [string map {\\ {}} [$inst getName]]
    }
    close $order
    $scan_out connect $previous

    # Every SDFHx1 inverts from SI to QN, so a chain of odd length delivers
    # its scan input inverted
    set length [llength $members]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-8s %-14s %-14s %7d %s" $chain $clock \
      [$scan_in getName] [$scan_out getName] $length $polarity]
  }
}
close $report

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A level that names spare cells gets them in a box between two of its
# blocks, reaching down from the die's north edge, so that a later
# metal-only change finds gates where it needs them. Their inputs are tied
# low, a tie cell for every eight, and they are kept from repair.
if {[info exists spare_cells]} {
  lassign $spare_between west_block east_block
  set die [$block getDieArea]
  set x0 [[[$block findInst $west_block] getBBox] xMax]
  set x1 [[[$block findInst $east_block] getBBox] xMin]
  set y1 [expr {[$die yMax] - round($row_height * $dbu)}]
  set y0 [expr {$y1 - round($spare_depth * $dbu)}]

  set spares {}
  foreach {cell count} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      lappend spares [odb::dbInst_create $block $master spare_${cell}_$index]
    }
  }

  set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
  set placed_spares {}
  set index 0
  foreach spare $spares {
    if {$index % 8 == 0} {
      set tie [odb::dbInst_create $block $tie_master spare_tie_[expr {$index / 8}]]
      set tie_net [odb::dbNet_create $block spare_tie_net_[expr {$index / 8}]]
      [$tie findITerm [lindex $tie_low 1]] connect $tie_net
      lappend placed_spares $tie
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend placed_spares $spare
    incr index
  }

  # A grid of six columns over the box, legalized with the rest
  set columns 6
  set rows [expr {int(ceil(double([llength $placed_spares]) / $columns))}]
  set index 0
  foreach inst $placed_spares {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$y1 - ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }

  # Global connection skips cells that are kept from repair, so the
  # supplies are joined first
  global_connect
  foreach inst $placed_spares {
    $inst setDoNotTouch 1
  }

  set report [open $out/reports/spares.txt w]
  puts $report [format "%-32s %d" "Spare cells" [llength $spares]]
  puts $report [format "%-32s %d" "Tie cells of spares" [expr {[llength $placed_spares] - [llength $spares]}]]
  puts $report [format "%-32s %.2f to %.2f, %.2f to %.2f" "Box, x and y (um)" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  close $report
}

connect_supplies
check_constraints
save_checkpoint 5_gplace
