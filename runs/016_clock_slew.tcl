# ============================================================================
# 016_clock_slew.tcl   Clock-pin slew at TT by driving net
# ============================================================================
#
# Run 016. Opens STAGE from FLOW_OUT on placement parasitics (or on global
# routing with PARASITICS=global_routing) and lists, by driving cell, the
# clock nets whose worst flop clock-pin slew at TT reaches LIMIT ps.
#   DESIGN=qinling_sxr FLOW_OUT=build/flow/qinling_sxr FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=4 STAGE=7_cts LIMIT=45 openroad -no_init -no_splash -exit runs/016_clock_slew.tcl

set session_corners {typical}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
open_checkpoint $::env(STAGE) $parasitics
set_propagated_clock [all_clocks]
set limit $::env(LIMIT)
set scene [list [sta::find_scene typical]]

set worst [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value 0.0
  foreach edge {rise fall} {
    set value [expr {max($value, [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge $scene max 0 2])}]
  }
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $value [get_full_name $pin]]
  }
}

set rows {}
dict for {name entry} $worst {
  lassign $entry value pin
  if {$value < $limit} {
    continue
  }
  set driver ""
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  set fanout [llength [[[ord::get_db_block] findNet $name] getITerms]]
  lappend rows [list $value $name $fanout $driver $pin]
}
puts [format "%-8s %-34s %-6s %-44s %s" "Slew" "Net" "Pins" "Driver" "Worst pin"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row value name fanout driver pin
  puts [format "%-8.1f %-34s %-6d %-44s %s" $value $name $fanout $driver $pin]
}
puts "clock nets at or above $limit ps at TT: [llength $rows] of [dict size $worst]"
