# ============================================================================
# views.tcl   Abstract and timing views of a hardened block
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
set views $out/views
set view $::env(VIEW)
file mkdir $views $out/reports
set_thread_count $::env(THREADS)

read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over its whole outline, so that
# the top crosses it only above its own top layer
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.partial
  file rename -force $views/$design.lef.partial $views/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty and no model, so the netlist for
# gate-level simulation at the level above leaves them out
if {$view eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views/$design.v.partial
  file rename -force $views/$design.v.partial $views/$design.v
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, every view would take the slow
# corner's clock-to-output.
suppress_message STA 1212
foreach lib [concat [cell_liberty LVT $view] [cell_liberty SLVT $view] [macro_liberty $macros]] {
  read_liberty $lib
}

# Propagated clocks once the block has a clock tree, that is once its clock
# port drives anything other than registers, clock gates and memories
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
    set ::clock_tree_built 1
  }
}

# A clock port's driving cell would enter every arc of the model (25 ps),
# so the block's constraints are read with set_driving_cell set aside
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
source $rc_script
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics once the block is routed, else the placement estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib.partial
file rename -force $views/${design}_$view.lib.partial $views/${design}_$view.lib

set report [open $out/reports/views_$view.txt w]
puts $report [format "%-28s %s" "Source" $::env(VIEW_SOURCE)]
puts $report [format "%-28s %s" "Corner" $view]
puts $report [format "%-28s %s" "Clocks" [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
puts $report [format "%-28s %s" "Parasitics" [expr {$routed ? "extracted" : "placement estimate"}]]
close $report
