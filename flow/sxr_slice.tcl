# ============================================================================
# sxr_slice.tcl   Implementation settings of the slice partition
# ============================================================================

set design            sxr_slice
set clock_period      937.2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_dirs          {rtl/common rtl/slice}
set macros            {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set black_boxes       {}
set block_lefs        {}
set block_liberty     {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization       0.53
# Clock tree, repair and hold buffers add 29% to the synthesized cell area
# by the end of the route (1,239.1 to 1,599 um2 with taps, run 010). Sized
# on the synthesized area alone, the routed slice filled 56.4% of its core;
# sized on the routed area, 53.8% (run 022).
set routed_growth     1.29
set core_margin       1.08
set floorplan_tcl     flow/sxr_slice.floorplan.tcl
set pin_layer         M3
set min_layer         M2
set max_layer         M5

# Rows stop 2.16 um from a macro's pin edge, so that every M4 pin can be
# reached, and 1.08 um from its other edges
set macro_halo_x      2.16
set macro_halo_y      1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The M5 straps are the slice's supply pins, and the top's M6 straps meet
# them every 5.4 um. At 0.312 um (a width of the kit's table) a strap
# carries its share of the slice's 60 mA to the nearest crossing with a
# third of the drop of the kit's 0.12 um block strap. The pitch crosses
# every macro stripe several times.
set strap_width       0.312
set strap_spacing     0.072
set strap_pitch       2.976

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock port, each with the index of its scan ports
set scan_chains       {clk {0 1}}
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable       scan_en

# First stages of the two-flop synchronizers, by instance name
set sync_first_stage  {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set sdc_func          flow/constraints/sxr_slice.func.sdc
set place_density     0.62
set slvt_limit        0.28

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each scan chain is put in order leaf net by leaf net once the tree is
# built, so that only the few shift paths between two leaves carry skew.
# Stitched blind to the tree, 1,015 of the slice's 2,397 hold buffers fed a
# scan input (run 023).
set post_cts_tcl      flow/sxr_slice.post_cts.tcl
