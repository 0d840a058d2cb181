# ============================================================================
# route_eco_route.tcl   One detailed-routing round of the ECO stage, in a
#                       session of its own
# ============================================================================

# route_eco.tcl runs this script once a round, each time in a new session:
#   ECO_ROUND        the round's number
#   ECO_ROUND_IN     the database to route (the placed ECO, or the last round's)
#   ECO_ROUND_REPORT the last round's router report, or empty in round 1
#   ECO_ROUND_OUT    the database to write
#   ECO_ROUND_PASSES the router's passes in this round
#   ECO_ROUND_RESULT a file for the round's figures
#   ECO_NAME         prefix of the router's report (route_eco)
#
# The router keeps every wire that has no guide, and can move only the nets
# that have one. Two things stop it:
#   - an untouched net that it rips up next to a new wire may have a pin
#     without an access point (DRT-1231), and the router stops;
#   - a violation between a new wire and an untouched one, or a new wire
#     that its guide leads into a corner, stays to the last pass (run 019:
#     67 after 25 passes, among them V6 cut spacings along M7 straps).
# Either way the nets concerned lose their wires, the global router gives
# them fresh guides beside the others' demand, and the router runs again.
# A violation left after a round of fresh guides may stand where the wires
# kept around it leave no room, so from the third round the nets with a
# wire at the marker are opened as well (see eco_nets_near).
#
# A round runs in a new session because the router, run a second time in
# one session, repeated its first run's result (run 019: two rounds of 72
# violations, their reports identical), while the same database read
# afresh went from 67 violations to 3 in one pass.

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros] $block_lefs] {
  read_lef $lef
}
read_db $::env(ECO_ROUND_IN)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# Layers as the stages after placement set them (load_corners.tcl): the
# clock tree from M4
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {![info exists groute_adjustments]} {
  set groute_adjustments [list $min_layer-$max_layer 0.25]
}
foreach {layers adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {![info exists eco_route_attempts]} {
  set eco_route_attempts 4
}

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}
}

# The nets routed again are those with guides
set reroute [dict create]
foreach net [$block getNets] {
  if {[signal_net $net] && [llength [$net getGuides]] > 0} {
    dict set reroute [$net getName] 1
  }
}

# Every named net loses its wire; the global router then routes every net
# without one, and only those keep its guides
proc eco_reguide {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::reroute $name 1
  }
  utl::teeStringBegin
  global_route -verbose
  set messages [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
    error "route eco: no overflow figure in the global router's report"
  }
  if {$overflow > 0} {
    error "route eco: global routing overflow of $overflow"
  }
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# The signal nets that a router report names. The router prints the
# database's names, whose brackets may be escaped. A clock net that the
# stage did not change keeps its wire where a violation names another net
# that can move: fresh guides rerouted two trunk nets of the tree
# (delaynet_22_clk and clknet_1_1_0_clknet_regs_root), whose load rose by
# 9.8 and 5.5 fF, and put 21 ps on the east half of the tree (run 032b).
proc eco_report_nets {file} {
  set block [ord::get_db_block]
  set names {}
  set drc [open $file]
  foreach line [split [read $drc] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set movable {}
    set held {}
    # Split on blanks, not as a Tcl list, which would drop the backslashes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        close $drc
        error "route eco: the router's report names net $name, which is not in the design"
      }
      if {![signal_net $net]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && ![dict exists $::reroute [$net getName]]} {
        lappend held [$net getName]
      } else {
        lappend movable [$net getName]
      }
    }
    if {[llength $movable] > 0} {
      lappend names {*}$movable
    } else {
      lappend names {*}$held
    }
  }
  close $drc
  return [lsort -unique $names]
}

# The nets of the pins that the router found without an access point
proc eco_access_nets {log} {
  set block [ord::get_db_block]
  set names {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route eco: no instance for $pin_name after DRT-1231"
    }
    set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "route eco: no net on $pin_name after DRT-1231"
    }
    set net [$pin getNet]
    if {[dict exists $::reroute [$net getName]]} {
      error "route eco: $pin_name of a net that is routed again has no access point"
    }
    puts "route eco: $pin_name has no access point; its net [$net getName] is routed again"
    lappend names [$net getName]
  }
  return [lsort -unique $names]
}

