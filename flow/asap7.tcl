# ============================================================================
# asap7.tcl   ASAP7 kit views, cells and layers
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Vt flavor (LVT, SLVT) and corner (SS, TT, FF) to the kit's Liberty files
proc cell_liberty {vt corner} {
  set dir $::platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Every memory behind the project's wrappers. Synthesis declares them all,
# since the wrappers name each one in a generate branch.
set memory_macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

# The memories have a typical view only, used at every corner
proc macro_liberty {names} {
  set files {}
  foreach name $names {
    lappend files $::platform_dir/lib/NLDM/$name.lib
  }
  return $files
}

proc macro_lefs {names} {
  set files {}
  foreach name $names {
    lappend files $::platform_dir/lef/$name.lef
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The sequential file of a flavor holds the flops that synthesis maps to
proc sequential_liberty {vt corner} {
  return [lindex [cell_liberty $vt $corner] end]
}

# DFFHQx4 has no scan twin, and the scan swap needs DFFHQNx1. Scan flops
# and clock gates are placed by the flow and the RTL only. The small xp
# cells crowd the pins, as in the kit's own settings.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_cell   BUFx2_ASAP7_75t_L
set port_driver   BUFx4_ASAP7_75t_L
set plain_flop    DFFHQNx1_ASAP7_75t_L
set scan_flop     SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The kit's track grid (M2 has seven uneven tracks a row) and its layer RC
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script     $platform_dir/setRC.tcl
