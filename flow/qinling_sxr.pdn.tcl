# ============================================================================
# qinling_sxr.pdn.tcl   Top power grid over the slices and memories
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps fill the top's own areas, since the slices' abstracts
# close M1 to M5. The M6 and M7 straps cross the whole die, the keep-out's
# obstructions aside, and the M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 put their cuts 34 nm apart, under
# the kit's 45 nm V6 spacing, so the cuts are spread to 78 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------

# The slices' M5 supply pins meet the M6 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sxr_slice
add_pdn_connect -grid slices -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# The M5 straps cross the map memories' horizontal M4 stripes, which are
# joined to them here
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros \
  -halo [list $memory_halo_pins $memory_halo_other $memory_halo_pins $memory_halo_other] \
  -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
