# ============================================================================
# 017_clock_trace.tcl   Clock path of registers up the tree, extracted
# ============================================================================
#
# Run 017. Reads FLOW_OUT's final.odb and final_func.spef at SS and prints,
# for each clock pin in REGS, every cell up the tree with its place, its
# input and output arrival and its fanout.
#   DESIGN=qinling_sxr FLOW_OUT=build/flow/qinling_sxr FLOW_SETTINGS=flow/qinling_sxr.tcl \
#   THREADS=4 REGS='head_flit[20]$_DFFE_PP_/CLK' openroad -no_init -no_splash -exit \
#   runs/017_clock_trace.tcl

set session_corners {slow}
source flow/scripts/load_corners.tcl
read_db $out/final.odb
source $rc_script
set ::clock_tree_built 1
read_constraints flow/constraints/qinling_sxr.func.sdc
read_spef -corner slow $out/final_func.spef
set_propagated_clock [all_clocks]
foreach reg $::env(REGS) {
  set pin [get_pins $reg]
  puts "=== $reg arrival [get_property $pin arrival_max_rise]"
  set p $pin
  for {set i 0} {$i < 40} {incr i} {
    set net [get_nets -of_objects $p]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    if {$drv eq ""} { puts "  port [get_full_name $net]"; break }
    set cell [get_cells -of_objects $drv]
    set in [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set odb_inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set x 0; set y 0
    if {$odb_inst ne "NULL"} { lassign [$odb_inst getLocation] x y }
    puts [format "  %-40s %-22s (%6.1f,%6.1f) in %6.1f out %6.1f fanout %d  load pin in %6.1f" [get_full_name $cell] [get_property $cell ref_name] [expr $x/1000.0] [expr $y/1000.0] [get_property $in arrival_max_rise] [get_property $drv arrival_max_rise] [llength [get_pins -of_objects $net -filter "direction==input"]] [get_property $p arrival_max_rise]]
    set p $in
  }
}
