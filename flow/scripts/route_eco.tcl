# ============================================================================
# route_eco.tcl   Timing, slew, port-buffer and router repairs on the routed
#                 block's extracted timing
# ============================================================================

# Setup read about 20 ps worse at SS on extraction than on global routing
# (run 015), and on the top the long nets between the spine and the pocket
# lost far more once their detailed routes were known (run 017: some 240 ps
# on one net of 150 um). Here the routed block is extracted, and repair works
# on those parasitics:
#   - registers at the ends of failing paths take their SLVT twin, and
#     those that launch them move to an earlier net of the clock tree;
#   - registers that capture failing paths ahead of the mean clock
#     arrival get a delay on their clock;
#   - input ports that reach logic without a buffer get one;
#   - repair_design mends slew and capacitance, and long nets that it
#     leaves over the slew limit get a repeater;
#   - repair_timing mends hold (setup repair is left out, see below);
#   - nets that the route stage left with a violation are routed again.
# Every cell that was there keeps its place: new cells go into the gaps
# that the fill leaves once it is taken out, and the fill is put back. Only
# the nets whose pins changed are routed again: the router sees the guides
# of those nets alone, and keeps every wire that has none. Routing goes in
# rounds (route_eco_route.tcl).
#
# A flavor swap (LVT to SLVT of the same cell) has the same footprint and
# pins, so it needs no new wire.
#
# The stage runs three times. The first pass (10_eco) works on the route
# stage's database and the second (10_eco2) on the first pass's routed
# result, both with the clock changes, so that paths that the first pass's
# new routes leave failing get theirs in turn (run 032: -21.2 ps at SS, to
# a capture that had not failed before). The third (10_hold) works on the
# second's routed result without clock changes, so that hold repair and
# the delays' hold check read the extracted routes of every net that the
# clock passes changed. In run 030 a pass left hold at +5.0 ps at FF on the
# placement estimate of its changed nets, and -11.5 ps once they were
# routed (head_flit, on delayed clocks). The environment names each pass:
#   ECO_SOURCE         database in (10_route)
#   ECO_RESULT         database out (10_eco)
#   ECO_NAME           prefix of the reports and parasitics (route_eco)
#   ECO_CAPTURE_DELAY  1 for the launch clock advance and the capture clock
#                      delay, 0 without (1)
#   ECO_LEAVE          1 when a later pass routes again the nets of the
#                      violations that this one leaves, 0 when the pass
#                      fails on any (0)

set eco_source 10_route
set eco_result 10_eco
set eco_name route_eco
set eco_capture_delay 1
set eco_leave 0
foreach {variable name} {eco_source ECO_SOURCE eco_result ECO_RESULT eco_name ECO_NAME
                         eco_capture_delay ECO_CAPTURE_DELAY eco_leave ECO_LEAVE} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# Hold is repaired at all three corners: in run 030, with SS and FF alone,
# a scan path in u_events2 came out at -2.1 ps at TT and +3.1 ps at SS.
set session_corners {slow typical fast}
source flow/scripts/load_corners.tcl
read_db $out/$eco_source.odb
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_file $out/reports/${eco_name}_summary.txt
file delete -force $report_file

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
if {![info exists eco_route_attempts]} {
  set eco_route_attempts 8
}
if {![info exists groute_adjustments]} {
  set groute_adjustments [list $min_layer-$max_layer 0.25]
}
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# The routed state
# ----------------------------------------------------------------------------

# Each cell's master and place, and each signal net's pins, so that what
# repair changes can be found afterwards
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# Nets with a violation that the route stage, or the pass before, left.
# The router prints the database's names, whose brackets may be escaped, so
# the sources are split on blanks, not read as a Tcl list, and a name that
# is not in the design stops the stage.
set violation_nets {}
set violation_report [expr {$eco_source eq "10_route" ? "$out/reports/route_drc.rpt"
                                                       : "$out/reports/${eco_source}_drc.rpt"}]
if {[file exists $violation_report]} {
  set drc [open $violation_report]
  foreach line [split [read $drc] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.*)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          close $drc
          error "route eco: $violation_report names net $name, which is not in the design"
        }
        if {[signal_net $net] && [$net getName] ni $violation_nets} {
          lappend violation_nets [$net getName]
        }
      }
    }
  }
  close $drc
}

