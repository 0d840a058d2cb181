# ============================================================================
# qinling_sxr_eco.tcl   Settings of the north link ECO
# ============================================================================

source flow/qinling_sxr.tcl

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------

# The ECO starts from the base revision's routed top and the slice views
# that it was built with, which make passes as ECO_BASE and ECO_SLICE
set eco_base  build/flow/qinling_sxr
set eco_slice build/flow/sxr_slice
if {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne ""} {
  set eco_base $::env(ECO_BASE)
}
if {[info exists ::env(ECO_SLICE)] && $::env(ECO_SLICE) ne ""} {
  set eco_slice $::env(ECO_SLICE)
}
set slice_views          $eco_slice/views
set block_lefs           [list $slice_views/sxr_slice.lef]
set block_liberty        [list $slice_views/sxr_slice_SS.lib]
set block_corner_liberty [dict create SS $slice_views/sxr_slice_SS.lib \
                            TT $slice_views/sxr_slice_TT.lib FF $slice_views/sxr_slice_FF.lib]
set block_gds            [list $eco_slice/final.gds]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The base revision's functional constraints, then the ECO's north link
# budgets, which replace the base ones for those ports
set eco_sdc_func  {flow/constraints/qinling_sxr.func.sdc eco/qinling_sxr_eco.func.sdc}
set eco_sdc_shift {flow/constraints/qinling_sxr.shift.sdc}

# ----------------------------------------------------------------------------
# North link pins
# ----------------------------------------------------------------------------

# West to east along the north edge. The outputs come first, nearest the
# port registers at the top of the north channel, because their paths had
# the smaller margin at the ECO pins (design review DR-7).
set eco_north_outputs {mesh_n_out_flit[*] mesh_n_out_valid mesh_n_in_credit}
set eco_north_inputs  {mesh_n_in_flit[*] mesh_n_in_valid mesh_n_out_credit}
set eco_flit_width    32

# ----------------------------------------------------------------------------
# Spare buffers
# ----------------------------------------------------------------------------

# An output whose estimated slew at the pin exceeds eco_spare_slew (ps, SS)
# or whose setup slack at SS lies below eco_spare_margin (ps) is driven
# through a spare buffer at the top of the north channel, BUFx8 first
set eco_spare_slew    200
set eco_spare_margin  40
set eco_spare_masters {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set eco_route_rounds   4
set eco_round_end_iter 10
