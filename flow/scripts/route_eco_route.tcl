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

# The last round's violating nets get fresh guides
set round_nets {}
if {$::env(ECO_ROUND_REPORT) ne ""} {
  set round_nets [eco_report_nets $::env(ECO_ROUND_REPORT)]
  puts "route eco: round $round routes [llength $round_nets] nets of the last round's violations again"
  eco_reguide $round_nets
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
puts $result [list $round $attempt $violations [llength $round_nets] [llength [lsort -unique $access_nets]]]
close $result
