# ============================================================================
# floorplan.tcl   Outline, macros, pins and tap cells
# ============================================================================

source flow/scripts/load.tcl

read_verilog $out/1_synth.v
link_design $design
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
read_constraints
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A level that holds hardened blocks draws its own outline, and places its
# blocks, macros and pins, in its floorplan script
set own_outline [expr {[info exists outline] && $outline eq "own"}]
if {$own_outline} {
  source $floorplan_tcl
} else {
  # Measured areas: standard cells from the netlist, macros from their LEF
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Square side at the target utilization, rounded to the nearest eight rows
  # (2.16 um), which is also a multiple of the site width and of the M4
  # pitch. The target holds for the routed level, so a level may give the
  # growth of its cell area from synthesis to the route (routed_growth:
  # clock tree, repair and hold buffers), by which the synthesized area is
  # multiplied. Rounding up rather than to the nearest would take the
  # slice's side up to 2.16 um beyond the target, some 2.3 points of
  # utilization (run 022).
  if {![info exists routed_growth]} {
    set routed_growth 1.0
  }
  set grid [expr {8 * $row_height}]
  set side [expr {sqrt(($cell_area * $routed_growth + $macro_area) / $utilization)}]
  set side [expr {round($side / $grid) * $grid}]

  # The core is the square of side S. A margin of four rows keeps the edge
  # rails and the pins' wires inside the die.
  set die_side [expr {$side + 2 * $core_margin}]
  initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] \
      [expr {$core_margin + $side}]] -site $site
  source $tracks_script
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

  set report [open $out/reports/floorplan.txt w]
  puts $report [format "%-32s %.1f" "Standard-cell area A (um2)" $cell_area]
  puts $report [format "%-32s %.1f" "Macro area (um2)" $macro_area]
  puts $report [format "%-32s %.2f" "Utilization target" $utilization]
  puts $report [format "%-32s %.2f" "Routed growth of cell area" $routed_growth]
  puts $report [format "%-32s %.3f" "Core side S (um)" $side]
  puts $report [format "%-32s %.3f" "Die side (um)" $die_side]
  close $report
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

if {!$own_outline} {
  source $floorplan_tcl
}

# Every macro must lie in the core, unrotated or mirrored, clear of the others.
# A level with its own outline may take its blocks out to the die edge.
if {$own_outline} {
  set core [$block getDieArea]
} else {
  set core [$block getCoreArea]
}
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "floorplan: [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "floorplan: [$inst getName] is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

report_design_area
save_checkpoint 2_floorplan
