# ============================================================================
# qinling_sxr.shift.sdc   Top-level constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed and resets come from the pins
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The map memories have a typical view only, so their delays take twice the
# cell derate and their setup checks are raised by as much
set memories [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -late  1.10 -cell_check $memories

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: every core-clock port, 40% of the shift clock (4,000 ps)
# ----------------------------------------------------------------------------

set clk_inputs  [get_ports {mesh_*_in_flit* mesh_*_in_valid mesh_*_out_credit core*_inj_flit* \
                            core*_inj_valid core*_evt_ready* tick scan_en test_mode \
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_outputs [get_ports {mesh_*_out_flit* mesh_*_out_valid mesh_*_in_credit core*_inj_ready \
                            core*_evt_valid* core*_evt_neuron* core*_evt_weight* core*_evt_tick* \
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                            scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                            scan_out[10]}]
set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# ----------------------------------------------------------------------------
# pclk: APB and chain 11, 40% (4,000 ps)
# ----------------------------------------------------------------------------

set pclk_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* \
                             apb_pprot* scan_in[11]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[11]}]
set_input_delay  {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In shift mode the synchronizers are bypassed and rst_n drives the resets
# from the pin. Its paths are bounded by the 60% of a shift cycle that the
# 40% port budget leaves.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# presetn drives the APB resets from the pin in the same way
set_max_delay 6000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The request toggle and the APB reset level reach clk through two-flop
# synchronizers, and the window words that the toggle qualifies are held
# while it is in flight. Every such path keeps the functional bound of one
# core cycle (937.2 ps), so a word has settled before its toggle leaves the
# synchronizer.
set_max_delay 937.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers and the held words leave no hold relation between the clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge toggle and the core reset level reach pclk through two-flop
# synchronizers, and the result words are held from the acknowledge until
# the next request. Every such path keeps the functional bound of one core
# cycle.
set_max_delay 937.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers and the held words leave no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