# The route stage's guides come out, and the stage's own global routing
# gives the changed nets new ones after repair
foreach net [$block getNets] {
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Room for new cells
# ----------------------------------------------------------------------------

# Fill and decap come out, and every other cell is locked, so that the
# legalizer puts new and resized cells into the gaps and moves nothing else.
# They come out ahead of the parasitics: an instance removed once these are
# loaded leaves the estimator inconsistent (EST-0104).
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set removed_fill 0
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                            [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Every unchanged net takes its extracted parasitics, and a net that repair
# changes takes the placement estimate. The global router's estimate would
# need its routes in this session, and on the routed top one net's stored
# guides missed a pin, which stopped repair (RSZ-0074). Extraction rewrites
# the wires of the database that it reads, and the router then found some
# 500,000 violations among them in its first pass (run 018), so it runs on
# the route stage's database in a session of its own.
exec env EXTRACT_SOURCE=$out/$eco_source.odb EXTRACT_SPEF=$out/$eco_name.spef \
  openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $session_corners {
  read_spef -corner $corner $out/$eco_name.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
foreach corner $session_corners {
  read_spef -corner $corner $out/$eco_name.spef
}
report_corner_slack $report_file "Extracted, before repair"

# ----------------------------------------------------------------------------
# Registers and launch clocks of the failing paths
# ----------------------------------------------------------------------------

# In run 031 the worst paths at SS ran from the crossbar's grant registers
# to the pocket (u_switch.grant_q[38] to u_inject3.pin_valid, -75.4 ps):
# launched at 504.1 ps, 36.6 ps of it in a balance buffer of the tree stage
# (clkbuf_balance4267), and captured at 401.1 ps on the pocket's arm. Two
# changes come ahead of the capture clock delays, both on the registers at
# the ends of the failing paths at SS (up to eco_launch_paths distinct paths
# to each failing endpoint):
#   - a register of the LVT flavor takes its SLVT twin, which has the same
#     footprint and pins, so it needs no new wire (SDFHx1: 94.3 to 74.5 ps
#     from clock to output, and 3.3 ps less setup, on that path);
#   - a register that launches a failing path moves its clock pin to an
#     earlier net of the tree, at any level (the input of a balance buffer,
#     another leaf, a branch), whose driver lies within leaf_buffer_reach
#     (um) of it: the smallest
#     advance that covers the path's deficit, or the largest there is. The
#     net's clock comes from the port through buffers alone, as the
#     register's own does, so no clock gate is crossed; it arrives no
#     earlier than the earliest register of clk, so that the spread through
#     the hierarchy does not grow, and for a register on a port path no
#     more than eco_skew_ceiling (ps) ahead of the mean (midway between
#     early and late, as sign-off takes it); the paths that the
#     register captures keep eco_skew_margin (ps) after the advance; and
#     the old net keeps at least one load.
# The advance shortens the hold of the paths that the register launches;
# hold repair follows, and an advance that leaves a hold miss is taken back
# after it (see "Clock changes that hold repair cannot pay for").
foreach {name value} {eco_skew_margin 5.0 eco_skew_buffers 4 eco_skew_ceiling 20.0
                       eco_skew_spread 85.0 eco_launch_paths 20 eco_launch_rounds 4
                       eco_advance_min 5.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
set dbu_per_um [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set mean_arrival [mean_clock_arrival clk slow]
set earliest_arrival 1e9
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_property $clocks name] eq "clk" &&
      [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set earliest_arrival [expr {min($earliest_arrival, [get_property $pin arrival_max_rise])}]
  }
}

# A register's clock pin, or an empty string
proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}
# Whether a register's data or output reaches a port
proc on_port_path {cell} {
  set data {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend data $pin
    }
  }
  foreach object [concat [get_fanin -to $data -flat -startpoints_only] \
                    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                       -flat -endpoints_only]] {
    if {[string first / [get_full_name $object]] < 0} {
      return 1
    }
  }
  return 0
}
# A register's clock arrival at SS midway between early and late, as
# sign-off takes it for the mean and for port-register skew. The late
# arrival alone reads 5 to 7% above it (run 032's first pass:
# u_inject2.ready at 508.3 ps late and 474.8 ps midway), and compared with
# the mean it held the pocket's port registers out of any delay (run 031).
proc mid_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk slow]]
}
# Driver instance of an odb net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Port at the root of an odb net through buffers alone, or an empty string
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A path that passes once its launch moves can leave the next one behind
# it, from another register, so the registers are read again after each
# round, up to eco_launch_rounds rounds.
set advanced [dict create]
set advance_refused 0
set launch_seen [dict create]
set load_count [dict create]
set flavor_swaps 0
set reach [expr {$leaf_buffer_reach * $dbu_per_um}]
for {set launch_round 0} {$launch_round < $eco_launch_rounds} {incr launch_round} {
  set advanced_before [dict size $advanced]
  set swaps_before $flavor_swaps
  set launch_regs [dict create]
  set launch_need [dict create]
  set end_regs [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count $eco_launch_paths -unique_paths_to_endpoint -slack_max 0] {
    set need [expr {$eco_skew_margin - [get_property $path slack]}]
    foreach {kind pin} [list launch [get_property $path startpoint] end [get_property $path endpoint]] {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$kind eq "launch"} {
        dict set launch_regs $name $cell
        if {![dict exists $launch_need $name] || [dict get $launch_need $name] < $need} {
          dict set launch_need $name $need
        }
      } else {
        dict set end_regs $name $cell
      }
    }
  }

  # SLVT twins
  foreach cell [dict values [dict merge $end_regs $launch_regs]] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:DFF|SDF)\S*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $twin
    incr flavor_swaps
  }

  # Tap nets: driven by a buffer of the tree, at any level, with clk at the
  # port at their root
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_memory_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[buffer_root $net] ne "clk"} {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list $net $x $y $arrival]
  }

  foreach name [expr {$eco_capture_delay ? [dict keys $launch_regs] : {}}] {
    if {[dict exists $launch_seen $name]} {
      continue
    }
    dict set launch_seen $name 1
    set cell [dict get $launch_regs $name]
    set clock_pin [register_clock_pin $cell]
    if {$clock_pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old_net [$iterm getNet]
    if {[buffer_root $old_net] ne "clk"} {
      incr advance_refused
      puts "route eco: $name kept (its clock passes a cell other than a buffer)"
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set capture_slack 1e9
    foreach path [find_timing_paths -to $cell -path_delay max -scenes slow -group_path_count 1] {
      set capture_slack [get_property $path slack]
    }
    set floor $earliest_arrival
    set most [expr {$capture_slack - $eco_skew_margin}]
    if {[on_port_path $cell]} {
      set most [expr {min($most, [mid_arrival $clock_pin] - $mean_arrival + $eco_skew_ceiling)}]
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set need [dict get $launch_need $name]
    set choice ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y tap_arrival
      set advance [expr {$arrival - $tap_arrival}]
      if {$net eq $old_net || abs($tap_x - $x) + abs($tap_y - $y) > $reach || $tap_arrival < $floor ||
          $advance < $eco_advance_min || $advance > $most} {
        continue
      }
      # The smallest advance that covers the need, else the largest
      if {$choice eq "" ||
          ($advance >= $need && ([lindex $choice 1] < $need || $advance < [lindex $choice 1])) ||
          ($advance < $need && [lindex $choice 1] < $need && $advance > [lindex $choice 1])} {
        set choice [list $net $advance]
      }
    }
    set old_name [$old_net getName]
    if {![dict exists $load_count $old_name]} {
      dict set load_count $old_name [expr {[llength [$old_net getITerms]] - 1}]
    }
    if {$choice eq "" || [dict get $load_count $old_name] <= 1} {
      incr advance_refused
      puts "route eco: $name kept at [format %.1f $arrival] ps\
        ([expr {$choice eq "" ? "no earlier net within reach" : "last load of $old_name"}],\
        at most [format %.1f $most] ps earlier, no earlier than [format %.1f $floor] ps)"
      continue
    }
    lassign $choice net advance
    dict incr load_count $old_name -1
    $iterm disconnect
    $iterm connect $net
    dict set advanced $name [list $old_net $advance $iterm $clock_pin]
    puts "route eco: $name advanced [format %.1f $advance] ps, [$old_net getName] to [$net getName]"
  }
  if {[dict size $advanced] == $advanced_before && $flavor_swaps == $swaps_before} {
    break
  }
}
puts "route eco: $flavor_swaps registers on failing paths take their SLVT twin;\
  [dict size $advanced] launching registers moved to an earlier tree net, $advance_refused\
  left as they are, in [expr {$launch_round + 1}] rounds"
# A pin moved or a master swapped outside the resizer leaves the estimator
# inconsistent (EST-0104 at the next buffer insertion or repair, runs 032a
# and 032b), so the parasitics are read again,
# as at the start: the moved pins are not on their new nets' extracted
# routes until the second pass.
if {[dict size $advanced] > 0 || $flavor_swaps > 0} {
  estimate_parasitics -placement
  foreach corner $session_corners {
    read_spef -corner $corner $out/$eco_name.spef
  }
}
report_corner_slack $report_file "After launch clock advance"

# ----------------------------------------------------------------------------
# Capture clocks of the failing endpoints
# ----------------------------------------------------------------------------

# A register that captures a failing path at SS gets BUFx4 delay buffers
# ahead of its clock pin alone, as the tree stage balances leaves, here on
# the extracted routes. Most of the misses cross from one arm of the tree
# to another, whose paths part near the root and so lose the 5% derate on
# some 450 ps of latency each (run 029 after the tree: launch 519.7 ps late,
# capture 447.0 ps early). A register gets as many buffers as its failing
# path needs to reach eco_skew_margin (ps), at most eco_skew_buffers, and
# fewer where the paths that it launches would keep less than
# eco_skew_margin after the delay, where a register on a port path would
# arrive more than eco_skew_ceiling (ps) after the mean, midway between
# early and late, well inside the port-register limit, or where any register would arrive more than
# eco_skew_spread (ps) after the earliest register of clk at SS. The last
# keeps the specification's 100 ps of skew through the hierarchy, less
# 15 ps for the routes and the slices' own spread: in run 030, without it,
# the delays took the spread to 132.7 ps (460.2 to 592.9 ps). A buffer's
# delay grows with its load, so a register that still arrives past that
# bound after the delay loses the buffer next to its clock pin again, one
# a round. A register that would get none is left as it is.
# Hold repair follows; a delay that leaves a hold miss is taken out again
# after it (see "Clock changes that hold repair cannot pay for").
lassign $clock_balance skew_cell skew_step
set skew_bound [expr {$earliest_arrival + $eco_skew_spread}]
set skew_groups [dict create]
set skew_refused 0
set skew_partial 0

# The path ends go once the next search starts, so their figures are taken
# first
set failing {}
set failing_paths {}
if {$eco_capture_delay} {
  set failing_paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max 0]
}
foreach path $failing_paths {
  lappend failing [list [get_property $path endpoint] [get_property $path slack]]
}
foreach record $failing {
  lassign $record endpoint slack
  set cell [get_cells -of_objects $endpoint]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set deficit [expr {$eco_skew_margin - $slack}]
  set count [expr {int(ceil($deficit / $skew_step))}]
  set launch_slack 1e9
  foreach launched [find_timing_paths -from $cell -path_delay max -scenes slow -group_path_count 1] {
    set launch_slack [get_property $launched slack]
  }
  set port_register 0
  foreach object [concat [get_fanin -to $endpoint -flat -startpoints_only] \
                    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                       -flat -endpoints_only]] {
    if {[string first / [get_full_name $object]] < 0} {
      set port_register 1
      break
    }
  }
  set room [expr {min($eco_skew_buffers, int(floor(($launch_slack - $eco_skew_margin) / $skew_step)),
                     int(floor(($skew_bound - $arrival) / $skew_step)))}]
  if {$port_register} {
    set room [expr {min($room, int(floor(($mean_arrival + $eco_skew_ceiling - [mid_arrival $clock_pin]) /
                                        $skew_step)))}]
  }
  if {$room < 1} {
    incr skew_refused
    continue
  }
  if {$count > $room} {
    set count $room
    incr skew_partial
  }
  dict lappend skew_groups [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $clock_pin
}
set skew_buffers 0
dict for {group pins} $skew_groups {
  lassign $group leaf count
  for {} {$count > 0} {incr count -1} {
    insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -buffer_name clkbuf_skew -net_name clknet_skew
    incr skew_buffers
  }
}
puts "route eco: $skew_buffers delay buffers ahead of [dict size $skew_groups] groups of capture registers\
  ($skew_partial registers with less than their paths need), $skew_refused failing registers left as they are"

