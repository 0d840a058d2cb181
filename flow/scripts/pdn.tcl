# ============================================================================
# pdn.tcl   Power grid: M1 and M2 rails, M5 straps and pins
# ============================================================================

source flow/scripts/load.tcl
open_checkpoint 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# A level that holds hardened blocks defines its grids in its own script
if {[info exists pdn_tcl]} {
  source $pdn_tcl
} else {
  # Core grid
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The M5 straps cross the macros' horizontal M4 stripes, which are joined to
  # them here. Macros stand unrotated or mirrored only, so one grid serves all.
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -grid_over_boundary
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
connect_supplies
save_checkpoint 3_pdn
