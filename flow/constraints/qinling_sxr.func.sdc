# ============================================================================
# qinling_sxr.func.sdc   Top-level constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 937.2 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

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
# clk: mesh links, 40% (375 ps)
# ----------------------------------------------------------------------------

set mesh_inputs  [get_ports {mesh_*_in_flit* mesh_*_in_valid mesh_*_out_credit}]
set mesh_outputs [get_ports {mesh_*_out_flit* mesh_*_out_valid mesh_*_in_credit}]
set_input_delay  {*}$clk_outside -max 375 $mesh_inputs
set_input_delay  {*}$clk_outside -min 0   $mesh_inputs
set_output_delay {*}$clk_outside -max 375 $mesh_outputs
set_output_delay {*}$clk_outside -min 0   $mesh_outputs

# ----------------------------------------------------------------------------
# clk: core injection and event ports, 45% (422 ps)
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {core*_inj_flit* core*_inj_valid core*_evt_ready*}]
set core_outputs [get_ports {core*_inj_ready core*_evt_valid* core*_evt_neuron* \
                             core*_evt_weight* core*_evt_tick*}]
set_input_delay  {*}$clk_outside -max 422 $core_inputs
set_input_delay  {*}$clk_outside -min 0   $core_inputs
set_output_delay {*}$clk_outside -max 422 $core_outputs
set_output_delay {*}$clk_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# clk: tick, 50% (469 ps)
# ----------------------------------------------------------------------------

set_input_delay {*}$clk_outside -max 469 [get_ports tick]
set_input_delay {*}$clk_outside -min 0   [get_ports tick]

# ----------------------------------------------------------------------------
# clk and pclk: test ports, 40% of their clock
# ----------------------------------------------------------------------------

# Chains 0 to 10 shift on clk and chain 11 on pclk
set clk_test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] \
                                 scan_in[9] scan_in[10]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                                 scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                                 scan_out[10]}]
set_input_delay  {*}$clk_outside  -max 375  $clk_test_inputs
set_input_delay  {*}$clk_outside  -min 0    $clk_test_inputs
set_output_delay {*}$clk_outside  -max 375  $clk_test_outputs
set_output_delay {*}$clk_outside  -min 0    $clk_test_outputs
set_input_delay  {*}$pclk_outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# pclk: APB, 40% (4,000 ps)
# ----------------------------------------------------------------------------

set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* \
                           apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously into the core reset synchronizer and is
# released through it, so it has no budget of its own. The pin also gates the
# core reset level ahead of its pclk synchronizer, so the level's assertion is
# a data path. Every path from rst_n, into the clear pins and into pclk's
# first stage, is bounded by one core cycle.
set_max_delay 937.2 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously into the APB reset synchronizer, whose
# paths are bounded by one APB cycle. The pin also gates the APB reset level
# ahead of its clk synchronizer, and that path is bounded by one core cycle,
# so the level reaches clk within three core cycles of the assertion
# (Qinling-SXR Interface, section 4).
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_max_delay 937.2 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The request toggle and the APB reset level reach clk through two-flop
# synchronizers, and the window words that the toggle qualifies are held
# while it is in flight. Every such path is bounded by one core cycle, so a
# word has settled before its toggle leaves the synchronizer.
set_max_delay 937.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers and the held words leave no hold relation between the clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge toggle reaches pclk through a two-flop synchronizer and a
# third stage, the core reset level through a two-flop synchronizer, and the
# result words are held from the acknowledge until the next request. Every
# such path is bounded by one core cycle.
set_max_delay 937.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers and the held words leave no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
