# ============================================================================
# handoff_views.tcl   Hand-off abstract and netlists of a routed block
# ============================================================================

source flow/scripts/handoff_load.tcl

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over its whole outline, so that
# the level above crosses it only above its own top layer
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.partial

# The top's keep-out is obstructed on every layer, and the abstract closed
# M8, M9 and Pad over the whole die for it. Above the block's top routing
# layer the abstract keeps the obstructions' own boxes, so that the chip
# can route and feed the block over the rest.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend kept [[$box getTechLayer] getName] [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set input [open $handoff/$design.lef.partial]
set lines [split [read -nonewline $input] \n]
close $input
set abstract {}
set section ""
set above 0
foreach line $lines {
  if {[regexp {^  (OBS|END)\s*$} $line -> section]} {
    set above 0
  } elseif {$section eq "OBS" && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set above [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
    if {$above} {
      if {[dict exists $kept $layer_name]} {
        lappend abstract $line {*}[lsort -unique [dict get $kept $layer_name]]
      }
      continue
    }
  } elseif {$above} {
    continue
  }
  lappend abstract $line
}
set output [open $handoff/$design.lef.partial w]
puts $output [join $abstract \n]
close $output
publish $handoff/$design.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
if {![llength $physical]} {
  error "hand-off netlists: no fill, decap or tap cell in [file tail $::env(HANDOFF_SOURCE)]"
}

# Logical netlist for simulation and timing: fill, decap and tap cells have
# no Liberty and no model
write_verilog -remove_cells $physical $handoff/$design.v.partial
publish $handoff/$design.v

# Physical netlist with every cell and the supply connections
write_verilog -include_pwr_gnd $handoff/${design}_physical.v.partial
publish $handoff/${design}_physical.v
