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
# horizontal layer on the west and east edges, every fourth track
set pin_layer_ns      M7
set pin_layer_we      M6
set pin_step_tracks   4
set pin_length        0.192

# Rows stop at the slices and the keep-out. At a memory they stop 2.16 um
# from its pin edge, so that every M4 pin can be reached, and 1.08 um from
# its other edges. Over a slice's width the spine's outermost row is left
# out (a halo of one row in y): its outer rail lay on the slice's edge, 9 nm
# inside the slice's M2 obstruction (sign-off's 4 VSS shorts in run 016),
# and no via joined it to an M5 strap there (VSS drop 31.8% at the spine's
# west end). The spine keeps 42 rows over the slices and 44 in the channel.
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

# M5 straps in the top's own areas as in the slice, M6 and M7 straps over the
# whole die outside the keep-out. The M6 pitch puts one pair in the spine,
# and its offset keeps every pair over a slice inside the slice's M5 pins.
# The M7 pitch leaves most tracks above the slices to signals.
set strap_width       0.120
set strap_spacing     0.072
set strap_pitch       2.976
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    10.8
set m6_strap_offset   1.4
set m7_strap_width    0.544
set m7_strap_spacing  0.096
set m7_strap_pitch    21.6
set m7_strap_offset   4.0
set pdn_tcl           flow/qinling_sxr.pdn.tcl

# The chip's grid above meets every M7 strap of each net along rows 43.2 um
# apart, where the top is fed
set chip_grid_pitch   43.2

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

# The resizer's own wire length, 151 um on the placed estimate, leaves the
# nets between the spine and the pocket whole; routed, they reach 150 to
# 170 um, with 0.45 to 0.57 ns of slew at their far ends (runs 017 and 019).
# Repair after the tree splits every net at 90 um.
set repair_max_wire_length 90

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder takes the clock gates, 91 at the top, as macro sinks
# beside the slices, and by default clusters them by fours within 186 um.
# The gated registers then came 600 ps behind the root at SS, against 240 ps
# at the slices' pins. Clusters of the leaf size bring every register of the
# top within 358 to 461 ps, and the slices' pins to 187 to 213 ps, ahead of
# their own 195 ps of tree.
set cts_macro_clustering {-macro_clustering_size 12 -macro_clustering_max_diameter 25}

# The tree builder spread the branch points of the top's one register net
# over the die's box, and a buffer legalized into the channel drove the
# pocket's leaves across slice 3 (150 ps of wire, run 016). The spine, the
# channel, the pocket and the strip below the map memories each get a
# buffer and a subtree of their own.
set clock_regions     all

# Even so the top's registers spread over about 100 ps, 13 to 15 buffers
# below the root. Leaves more than 10 ps ahead of the 98th percentile get
# BUFx4 delay buffers of about 22 ps each at SS, which brought the spread to
# about 40 ps at placement. A slice counts as a leaf at its pin plus the
# mean register arrival inside it at SS.
set clock_balance    {BUFx4_ASAP7_75t_L 22.0 10.0}
set block_clock_tree {sxr_slice 195.0}

# Global placement stitched each chain in snake order, blind to the tree,
# and 3,939 of the top's 5,533 shift paths joined flops on two different
# leaf nets. The scan input's hold check stands with scan_en at 0 too. After
# the tree, such paths read hold slack at FF from -50.0 ps (median +3.9 ps),
# and those within one leaf net from +12.8 ps (median +19.1 ps). Hold repair
# put 9,742 buffers on the top after the tree and 5,660 after global
# routing; 10,862 of them stood behind a flop's output, and 4,617 scan
# inputs were fed by one. Once the tree is built, each chain is put in order
# leaf net by leaf net; it keeps its flops, ports and length, and 630 shift
# paths still join two leaf nets. Tried on the tree's database (leaf nets
# then in nearest-neighbour order), hold repair after the tree added 4,173
# buffers. The kit's delay cells (HB1xp67 to HB4xp67, barred by the
# platform's *xp* pattern) brought that to 2,028, all HB4xp67, but setup at
# SS fell from -16.1 to -30.1 ps after the repair, so they stay barred.
set post_cts_tcl flow/qinling_sxr.post_cts.tcl

# The pclk tree's leaf buffers stood 27 to 52 um from their flops at the
# tree builder's branch points, and their clock-pin slew reached 78.5 ps at
# TT on the placed tree (limit 60 ps). A leaf buffer farther than this from
# its flops' centre moves there.
set leaf_buffer_reach 20.0

# The top's pins face the slices' edges, where it has no rows, so an output
# buffer added after the tree stands beside the output's driver
set port_buffer_at_driver 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The spine and the channel carry the top's traffic between the slices' pin
# edges and the east strip. With a quarter of every layer held back, global
# routing overflowed by one track in some 30 gcells of the spine's arms and
# did not converge in 48 more iterations, while M6 stood at 19% and M7 at 3%
# use. M6 and M7 are held back by 5% and M4 and M5 by 15%, which routes the
# placed top without overflow in 100 s.
set groute_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05}

# The worst paths of the routed top (runs 017 and 019) each lose 200 to
# 290 ps on one net of 150 to 170 um from the spine to the pocket, whose
# global route weaves between M3 and M7 along the crowded spine: 45.7 fF and
# a 0.57 ns slew at its far end. The router takes the 10% of nets with the
# worst slack first and gives them layers by their resistance (M6 and M7
# have a third of M3's).
set groute_options {-critical_nets_percentage 10 -resistance_aware}

# ----------------------------------------------------------------------------
# Repair on global routing
# ----------------------------------------------------------------------------

# Hold repair on global-routing parasitics ran for over an hour at the top
# without ending, while repair after the tree had met hold with a 15 ps
# margin, so global routing repairs setup alone here. Long-wire buffers over
# a slice may lie 50 um from the nearest row.
set groute_hold_repair    0
set legalize_displacement {3000 600}
set legalize_retries      4

# With the resizer's 151 um wire length, repair on global routing put four
# buffers over the slices at each of three attempts, each legalized up to
# 64 um away, which lengthened the nets it split again (run 017). Repair
# after the tree splits at 151 um; here only nets over 300 um are split.
set groute_max_wire_length 300

# Extraction read slews over the kit's 320 ps limit on 87 pins of the routed
# top (run 016), long nets that global routing had read below it, so repair
# on global routing keeps a 10% margin.
set groute_electrical_margin 10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Passes of the detailed router. In run 015 the violations fell to 17 by
# pass 7 and the last two stood unchanged from pass 8 to 64.
set route_end_iter 30
