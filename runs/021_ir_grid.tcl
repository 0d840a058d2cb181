# ============================================================================
# 021_ir_grid.tcl   Sign-off's static IR solve on variants of the top's grid
# ============================================================================
#
# Run from the project's root after a top sign-off run, one net a call:
#
#   NET=VDD OUT=build/ir_grid/base openroad -no_init -no_splash -exit runs/021_ir_grid.tcl
#
# Optional settings, each in the environment: M6_STRAP_WIDTH, M6_STRAP_PITCH,
# M7_STRAP_WIDTH, M7_STRAP_PITCH, CHIP_GRID_PITCH (grid settings of
# flow/qinling_sxr.tcl, the grid then built again by the flow's own script),
# KEEP_GRID (the routed grid as it is), M5_OHMS (sheet resistance of M5),
# NO_SLICES (the slices' power left out).

namespace eval ::so {}
source flow/asap7.tcl
source flow/qinling_sxr.tcl
foreach name {m6_strap_width m6_strap_pitch m7_strap_width m7_strap_pitch chip_grid_pitch} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
set net_name $::env(NET)
set out $::env(OUT)
file mkdir $out

# Power of each instance, layer resistances and supply from sign-off's own
# script of the net
set script [open build/signoff/qinling_sxr/ir/$net_name.tcl]
foreach line [split [read $script] "\n"] {
  if {[regexp {^set ::so::(watts|ohms|volts) } $line]} {
    eval $line
  }
}
close $script
if {[info exists ::env(M5_OHMS)]} {
  dict set ::so::ohms M5 $::env(M5_OHMS)
}
if {[info exists ::env(NO_SLICES)]} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    dict set ::so::watts $slice 0.0
  }
}

read_db build/signoff/qinling_sxr/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The signal routes and the old grid and its pins come out first: the grid
# builder keeps clear of every shape that is already there.
if {![info exists ::env(KEEP_GRID)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $pdn_tcl
  pdngen
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# As flow/scripts/feed_points.tcl: every M7 strap of the net, on rows
# chip_grid_pitch apart, the first half a pitch from the south edge. Each
# point is a square of the strap's width, as sign-off draws it.
set sources {}
foreach swire [[$block findNet $net_name] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M7"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    for {set y [expr {$chip_grid_pitch / 2}]} {$y * $dbu < [$box yMax]} {set y [expr {$y + $chip_grid_pitch}]} {
      set y_dbu [expr {round($y * $dbu)}]
      if {$y_dbu > [$box yMin]} {
        lappend sources [list [expr {$x - $half}] [expr {$y_dbu - $half}] \
                           [expr {$x + $half}] [expr {$y_dbu + $half}]]
      }
    }
  }
}
if {[llength $sources] == 0} {
  error "ir grid: $net_name has no M7 feed points"
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

# The same steps as sign-off's script: its resistances, every instance's
# power, the net's pins turned into plain wires and the feed points made
# its only pin
set net [$block findNet $net_name]
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net feed]
}
set bpin [odb::dbBPin_create $bterm]
foreach source $sources {
  odb::dbBox_create $bpin [$tech findLayer M7] {*}$source
}
$bpin setPlacementStatus FIRM
puts "ir grid: $net_name fed at [llength $sources] points"
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
