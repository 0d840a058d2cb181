# ============================================================================
# qinling_sxr.tcl   Implementation settings of the top level
# ============================================================================

set design            qinling_sxr
set clock_period      937.2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice is hardened on its own and placed four times, so it stays a
# black box here
set rtl_dirs          {rtl/common rtl/slice rtl/top}
set macros            {fakeram7_256x32}
set black_boxes       {sxr_slice}

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The views come from the routed slice, one corner a session. Stages with
# one corner read the slow view; those with several read each corner's view
# into its own corner.
set slice_views       build/flow/sxr_slice/views
set block_lefs        [list $slice_views/sxr_slice.lef]
set block_liberty     [list $slice_views/sxr_slice_SS.lib]
set block_corner_liberty [dict create SS $slice_views/sxr_slice_SS.lib \
                            TT $slice_views/sxr_slice_TT.lib FF $slice_views/sxr_slice_FF.lib]
set block_gds         [list build/flow/sxr_slice/final.gds]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan script draws the outline from the slice's side
set outline           own
set floorplan_tcl     flow/qinling_sxr.floorplan.tcl
set min_layer         M2
set max_layer         M7

# Outline: H = 2S + spine + one row, W = 2S + channel + e, with the east
# strip e from e x S = share x W x H
set spine_height      12.0
set channel_width     10.0
set keepout_share     0.08

# Origins and the east strip lie on a 0.432 um grid in x, which holds whole
# sites and the M3 and M5 tracks, so that the slices' M3 pins meet the top's
# tracks
set grid_x            0.432

# Pins on the die edge: vertical layer on the north and south edges,
# horizontal layer on the west and east edges, on every third track left
# free by the supply straps
set pin_layer_ns      M7
set pin_layer_we      M6
set pin_step_tracks   3
set pin_length        0.192

# Rows stop at the slices and the keep-out. At a memory they stop 2.16 um
# from its pin edge, so that every M4 pin can be reached, and 1.08 um from
# its other edges. Over a slice the spine's outermost row is left out,
# because its outer rail would lie on the slice's M2 obstruction.
set macro_halo_x      0.0
set macro_halo_y      0.27
set memory_halo_pins  2.16
set memory_halo_other 1.08
set memory_gap        0.96

# Layers closed to the top's routes over the slices' outlines
set slice_obstruction_layers {M1 M2}

# Height of the strip below the first row that is closed to M2 to M5
set edge_strip        0.216

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The grid is sized from the current in the Qinling-SXR Specification,
# section 8: M6 straps cross each slice's M5 supply pins every 5.4 um, and
# the M7 straps, of the kit's widest table width, stand 10.8 um apart
# over the whole die. M5 straps serve the top's own rows as in the slice.
set strap_width       0.120
set strap_spacing     0.072
set strap_pitch       2.976
set m6_strap_width    0.544
set m6_strap_spacing  0.096
set m6_strap_pitch    5.4
set m6_strap_offset   1.4
set m7_strap_width    0.544
set m7_strap_spacing  0.096
set m7_strap_pitch    10.8
set m7_strap_offset   4.0
set pdn_tcl           flow/qinling_sxr.pdn.tcl

# The chip's grid above meets every M7 strap of each net along rows this
# far apart, where the top is fed
set chip_grid_pitch   10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 run through the slices by the RTL's wiring. The top's own
# flops form chains 8 to 10 on clk and chain 11 on pclk.
set scan_chains       {clk {8 9 10} pclk {11}}
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable       scan_en

# First stages of the two-flop synchronizers, by instance name
set sync_first_stage  {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set sdc_func            flow/constraints/qinling_sxr.func.sdc
set place_density       0.60
set slvt_limit          0.28

# The resets are asserted asynchronously and bounded by set_max_delay alone
set asynchronous_inputs {rst_n presetn}

# Spare cells for a metal-only change of the north link, at the top of the
# north channel where its port registers sit
set spare_cells   {BUFx4_ASAP7_75t_L 64 BUFx8_ASAP7_75t_L 16 INVx2_ASAP7_75t_L 16 \
                   NAND2xp5_ASAP7_75t_L 8 NOR2xp33_ASAP7_75t_L 8}
set spare_between {u_slice0 u_slice2}
set spare_depth   20.0

# Repair may fill 87% of the core. The slices and memories take 75% of it,
# so the top's own cells stay below about 69% of the area left to them.
set repair_utilization  87

# Nets are split at a length that a BUFx4 drives at SS well within 80% of
# the kit's 320 ps slew limit, and slew and capacitance are first repaired
# with a 20% margin, which covers the step to extraction (Qinling-SXR
# Specification, section 9)
set repair_max_wire_length   90
set repair_electrical_margin 20

# A slice output that reaches farther than this from its pin gets a BUFx4
# beside the pin, since the slice's own port buffer is a BUFx2
set block_output_reach  40
set block_output_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder takes the 91 clock gates as macro sinks. Clusters of
# the leaf size keep the gated registers level with the rest, where the
# default clusters of four within 186 um put them 600 ps behind the root.
set cts_macro_clustering {-macro_clustering_size 12 -macro_clustering_max_diameter 25}

# The tree is built from the floorplan (Qinling-SXR Specification, section
# 10): the root stands where the spine and the channel cross, and the
# spine's west and east arms, the channel's north and south arms and the
# pocket each get a buffer and a subtree of their own.
set clock_regions     all
set clock_arms        1

# Leaves more than 10 ps ahead of the 98th percentile get BUFx4 delay
# buffers of about 22 ps each at SS. A slice counts as a leaf at its pin
# plus the mean register arrival inside it at SS.
set clock_balance    {BUFx4_ASAP7_75t_L 22.0 10.0}
set block_clock_tree {sxr_slice 195.0}

# Once the tree is built, each scan chain is put in order leaf net by leaf
# net, so that few shift paths carry skew, slice outputs that reach far get
# buffers, and distant leaf buffers move to their flops. The kit's delay
# cells stay barred: they cut the hold buffers by half but cost 14 ps of
# setup at SS (run 014).
set post_cts_tcl flow/qinling_sxr.post_cts.tcl

# A leaf buffer farther than this from its flops' centre moves there, to
# hold the pclk tree's clock-pin slew within 60 ps at TT
set leaf_buffer_reach 20.0

# The top's pins face the slices' edges, where it has no rows, so an output
# buffer added after the tree stands beside the output's driver
set port_buffer_at_driver 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The spine and the channel carry the top's traffic, and M6 and M7 are
# lightly used, so they are held back least (run 020)
set groute_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05}

# The nets with the worst slack are routed first and given layers by their
# resistance, so that the long nets between the spine and the pocket do not
# weave down to M3
set groute_options {-critical_nets_percentage 10 -resistance_aware}

# ----------------------------------------------------------------------------
# Repair on global routing
# ----------------------------------------------------------------------------

# Global routing repairs setup alone, because hold repair there did not end
# within an hour and the hold stage after it serves. Long-wire buffers over
# a slice may lie 50 um from the nearest row.
set groute_hold_repair    0
set legalize_displacement {3000 600}
set legalize_retries      4

# Only nets over 300 um are split here, since a buffer over a slice is
# legalized far from its net (run 017)
set groute_max_wire_length 300

# Slew and capacitance keep a 10% margin against extraction
set groute_electrical_margin 10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router's violations stop falling by pass 8 (run 015)
set route_end_iter 30
