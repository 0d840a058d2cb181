# ============================================================================
# eco_pin_timing.tcl   Routed top timed with the north link's ECO pins
# ============================================================================

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
set ::clock_tree_built 1
open_checkpoint final

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_file $out/eco_pin_timing.txt.partial
file delete -force $report_file

foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# North link budgets
# ----------------------------------------------------------------------------

# After the ECO the north link keeps 52% of the cycle at its pins, against
# the 40% of the base revision
set north_inputs  [get_ports {mesh_n_in_flit* mesh_n_in_valid mesh_n_out_credit}]
set north_outputs [get_ports {mesh_n_out_flit* mesh_n_out_valid mesh_n_in_credit}]
set eco_budget    [expr {int(ceil(0.52 * $clock_period))}]

proc tighten_north_budgets {} {
  set_input_delay  {*}$::clk_outside -max $::eco_budget $::north_inputs
  set_output_delay {*}$::clk_outside -max $::eco_budget $::north_outputs
}

# Worst setup and hold slack at the north link's ports, by corner
proc report_north {title} {
  set report [open $::report_file a]
  puts $report $title
  puts $report [format "  %-8s %-8s %12s %12s" Corner Ports "Setup (ps)" "Hold (ps)"]
  foreach corner $::session_corners {
    foreach {kind ports} [list inputs $::north_inputs outputs $::north_outputs] {
      set side [expr {$kind eq "inputs" ? "-from" : "-to"}]
      foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths $side $ports -path_delay $delay -scenes $corner]
        if {[llength $paths] == 0} {
          error "eco pins: no $delay path at the north $kind, corner $corner"
        }
        set $name [get_property [lindex $paths 0] slack]
      }
      puts $report [format "  %-8s %-8s %12.1f %12.1f" $corner $kind $setup $hold]
    }
  }
  puts $report ""
  close $report
}

# ----------------------------------------------------------------------------
# Base pin positions
# ----------------------------------------------------------------------------

# Both positions are timed on global routing, so that the two compare.
# The global router leaves a net that has a wire alone, and after the ECO
# stage every net has one: this session, which writes no database, takes
# the signal nets' wires and guides out first.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}
pin_access

# The router takes the level's own options (groute_options), as the top's
# global routing stage does. This routing serves only as the parasitics
# of the two estimates and is not kept: where it leaves an overflow, the
# report gives its figure and the router's congestion report, and the
# estimate stands on that routing.
if {![info exists groute_options]} {
  set groute_options {}
}
proc route_globally {name} {
  set congestion $::out/reports/eco_pin_congestion_$name.rpt
  file delete -force $congestion
  utl::teeStringBegin
  global_route -congestion_report_file $congestion -verbose -allow_congestion {*}$::groute_options
  set messages [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
    error "eco pins: no overflow figure in the global router's report"
  }
  if {$overflow == 0} {
    return "no global routing overflow"
  }
  if {![file exists $congestion]} {
    error "eco pins: global routing overflow of $overflow and no congestion report"
  }
  return "global routing overflow of $overflow (reports/[file tail $congestion])"
}

set routing [route_globally base]
estimate_parasitics -global_routing
tighten_north_budgets
report_north "North link at its base pins, global routing, budget $eco_budget ps, $routing"

# ----------------------------------------------------------------------------
# ECO pin positions
# ----------------------------------------------------------------------------

# The east half of the north edge, from the centre line to the keep-out, on
# every fourth M7 track clear of the supply straps
set m7 [$tech findLayer M7]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {[$box xMin] - 0.2 * $dbu}] [expr {[$box xMax] + 0.2 * $dbu}]]
      }
    }
  }
}

set die [$block getDieArea]
set west_end [expr {[$die xMax] / 2 + $dbu}]
set keepout_x [expr {[$die xMax]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] >= [$die yMax] - $dbu} {
    set keepout_x [expr {min($keepout_x, [$box xMin])}]
  }
}
set east_end [expr {$keepout_x - $dbu}]

set free {}
set index 0
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$track < $west_end || $track > $east_end || [incr index] % $pin_step_tracks} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend free $track
  }
}

set names {}
foreach port [concat $north_inputs $north_outputs] {
  lappend names [get_name $port]
}
set names [lsort -dictionary $names]
if {[llength $free] < [llength $names]} {
  error "eco pins: [llength $names] pins need more than [llength $free] tracks"
}

suppress_message PPL 70
set step [expr {double([llength $free]) / [llength $names]}]
set slot [expr {$step / 2}]
foreach name $names {
  set x [expr {double([lindex $free [expr {int($slot)}]]) / $dbu}]
  place_pin -pin_name $name -layer M7 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size [list 0.032 $pin_length] -force_to_die_boundary
  set slot [expr {$slot + $step}]
}

set routing [route_globally moved]
estimate_parasitics -global_routing
tighten_north_budgets
report_north [format "North link at the ECO pins (x %.1f to %.1f um), global routing, budget %d ps, %s" \
  [expr {double([lindex $free 0]) / $dbu}] [expr {double([lindex $free end]) / $dbu}] $eco_budget \
  $routing]

sta::redirect_file_append_begin $report_file
foreach corner $session_corners {
  report_checks -path_delay max -scenes $corner -through $north_outputs -digits 1 \
    -fields {slew capacitance fanout}
  report_checks -path_delay max -scenes $corner -through $north_inputs -digits 1 \
    -fields {slew capacitance fanout}
}
sta::redirect_file_end
file rename -force $report_file $out/eco_pin_timing.txt