# Registers past the skew bound after the delay
set skew_late_removed 0
for {set round 0} {$round < $eco_skew_buffers} {incr round} {
  set names {}
  dict for {group pins} $skew_groups {
    set pin [lindex $pins 0]
    if {[get_property $pin arrival_max_rise] <= $skew_bound} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_skew* [$driver getName]] &&
          [$driver getName] ni $names} {
        lappend names [$driver getName]
      }
    }
  }
  # remove_buffers with no instance, or with a name that matches none,
  # takes out every buffer of the design, the clock tree too
  if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
    break
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "route eco: delay buffer $name was not taken out"
    }
  }
  incr skew_late_removed [llength $names]
}
puts "route eco: earliest register of clk at [format %.1f $earliest_arrival] ps (SS), bound\
  [format %.1f $skew_bound] ps; $skew_late_removed delay buffers taken out again past it"
report_corner_slack $report_file "After capture clock delay"

# ----------------------------------------------------------------------------
# Long routes kept
# ----------------------------------------------------------------------------

# A net that repair changes is timed on the placement estimate until it is
# routed again, and on a long net that estimate reads well below the route:
# in run 019 repair took setup at SS from -109.0 to -38.1 ps on it, and the
# new routes gave -155.8 ps, the worst path crossing net1884 (170 um from
# the spine to the pocket), 39.8 fF extracted before the change, 45.7 fF
# after its new route, 0.57 ns of slew at its far end. A net whose pins
# span eco_keep_net_span (um, half the perimeter of their box) or more
# therefore keeps its route: the net and every cell on it are left to
# repair as they are (dont-touch), and are timed on their extracted
# parasitics throughout, once slew and capacitance are mended. Nets of
# more than eco_keep_net_fanout loads, the broadcast trees, stay open to
# repair, so that their many cells are not frozen. The marks come off
# before the database is written.
if {![info exists eco_keep_net_span]} {
  set eco_keep_net_span 80
}
if {![info exists eco_keep_net_fanout]} {
  set eco_keep_net_fanout 8
}
set dbu_per_um [$block getDbUnitsPerMicron]
set kept_nets {}
set kept_insts [dict create]
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_keep_net_fanout + 1} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $eco_keep_net_span * $dbu_per_um} {
    lappend kept_nets $net
    foreach iterm [$net getITerms] {
      dict set kept_insts [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
puts "route eco: [llength $kept_nets] nets of $eco_keep_net_span um or more and\
  [dict size $kept_insts] cells on them kept"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first, then setup, then hold. Pin swaps are left
# out: each routes two nets again for a few picoseconds (run 018: 62 swaps
# in the first trial). The scan enable stays
# at its case value in the first two, so that its tree is not taken apart,
# and is released for hold, whose shift paths it selects.
set eco_utilization 100
repair_design -max_utilization $eco_utilization
report_corner_slack $report_file "After repair_design"

# The long nets are kept from here on. Kept through repair_design too, a
# driver over the slew limit on one of them stayed (run 020, 0.337 ns).
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst [dict values $kept_insts] {
  $inst setDoNotTouch 1
}

# Setup repair is left out. On the extracted top of run 020 repair_timing
# stopped with signal 11 at its first move, a rebuffering
# (GlobalRouter::getPinGridPositions, from Resizer::makeBufferedNetGroute)
# and, with the moves limited to threshold swaps and sizing, a swap
# (GlobalRouter::addDirtyNet, from the global router's database callback).
# Clearing the route stage's guides and setting the parasitics source to
# the placement estimate did not avoid either. Run 019's repair, with the
# same commands, had not stopped.
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_utilization
set_case_analysis 0 [get_ports $scan_enable]
report_corner_slack $report_file "After hold repair"

# ----------------------------------------------------------------------------
# Clock changes that hold repair cannot pay for
# ----------------------------------------------------------------------------

# A delayed register's short paths may come over kept nets, where hold
# repair cannot add delay (run 029: -58.6 ps at SS and -43.1 ps at FF on
# head_flit and u_inject3.skid_flit after repair, from +19.8 and +9.5 ps
# before the delay). For each register that still misses hold at any
# corner, in shift mode too, the delay buffer next to its clock pin comes
# out, one a round, and a register that launches such a miss after an
# advance goes back to its old net; hold repair runs once more after the
# last round. A buffer on a group's leaf delays every register of the
# group, so the group loses it together.
unset_case_analysis [get_ports $scan_enable]
set skew_removed 0
set advance_removed 0
for {set round 0} {$round < $eco_skew_buffers} {incr round} {
  set missing {}
  set starts {}
  foreach scene $session_corners {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      lappend missing [get_property $path endpoint]
      set start [get_property $path startpoint]
      if {[string first / [get_full_name $start]] >= 0} {
        lappend starts [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  # An advanced register that launches a hold miss gets its delay back in
  # delay buffers ahead of its clock pin, through the resizer, since a pin
  # moved outside it would leave the estimator inconsistent
  set taken_back 0
  foreach name [lsort -unique $starts] {
    if {![dict exists $advanced $name]} {
      continue
    }
    lassign [dict get $advanced $name] old_net advance iterm clock_pin
    for {set count [expr {max(1, round($advance / $skew_step))}]} {$count > 0} {incr count -1} {
      insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $clock_pin] \
        -load_pins $clock_pin -buffer_name clkbuf_back -net_name clknet_back
    }
    dict unset advanced $name
    incr taken_back
    incr advance_removed
    puts "route eco: $name delayed again ahead of its clock pin for hold"
  }
  set names {}
  foreach endpoint $missing {
    if {[string first / [get_full_name $endpoint]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_skew* [$driver getName]] &&
            [$driver getName] ni $names} {
          lappend names [$driver getName]
        }
      }
    }
  }
  # remove_buffers with no instance, or with a name that matches none,
  # takes out every buffer of the design, the clock tree too
  if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
    if {$taken_back == 0} {
      break
    }
    continue
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "route eco: delay buffer $name was not taken out"
    }
  }
  incr skew_removed [llength $names]
}
if {$skew_removed > 0 || $advance_removed > 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_utilization
}
set_case_analysis 0 [get_ports $scan_enable]
puts "route eco: $skew_removed delay buffers taken out again for hold, $advance_removed advances\
  taken back, in $round rounds"
report_corner_slack $report_file "After delays taken out for hold"
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst [dict values $kept_insts] {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Drivers on the failing paths
# ----------------------------------------------------------------------------

# In place of setup repair, each logic cell whose output slew exceeds
# eco_size_slew (ps) on the ten worst distinct paths to each endpoint within
# eco_size_margin (ps) of failing at SS is sized up to the smallest drive of
# its function and flavor at least twice its own, four times above 250 ps.
# The paths are read once, before any change, since timing after a change
# would go through the same global router update that stopped repair. With
# the worst path to each failing endpoint alone and 120 ps, the stage left
# two endpoints at -6.3 and -1.1 ps, whose slowest stage was a BUFx2 at
# 110 ps; sized at 90 ps, the next path to the same endpoint, through two
# BUFx2 at 174 and 141 ps, left -2.5 ps (run 020).
if {![info exists eco_size_slew]} {
  set eco_size_slew 90
}
if {![info exists eco_size_margin]} {
  set eco_size_margin 20
}
set path_file $out/reports/${eco_name}_failing_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 10 \
  -unique_paths_to_endpoint -slack_max $eco_size_margin -fields {slew capacitance fanout} -digits 1 > $path_file
proc cell_drive {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive fast flavor]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [list $family $value $flavor]
}
set size_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    set drive [cell_drive $name]
    if {!$banned && [llength $drive] && [$master getType] eq "CORE"} {
      lassign $drive family value flavor
      dict lappend size_masters $family/$flavor [list $value $name]
    }
  }
}
proc size_up {name master factor reason} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  set drive [cell_drive $master]
  if {$inst eq "NULL" || ![llength $drive] || [[$inst getMaster] getName] ne $master} {
    return
  }
  lassign $drive family value flavor
  if {![dict exists $::size_masters $family/$flavor]} {
    return
  }
  set target [expr {$value * $factor}]
  set choice ""
  foreach candidate [lsort -real -index 0 [dict get $::size_masters $family/$flavor]] {
    lassign $candidate candidate_value candidate_name
    if {$candidate_value > $value} {
      set choice $candidate_name
      if {$candidate_value >= $target} {
        break
      }
    }
  }
  if {$choice ne ""} {
    puts "route eco: $name $master -> $choice ($reason)"
    $inst swapMaster [[ord::get_db] findMaster $choice]
    incr ::eco_sized
  }
}

