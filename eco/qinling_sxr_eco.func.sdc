# ============================================================================
# qinling_sxr_eco.func.sdc   North link budgets of the ECO, functional mode
# ============================================================================

# Read after qinling_sxr.func.sdc. Each delay here replaces the base one of
# the same port, clock and bound; every other budget stays.

source /opt/signoff/sdc.tcl
set north_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# clk: north mesh link, 52% (488 ps)
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {mesh_n_in_flit* mesh_n_in_valid mesh_n_out_credit}]
set north_outputs [get_ports {mesh_n_out_flit* mesh_n_out_valid mesh_n_in_credit}]
set_input_delay  {*}$north_outside -max 488 $north_inputs
set_input_delay  {*}$north_outside -min 0   $north_inputs
set_output_delay {*}$north_outside -max 488 $north_outputs
set_output_delay {*}$north_outside -min 0   $north_outputs
