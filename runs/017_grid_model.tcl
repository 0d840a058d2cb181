# ============================================================================
# 017_grid_model.tcl   Static drop of a grid variant, slices and memories only
# ============================================================================
#
# Run 017. A model for comparing grid variants, not sign-off's: it opens
# ODB (a 3_pdn database made by flow/scripts/pdn.tcl with a variant's
# settings), removes every standard cell, loads each slice with 41.93 mW
# and each map memory with 4.5 mW (sign-off's figures for run 016), feeds
# NET at the M7 straps on rows FEED_PITCH um apart, and writes the node
# voltages to OUTV. runs/017_grid_model.sh builds and runs one variant.

source flow/scripts/load.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu 1000
# Sheet resistance (ohm/sq) of each layer: the kit's per-um wire resistance
# in setRC.tcl times the layer's minimum width; vias as setRC.tcl gives them
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set pitch $::env(FEED_PITCH)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {$m eq "sxr_slice"} { psm::set_inst_power $inst [sta::cmd_scene] 0.04193 }
  if {$m eq "fakeram7_256x32"} { psm::set_inst_power $inst [sta::cmd_scene] 0.0045 }
}
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
  odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set n 0
foreach sw [$net getSWires] { foreach box [$sw getWires] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  for {set y [expr {$pitch / 2}]} {$y * $dbu < [$box yMax]} {set y [expr {$y + $pitch}]} {
    if {$y * $dbu > [$box yMin]} {
      set yy [expr {round($y*$dbu)}]
      odb::dbBox_create $pin [$tech findLayer M7] [expr {$x-272}] [expr {$yy-272}] [expr {$x+272}] [expr {$yy+272}]
      incr n
    }
  }
} }
$pin setPlacementStatus FIRM
puts "sources $n"
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUTV)