# Drivers over the slew limit that repair_design leaves. It counted the net
# of an INVx1 driving an output port 53 um away (0.337 ns at SS) as
# repaired, and changed nothing (run 020). Read before any change, as the
# paths are.
set slew_file $out/reports/${eco_name}_slew.txt
sta::redirect_file_begin $slew_file
report_check_types -max_slew -violators
sta::redirect_file_end
set slew_violators {}
set slew_pins {}
set slew_report [open $slew_file]
foreach line [split [read $slew_report] "\n"] {
  if {[regexp {^\s*((\S+)/\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin name slew]} {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      continue
    }
    lappend slew_pins [list $pin $slew]
    # At an input pin the net is slow, not the cell: its driver is sized.
    # Sizing the cell itself only loads the net more (run 031: _22592_ went
    # from OR2x4 to OR2x6 and its input stayed at 0.3258 ns).
    set sta_pin [get_pins -quiet $pin]
    set slow_net ""
    if {[llength $sta_pin] == 1} {
      set slow_net [get_nets -quiet -of_objects $sta_pin]
    }
    if {[llength $sta_pin] == 1 && [get_property $sta_pin direction] eq "input"} {
      set inst NULL
      set net [[sta::sta_to_db_pin $sta_pin] getNet]
      if {$net ne "NULL"} {
        set inst [net_driver $net]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
    }
    if {[lsearch -exact -index 0 $slew_violators $name] < 0} {
      lappend slew_violators [list $name [[$inst getMaster] getName] $slew $slow_net]
    }
  }
}
close $slew_report

# ----------------------------------------------------------------------------
# Repeaters on long nets over the slew limit
# ----------------------------------------------------------------------------

# A load pin that is still over the slew limit eco_repeater_reach (um) or
# more from its driver is slowed by the wire, not by the driver, and sizing
# the driver leaves it over (run 027: 18 such pins on nets of 80 um or
# more, worst 0.457 ns, after 63 drivers were sized). Its net gets a BUFx4
# halfway to the farthest such load, and the loads past the halfway mark
# move onto it, which quarters the RC of each half. The pins are those read
# above, before any change.
if {![info exists eco_repeater_reach]} {
  set eco_repeater_reach 40
}
if {![info exists eco_repeater_cell]} {
  set eco_repeater_cell BUFx4_ASAP7_75t_L
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set repeater_nets [dict create]
foreach violator $slew_pins {
  lassign $violator pin_name slew
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver [sta::sta_to_db_pin $candidate]
    }
  }
  if {$driver eq "" || $driver eq "NULL"} {
    continue
  }
  lassign [pin_point $driver] dx dy
  lassign [pin_point [sta::sta_to_db_pin $pin]] lx ly
  set reach [expr {abs($lx - $dx) + abs($ly - $dy)}]
  if {$reach < $eco_repeater_reach * $dbu_per_um} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $repeater_nets $name] || [lindex [dict get $repeater_nets $name] 1] < $reach} {
    dict set repeater_nets $name [list $net $reach $dx $dy $lx $ly]
  }
}
set repeaters 0
dict for {name record} $repeater_nets {
  lassign $record net reach dx dy lx ly
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lassign [pin_point [sta::sta_to_db_pin $pin]] x y
    if {abs($x - $dx) + abs($y - $dy) >= $reach / 2} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set x [expr {($dx + $lx) / 2.0 / $dbu_per_um}]
  set y [expr {($dy + $ly) / 2.0 / $dbu_per_um}]
  insert_buffer -buffer_cell $eco_repeater_cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net
  incr repeaters
}
puts "route eco: $repeaters repeaters on long nets over the slew limit"

