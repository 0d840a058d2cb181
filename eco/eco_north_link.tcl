# ============================================================================
# eco_north_link.tcl   North link pins moved and rerouted on the routed top
# ============================================================================

set session_corners {slow fast}
source flow/scripts/load_corners.tcl
read_db $eco_base/final.odb
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_file $out/reports/eco_summary.txt
file delete -force $report_file

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}
}

# ----------------------------------------------------------------------------
# North link ports in pin order
# ----------------------------------------------------------------------------

proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[string match {*\[\*\]} $pattern]} {
      set stem [string range $pattern 0 end-3]
      for {set bit 0} {$bit < $::eco_flit_width} {incr bit} {
        lappend names "$stem\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}
set output_names [expand_ports $eco_north_outputs]
set input_names  [expand_ports $eco_north_inputs]
set names [concat $output_names $input_names]
foreach name $names {
  if {[$block findBTerm $name] eq "NULL"} {
    error "eco: no port $name in [file tail $eco_base]/final.odb"
  }
}
foreach bterm [$block getBTerms] {
  if {[string match mesh_n_* [$bterm getName]] && [$bterm getName] ni $names} {
    error "eco: port [$bterm getName] of the north link has no place in the pin order"
  }
}

# ----------------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------------

# The east half of the north edge, from the centre line to the keep-out, on
# every fourth M7 track clear of the supply straps, as the ECO pin timing
# of the base revision places them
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
set keepout_x [$die xMax]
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
if {[llength $free] < [llength $names]} {
  error "eco: [llength $names] pins need more than [llength $free] tracks"
}

set base_pins [dict create]
foreach name $names {
  set box [[$block findBTerm $name] getBBox]
  dict set base_pins $name [expr {([$box xMin] + [$box xMax]) / 2}]
}

suppress_message PPL 70
set step [expr {double([llength $free]) / [llength $names]}]
set slot [expr {$step / 2}]
set top [expr {double([$die yMax]) / $dbu}]
set pin_table {}
foreach name $names {
  set x [lindex $free [expr {int($slot)}]]
  place_pin -pin_name $name -layer M7 -location [list [expr {double($x) / $dbu}] $top] \
    -pin_size [list 0.032 $pin_length] -force_to_die_boundary
  lappend pin_table [list $name [dict get $base_pins $name] $x]
  set slot [expr {$slot + $step}]
}

# The pin-table generator reads the order back from the database, so each
# pin must stand on the north edge, east of the one before it and west of
# the keep-out
set last [expr {[$die xMax] / 2}]
foreach name $names {
  set box [[$block findBTerm $name] getBBox]
  if {[$box yMax] != [$die yMax] || [$box xMin] <= $last || [$box xMax] > $keepout_x} {
    error "eco: pin $name at x [expr {double([$box xMin]) / $dbu}] um is out of order or off the east half"
  }
  set last [$box xMax]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every net takes the placement estimate. The base revision's SPEF is not
# read for the other nets, since an estimate made after it for the moved
# nets replaced the extracted parasitics of every net.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $eco_sdc_func {
  read_constraints $sdc
}
estimate_parasitics -placement
report_corner_slack $report_file "Pins moved, before buffering (placement estimate)"

# ----------------------------------------------------------------------------
# Outputs that take a spare buffer
# ----------------------------------------------------------------------------

# Slack and slew at each output pin, read before any change, since a cell
# connected through the database once the parasitics are loaded leaves the
# estimator inconsistent (EST-0104)
set buffered {}
set output_table {}
foreach name $output_names {
  set port [get_ports $name]
  set paths [find_timing_paths -to $port -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    error "eco: no setup path to $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set slew [get_property [get_ports $name] slew_max]
  lappend output_table [list $name $slack $slew]
  if {$slew > $eco_spare_slew || $slack < $eco_spare_margin} {
    lappend buffered $name
  }
}

# Spares by master, each tie net keeping one of its spares so that no tie
# cell is left without a load
set spares [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] in $eco_spare_masters} {
    set tie [[[$inst findITerm A] getNet] getName]
    dict lappend tie_loads $tie $inst
  }
}
foreach {tie insts} $tie_loads {
  foreach inst [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                          $insts] 1 end] {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {x y} {
  foreach master $::eco_spare_masters {
    if {![dict exists $::spares $master] || [llength [dict get $::spares $master]] == 0} {
      continue
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::spares $master] {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
    return $best
  }
  error "eco: no spare buffer left"
}

# The driver keeps its place and drives the spare nearest to it, and the
# spare drives the port, whose net keeps its name. The outputs farthest
# east take the BUFx8 spares first.
set spare_table {}
foreach name [lreverse $buffered] {
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: no driver on $name"
  }
  set box [[$driver getInst] getBBox]
  set spare [take_spare [$box xMin] [$box yMin]]
  set feed [odb::dbNet_create $block eco_feed_[string map {[ _ ] {}} $name]]
  $driver disconnect
  $driver connect $feed
  $spare setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $feed
  [$spare findITerm Y] connect $net
  lappend spare_table [list $name [[$driver getInst] getName] [$spare getName] [[$spare getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Global routing of the changed nets
# ----------------------------------------------------------------------------

set reroute [dict create]
foreach name $names {
  dict set reroute [[$block findBTerm $name] getNet] 1
}
foreach record $spare_table {
  set spare [$block findInst [lindex $record 2]]
  foreach pin {A Y} {
    dict set reroute [[$spare findITerm $pin] getNet] 1
  }
}
foreach net [$block getNets] {
  $net clearGuides
}
foreach net [dict keys $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The global router routes the nets without a wire, beside the demand of
# every other net
utl::teeStringBegin
global_route -congestion_report_file $out/reports/eco_congestion.rpt -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "eco: no overflow figure in the global router's report"
}
if {$overflow > 0} {
  error "eco: global routing overflow of $overflow"
}
set ndr_cleared 0
foreach net [$block getNets] {
  if {[signal_net $net] && ![dict exists $reroute $net]} {
    $net clearGuides
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_cleared
    }
  }
}
connect_supplies
write_db $out/eco_placed.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# In rounds of a session each, as the base revision's ECO stage routes
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
set route_rounds {}
set round_in $out/eco_placed.odb
set round_report ""
set violations 0
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set passes [expr {$round < $eco_route_rounds ? min($end_iter, $eco_round_end_iter) : $end_iter}]
  set round_out $out/eco_round$round.odb
  file delete -force $out/reports/route_eco_round$round.txt
  exec env ECO_ROUND=$round ECO_ROUND_IN=$round_in ECO_ROUND_REPORT=$round_report \
    ECO_ROUND_OUT=$round_out ECO_ROUND_PASSES=$passes \
    ECO_ROUND_RESULT=$out/reports/route_eco_round$round.txt \
    openroad -no_init -no_splash -exit flow/scripts/route_eco_route.tcl >@ stdout 2>@ stderr
  set result [open $out/reports/route_eco_round$round.txt]
  set record [string trim [read $result]]
  close $result
  if {[llength $record] != 6} {
    error "eco: round $round gave no figures"
  }
  lappend route_rounds $record
  set violations [lindex $record 2]
  if {$round > 1} {
    file delete -force $round_in
  }
  set round_in $round_out
  set round_report $out/reports/route_eco_drc_round$round.rpt
  if {$violations == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file a]
puts $report ""
puts $report "Pin order, west to east (x in um)"
puts $report [format "  %-4s %-22s %10s %10s" Slot Port Base ECO]
set slot 0
foreach record $pin_table {
  lassign $record name base x
  puts $report [format "  %-4d %-22s %10.3f %10.3f" [incr slot] $name [expr {double($base) / $dbu}] \
    [expr {double($x) / $dbu}]]
}
puts $report ""
puts $report "Outputs at SS before buffering (placement estimate)"
puts $report [format "  %-22s %12s %12s %s" Port "Slack (ps)" "Slew (ps)" Spare]
foreach record $output_table {
  lassign $record name slack slew
  set used "-"
  foreach spare $spare_table {
    if {[lindex $spare 0] eq $name} {
      set used "[lindex $spare 2] after [lindex $spare 1]"
    }
  }
  puts $report [format "  %-22s %12.1f %12.1f %s" $name $slack $slew $used]
}
puts $report ""
puts $report [format "%-44s %d" "Pins moved" [llength $names]]
puts $report [format "%-44s %d" "Spare buffers used" [llength $spare_table]]
puts $report [format "%-44s %d" "Nets routed again" [dict size $reroute]]
foreach record $route_rounds {
  lassign $record round attempts count nets access open
  puts $report [format "%-44s %s" "Round $round: router runs, violations" "$attempts, $count"]
  puts $report [format "%-44s %s" "Round $round: nets given fresh guides" \
                  "$nets for violations, $open around them, $access for pin access"]
}
puts $report [format "%-44s %d" "Clock nets kept without their spacing rule" $ndr_cleared]
puts $report [format "%-44s %d" "Router violations" $violations]
close $report

if {$violations > 0} {
  file rename -force $round_in $out/eco_route.failed.odb
  error "eco: $violations violations after detailed routing"
}
file rename -force $round_in $out/eco_route.odb