# The markers of a router report, each as the layer's number and its box in
# database units grown by margin on every side
proc eco_report_markers {file margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set drc [open $file]
  foreach line [split [read $drc] \n] {
    if {![regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 name]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      close $drc
      error "route eco: the router's report names layer $name, which is not in the technology"
    }
    lappend markers [list [$layer getNumber] \
                       [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                       [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  close $drc
  return $markers
}

# Whether a box on a layer touches a marker on the same layer or the next
# layer up or down (a metal's neighbours are its cuts and the metals beyond)
proc eco_touches {markers number x0 y0 x1 y1} {
  foreach marker $markers {
    lassign $marker layer mx0 my0 mx1 my1
    if {abs($layer - $number) <= 2 && $x0 <= $mx1 && $x1 >= $mx0 && $y0 <= $my1 && $y1 >= $my0} {
      return 1
    }
  }
  return 0
}

# The signal nets other than clock nets whose wires pass through a marker,
# read segment by segment and via by via from every wire (some 5 s for the
# slice's 12,000 nets)
proc eco_nets_near {markers} {
  set block [ord::get_db_block]
  set names {}
  if {[llength $markers] == 0} {
    return $names
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {![signal_net $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set number -1
    set point {}
    set near 0
    while {!$near} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $opcode \
        $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
        $::odb::dbWireDecoder_VWIRE {
          set number [[$decoder getLayer] getNumber]
          set point {}
        } \
        $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
          set next [lrange [$decoder getPoint] 0 1]
          if {$point eq ""} {
            set point $next
          }
          lassign $point px py
          lassign $next nx ny
          set near [eco_touches $markers $number [expr {min($px, $nx)}] [expr {min($py, $ny)}] \
                      [expr {max($px, $nx)}] [expr {max($py, $ny)}]]
          set point $next
        } \
        $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
          set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          set bottom [[$via getBottomLayer] getNumber]
          set top [[$via getTopLayer] getNumber]
          if {$point ne ""} {
            lassign $point px py
            set near [eco_touches $markers [expr {($bottom + $top) / 2}] $px $py $px $py]
          }
          set number [expr {$number == $bottom ? $top : $bottom}]
        } \
        $::odb::dbWireDecoder_RECT {
          # A patch, tens of nanometres about the last point: the point
          # stands for it within the margin
          if {$point ne ""} {
            lassign $point px py
            set near [eco_touches $markers $number $px $py $px $py]
          }
        }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The last round's violating nets get fresh guides. From the third round
# on, a violation has already been met once by fresh guides for the nets
# that it names (or is one that the last round's new routes made), and the
# router, which keeps every wire without a guide, may find no room beside
# the wires around it: those are opened too, every signal net other than a
# clock net with a wire within eco_open_margin um of the marker on its layer
# or the next layer up or down.
if {![info exists eco_open_margin]} {
  set eco_open_margin 0.5
}
if {![info exists eco_open_round]} {
  set eco_open_round 3
}
set round_nets {}
set open_nets {}
if {$::env(ECO_ROUND_REPORT) ne ""} {
  set round_nets [eco_report_nets $::env(ECO_ROUND_REPORT)]
  puts "route eco: round $round routes [llength $round_nets] nets of the last round's violations again"
  if {$round >= $eco_open_round} {
    set markers [eco_report_markers $::env(ECO_ROUND_REPORT) \
                   [expr {round($eco_open_margin * [$block getDbUnitsPerMicron])}]]
    foreach name [eco_nets_near $markers] {
      if {$name ni $round_nets} {
        lappend open_nets $name
      }
    }
    puts "route eco: round $round opens [llength $open_nets] more nets within $eco_open_margin um of\
      [llength $markers] violations"
  }
  eco_reguide [concat $round_nets $open_nets]
}

set report $out/reports/[expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "route_eco"}]_drc_round$round.rpt
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
  file delete -force $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report \
                       -droute_end_iter $::env(ECO_ROUND_PASSES) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names [eco_access_nets $log]
  if {[llength $names] == 0 || $attempt >= $eco_route_attempts} {
    error "route eco: $message"
  }
  lappend access_nets {*}$names
  eco_reguide $names
}

set violations 0
if {[file exists $report]} {
  set drc [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route eco: round $round ends with $violations violations"
write_db $::env(ECO_ROUND_OUT).partial
file rename -force $::env(ECO_ROUND_OUT).partial $::env(ECO_ROUND_OUT)
set result [open $::env(ECO_ROUND_RESULT) w]
puts $result [list $round $attempt $violations [llength $round_nets] [llength [lsort -unique $access_nets]] \
                [llength $open_nets]]
close $result