set eco_sized 0
set paths [open $path_file]
foreach line [split [read $paths] "\n"] {
  if {![regexp {^\s*\d+\s+[\d.]+\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)} $line -> slew name master]} {
    continue
  }
  if {$slew <= $eco_size_slew || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    continue
  }
  size_up $name $master [expr {$slew > 250 ? 4 : 2}] "output slew $slew ps"
}
close $paths
# A driver whose family the flow may not size (a scan flop, SDF* being
# barred to the tools) gets a repeater beside it that drives every load of
# its slow net: in run 033's second pass a scan net driven by an SDFHx1
# read 0.3315 ns at the next flop's SI, 40 um or less from its driver.
set eco_slew_sized 0
set driver_buffers 0
foreach violator $slew_violators {
  lassign $violator name master slew slow_net
  set drive [cell_drive $master]
  if {[llength $drive] && ![dict exists $size_masters [lindex $drive 0]/[lindex $drive 2]]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [llength $slow_net] != 1} {
      error "route eco: no net to buffer after $name ($master), slew $slew ps"
    }
    set loads {}
    foreach pin [get_pins -of_objects $slow_net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
    puts "route eco: $name $master may not be sized; a repeater beside it drives its net's\
      [llength $loads] loads (slew $slew ps)"
    insert_buffer -buffer_cell $eco_repeater_cell -net $slow_net -load_pins $loads \
      -location [list $x $y] -buffer_name eco_driver_repeater -net_name eco_driver_net
    incr driver_buffers
    continue
  }
  set before $eco_sized
  size_up $name $master 2 "slew $slew ps on its net, over the limit"
  incr eco_slew_sized [expr {$eco_sized - $before}]
}

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# An input that reaches a logic cell or a block's pin directly (rather than
# a buffer) gets a buffer that drives all its loads, beside their centre.
# Sign-off reads the layout flat, so a slice's pin counts as the cell behind
# it: run 017 listed two ports more than the top's own logic gives, and
# three scan inputs run straight to a slice's scan input. A clock input
# meets only its tree's buffers. This comes after repair:
# a cell made through the database once the parasitics are loaded leaves
# the estimator inconsistent (EST-0104), so no estimate follows it.
set port_buffer_master [[ord::get_db] findMaster $buffer_cell]
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {![signal_net $net]} {
    continue
  }
  set logic 0
  set xs 0
  set ys 0
  set loads [$net getITerms]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      set logic 1
    }
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$logic} {
    continue
  }
  set count [llength $loads]
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  set name [string map {[ _ ] {} \\ {}} [$bterm getName]]
  set feed [odb::dbNet_create $block port_load_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr input_buffers
}

