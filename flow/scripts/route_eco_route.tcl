# ============================================================================
# route_eco_route.tcl   Detailed routing of the ECO stage, in rounds
# ============================================================================

# Sourced by route_eco.tcl once the changed nets have lost their wires and
# have guides. Reads: block, out, reroute (a dict of the nets routed again),
# eco_route_attempts, eco_route_rounds, route_end_iter and, if set,
# eco_round_end_iter.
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
  set cleared 0
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# The signal nets that a router report names. The router prints the
# database's names, whose brackets may be escaped.
proc eco_report_nets {file} {
  set block [ord::get_db_block]
  set names {}
  set drc [open $file]
  foreach line [split [read $drc] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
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
      if {[signal_net $net]} {
        lappend names [$net getName]
      }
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

# A round but the last stops after round_end_iter passes: in run 019's
# first round the count fell from 1,753 to 72 in eight passes and to 67 in
# the seventeen after, which took a quarter of an hour; the nets left then
# get fresh guides for the next round instead.
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
set round_end_iter [expr {[info exists eco_round_end_iter] ? $eco_round_end_iter : 10}]
set access_nets {}
set round_nets {}
set route_rounds {}
set attempt 0
for {set round 1} {1} {incr round} {
  while {1} {
    incr attempt
    file delete -force $out/reports/route_eco_drc.rpt
    utl::teeStringBegin
    set passes [expr {$round < $eco_route_rounds ? min($end_iter, $round_end_iter) : $end_iter}]
    set failed [catch {detailed_route -output_drc $out/reports/route_eco_drc.rpt \
                         -droute_end_iter $passes -verbose 1} message]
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
  if {[file exists $out/reports/route_eco_drc.rpt]} {
    set drc [open $out/reports/route_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  set names {}
  if {$violations > 0} {
    set names [eco_report_nets $out/reports/route_eco_drc.rpt]
  }
  lappend route_rounds [list $round $attempt $violations [llength $names]]
  puts "route eco: round $round ends with $violations violations on [llength $names] signal nets"
  if {$violations == 0 || $round >= $eco_route_rounds || [llength $names] == 0} {
    break
  }
  file copy -force $out/reports/route_eco_drc.rpt $out/reports/route_eco_drc_round$round.rpt
  lappend round_nets {*}$names
  eco_reguide $names
}
