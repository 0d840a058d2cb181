# ============================================================================
# load.tcl   Session setup shared by the OpenROAD stages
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

# Cell views first, so that the session's units are ps and fF. The kit's
# Liberty has timing groups on output pins, which are reported once per cell.
suppress_message STA 1212
foreach lib [concat [cell_liberty LVT SS] [cell_liberty SLVT SS] \
               [macro_liberty $macros] $block_liberty] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# A name in the constraints that matches nothing stops the stage
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_func
  set messages [utl::teeStringEnd]
  if {[regexp {STA-(0349|0351|0354|0361|0363|0366|0471)} $messages]} {
    error "constraints: a name in $::sdc_func matches nothing"
  }
}

# So does an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  if {![info exists ::asynchronous_inputs]} {
    if {![check_setup]} {
      error "constraints: check_setup found unconstrained or unclocked logic"
    }
    return
  }

  # A level's asynchronous inputs are bounded by set_max_delay and carry no
  # input delay, so only they may be listed as missing one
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

# Open the previous stage's database with the functional constraints. SLVT
# stays barred until timing repair opens it.
proc open_checkpoint {name} {
  read_db $::out/$name.odb
  set_dont_use $::dont_use_cells
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  read_constraints
  source $::rc_script
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_layer-$::max_layer
}

# Join every supply pin to its net by the rules that the power grid stage
# stored, and stop if one is left without a net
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

# Write through a partial file, so that a stage that stops leaves no result
proc save_checkpoint {name} {
  write_db $::out/$name.odb.partial
  file rename -force $::out/$name.odb.partial $::out/$name.odb
}