# A cell that repair sized up stands where it stood and may overlap its
# neighbours: it is released to the legalizer with the new cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    set master [lindex [dict get $before_inst $name] 0]
    set now [[$inst getMaster] getName]
    if {$now ne $master && [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master] ne $now} {
      $inst setPlacementStatus PLACED
    }
  }
}

if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

set new_cells 0
set resized 0
set swapped 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} {
    incr new_cells
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before_inst $name] master x y
  lassign [$inst getLocation] nx ny
  set now [[$inst getMaster] getName]
  if {$nx != $x || $ny != $y} {
    incr moved
    lappend changed_insts $inst
  } elseif {$now ne $master} {
    if {[string map {_ASAP7_75t_L _ASAP7_75t_SL} $master] eq $now} {
      incr swapped
    } else {
      incr resized
      lappend changed_insts $inst
    }
  }
}
set removed_cells [expr {[dict size $before_inst] - $removed_fill - ([llength [$block getInsts]] - $new_cells)}]

# Nets to route again: those whose pins changed, those on a new, moved or
# resized cell, and those that the route stage left with a violation
set reroute [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name $violation_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name 1
  }
}

# Each such net loses its wire
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The global router takes every net, so that the changed ones meet the
# others' demand; only the changed nets keep its guides.
if {![info exists groute_options]} {
  set groute_options {}
}
utl::teeStringBegin
global_route -congestion_report_file $out/reports/${eco_name}_congestion.rpt -verbose {*}$groute_options
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "route eco: no overflow figure in the global router's report"
}
if {$overflow > 0} {
  error "route eco: global routing overflow of $overflow"
}

