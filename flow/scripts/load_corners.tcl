# ============================================================================
# load_corners.tcl   Session setup of the stages after placement
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros] $block_lefs] {
  read_lef $lef
}

# Stages set session_corners to a subset before sourcing this file. The
# memories' typical view stands in at every corner, under the SDC's derate.
if {![info exists session_corners]} {
  set session_corners {slow fast}
}
set kit_corner [dict create slow SS typical TT fast FF]
define_corners {*}$session_corners
if {![info exists repair_utilization]} {
  set repair_utilization 75
}
suppress_message STA 1212
foreach corner $session_corners {
  set libs [concat [cell_liberty LVT [dict get $kit_corner $corner]] \
              [cell_liberty SLVT [dict get $kit_corner $corner]] [macro_liberty $macros]]
  if {[info exists block_corner_liberty]} {
    lappend libs [dict get $block_corner_liberty [dict get $kit_corner $corner]]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Clock wiring
# ----------------------------------------------------------------------------

# The tree is routed on M4 and M5 and estimated with M5's RC. The kit's
# clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um.
set clock_min_layer  M4
set clock_wire_layer M5

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# A name in the constraints that matches nothing stops the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-(0349|0351|0354|0361|0363|0366|0471)} $messages]} {
    error "constraints: a name in $sdc matches nothing"
  }
}

# A level's asynchronous inputs are bounded by set_max_delay and carry no
# input delay, so only they may be listed as missing one
proc check_constraints {} {
  if {![info exists ::asynchronous_inputs]} {
    if {![check_setup]} {
      error "constraints: check_setup found unconstrained or unclocked logic"
    }
    return
  }
  if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "constraints: check_setup found unconstrained or unclocked logic"
  }
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set messages [utl::teeStringEnd]
  foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    if {[string trim $line] ni $::asynchronous_inputs} {
      error "constraints: input [string trim $line] has no input delay"
    }
  }
}

# Open the previous stage's database with the functional constraints and
# the parasitics of placement or of global routing. SLVT stays open to
# timing repair, as it was after placement. The SDC is read between two
# estimates, because once the tree is built its port budgets count from the
# registers' mean clock arrival, and its output loads need a new estimate.
proc open_checkpoint {name {parasitics placement}} {
  read_db $::out/$name.odb
  set_dont_use $::dont_use_cells
  source $::rc_script
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -$parasitics
  read_constraints $::sdc_func
  estimate_parasitics -$parasitics
}

# Join every supply pin to its net, and stop if one is left without a net
proc connect_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "supplies: $unconnected supply pins have no net"
  }
}

proc save_checkpoint {name} {
  write_db $::out/$name.odb.partial
  file rename -force $::out/$name.odb.partial $::out/$name.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup and hold slack of every loaded corner, one line each
proc report_corner_slack {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "  %-10s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" \
    "Hold WNS" "Hold TNS"]
  foreach corner $::session_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "  %-10s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
}
