# ============================================================================
# stream.tcl   GDS stream of the final DEF by KLayout
# ============================================================================

source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)

# The kit's cell layouts, one file a flavor. The memories have no layout in
# the kit and stay empty cells, as sign-off takes them for black boxes.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
if {![info exists block_gds]} {
  set block_gds {}
}
if {![info exists block_lefs]} {
  set block_lefs {}
}

# The DEF reader places a mirrored instance by its LEF's size. Without the
# blocks' abstracts it took them as empty, and each slice standing MX
# landed a whole side below its place (run 015). It reads a relative LEF
# path from the DEF's folder, so every path is made absolute.
set lefs [concat [list $tech_lef] $cell_lefs [macro_lefs $macros] $block_lefs]
set lefs [lmap lef $lefs {file normalize $lef}]

exec klayout -zz \
  -rd def_file=$out/final.def \
  -rd lef_files=[join $lefs { }] \
  -rd gds_files=[join $cell_gds { }] \
  -rd block_gds_files=[join $block_gds { }] \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd top=$design \
  -rd allow_empty=fake.* \
  -rd out_file=$out/final.gds.partial \
  -r flow/scripts/stream.py >@ stdout 2>@ stderr
file rename -force $out/final.gds.partial $out/final.gds