# Every other net keeps its wire and loses its guides. A clock net that
# keeps its wire also loses the tree's non-default rule (double spacing):
# the router, reading a routed database, measures that rule from the wire's
# pin vias to the cells' own M1 and to the rails, which the route stage had
# not, and finds some 1,500 spacings on the clock nets alone that no pass
# mends (runs/019: 1,486 of 1,490 on the untouched top). The wire keeps the
# spacing that it was routed with; the kit's own rules are still checked.
set ndr_cleared 0
foreach net [$block getNets] {
  if {[signal_net $net] && ![dict exists $reroute [$net getName]]} {
    $net clearGuides
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_cleared
    }
  }
}

# ----------------------------------------------------------------------------
# Fill and detailed routing
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The route stage's fill goes back where no new, sized or moved cell now
# stands, so that every untouched wire meets the same cells as when it was
# routed. A decap carries M1 shapes of its own, and one put into a changed
# gap could meet a wire that is not routed again; the changed gaps are
# therefore filled with plain fill cells, which have only the rails.
set busy [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored_fill 0
foreach record $fill_records {
  lassign $record name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set clash 0
  if {[dict exists $busy $y]} {
    foreach span [dict get $busy $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored_fill
}

# The legalizer's filler takes fill cells for empty space, so it cannot
# fill around the fill put back. The gaps are found here instead, row by
# row, in the rows that hold a new, sized or moved cell or held a cell that
# moved or went, and each is filled with FILLER cells of two sites and one
# FILLERxp5 where the gap is odd.
set rows_of_interest [dict create]
foreach inst $changed_insts {
  dict set rows_of_interest [[$inst getBBox] yMin] 1
}
foreach name [dict keys $before_inst] {
  set inst [$block findInst $name]
  set record [dict get $before_inst $name]
  if {[lindex $record 0] in $fill_cells} {
    continue
  }
  if {$inst eq "NULL" || [$inst getLocation] ne [lrange $record 1 2]} {
    dict set rows_of_interest [lindex $record 2] 1
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $rows_of_interest [$box yMin]]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set filler_two [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
set filler_one [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
# Named after the pass, since the second pass puts back the first's by name
set gap_fill 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if {![dict exists $rows_of_interest $y]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set cursor [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span x0 x1
    if {$x0 > [$row_box xMax]} {
      set x0 [$row_box xMax]
    }
    while {$cursor < $x0} {
      set master [expr {$x0 - $cursor >= 2 * $site_width ? $filler_two : $filler_one}]
      if {$x0 - $cursor < [$master getWidth]} {
        error "route eco: a gap of [expr {$x0 - $cursor}] dbu at ($cursor, $y) is narrower than a site"
      }
      set inst [odb::dbInst_create $block $master FILL_${eco_name}_[incr gap_fill]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
    }
    if {$x1 > $cursor} {
      set cursor $x1
    }
  }
}
check_placement -verbose
connect_supplies
write_db $out/${eco_result}_placed.odb

# Detailed routing, in rounds of a session each (route_eco_route.tcl).
# Each round but the last stops after eco_round_end_iter passes: in run
# 019's first round the count fell from 1,753 to 72 in eight passes and to
# 67 in the seventeen after, which took a quarter of an hour.
if {![info exists eco_route_rounds]} {
  set eco_route_rounds 4
}
if {![info exists eco_round_end_iter]} {
  set eco_round_end_iter 10
}
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
set route_rounds {}
set round_in $out/${eco_result}_placed.odb
set round_report ""
set violations 0

# With no net to route again the router has no guide to read (DRT-0626)
if {[dict size $reroute] == 0} {
  set eco_route_rounds 0
  file copy -force $round_in $out/${eco_result}_round0.odb
  set round_in $out/${eco_result}_round0.odb
}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set passes [expr {$round < $eco_route_rounds ? min($end_iter, $eco_round_end_iter) : $end_iter}]
  set round_out $out/${eco_result}_round$round.odb
  file delete -force $out/reports/${eco_name}_round$round.txt
  exec env ECO_ROUND=$round ECO_ROUND_IN=$round_in ECO_ROUND_REPORT=$round_report \
    ECO_ROUND_OUT=$round_out ECO_ROUND_PASSES=$passes ECO_NAME=$eco_name \
    ECO_ROUND_RESULT=$out/reports/${eco_name}_round$round.txt \
    openroad -no_init -no_splash -exit flow/scripts/route_eco_route.tcl >@ stdout 2>@ stderr
  set result [open $out/reports/${eco_name}_round$round.txt]
  set record [string trim [read $result]]
  close $result
  if {[llength $record] != 6} {
    error "route eco: round $round gave no figures"
  }
  lappend route_rounds $record
  set violations [lindex $record 2]
  if {$round > 1} {
    file delete -force $round_in
  }
  set round_in $round_out
  set round_report $out/reports/${eco_name}_drc_round$round.rpt
  if {$violations == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file a]
puts $report ""
puts $report [format "%-44s %d" "Fill and decap taken out" $removed_fill]
puts $report [format "%-44s %d" "Fill and decap put back in place" $restored_fill]
puts $report [format "%-44s %d" "Plain fill cells in changed gaps" $gap_fill]
puts $report [format "%-44s %d" "Input ports buffered" $input_buffers]
puts $report [format "%-44s %d" "New cells (with the port buffers)" $new_cells]
puts $report [format "%-44s %d" "Cells removed" $removed_cells]
puts $report [format "%-44s %d" "Cells sized up on failing paths" [expr {$eco_sized - $eco_slew_sized}]]
puts $report [format "%-44s %d" "Cells sized up over the slew limit" $eco_slew_sized]
puts $report [format "%-44s %d" "Repeaters on long nets over the slew limit" $repeaters]
puts $report [format "%-44s %d" "Repeaters after drivers that may not be sized" $driver_buffers]
puts $report [format "%-44s %d" "Registers on failing paths given SLVT" $flavor_swaps]
puts $report [format "%-44s %d" "Launch clocks advanced (kept)" [dict size $advanced]]
puts $report [format "%-44s %d" "Launch advances delayed again for hold" $advance_removed]
puts $report [format "%-44s %d" "Delay buffers added on capture clocks" $skew_buffers]
puts $report [format "%-44s %d" "Delay buffers taken out past the skew bound" $skew_late_removed]
puts $report [format "%-44s %d" "Delay buffers taken out for hold" $skew_removed]
puts $report [format "%-44s %d" "Cells resized" $resized]
puts $report [format "%-44s %d" "Cells swapped to SLVT" $swapped]
puts $report [format "%-44s %d" "Cells moved" $moved]
puts $report [format "%-44s %d" "Nets spanning ${eco_keep_net_span} um or more kept" [llength $kept_nets]]
puts $report [format "%-44s %d" "Cells on them kept" [dict size $kept_insts]]
puts $report [format "%-44s %d" "Nets left with a violation before the pass" [llength $violation_nets]]
puts $report [format "%-44s %d" "Nets routed again" [dict size $reroute]]
foreach record $route_rounds {
  lassign $record round attempts count nets access open
  puts $report [format "%-44s %s" "Round $round: router runs, violations" "$attempts, $count"]
  puts $report [format "%-44s %s" "Round $round: nets given fresh guides" \
                  "$nets for violations, $open around them, $access for pin access"]
}
puts $report [format "%-44s %d" "Clock nets kept without their spacing rule" $ndr_cleared]
puts $report [format "%-44s %d" "Router violations" $violations]
puts $report [format "%-44s %s" "Violations left to the next pass" \
                [expr {$eco_leave ? $violations : "0 (the last pass fails on any)"}]]
close $report

# The last round's database is the stage's, and its router report is
# written for the next pass, which routes the nets that it names again
# (ECO_LEAVE 1). The last pass (ECO_LEAVE 0) fails on any violation left.
file delete -force $out/reports/${eco_result}_drc.rpt
if {$violations > 0} {
  if {!$eco_leave} {
    file rename -force $round_in $out/$eco_result.failed.odb
    error "route eco: $violations violations after detailed routing"
  }
  file copy -force $round_report $out/reports/${eco_result}_drc.rpt
  puts "route eco: $violations violations left to the next pass, which routes their nets again"
}
file rename -force $round_in $out/$eco_result.odb
