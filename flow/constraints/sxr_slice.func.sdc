# ============================================================================
# sxr_slice.func.sdc   Slice constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 937.2 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off, as at the top. The slice has no reset
# synchronizer of its own, so this port has no load inside it.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays take twice the cell
# derate and their setup checks are raised by as much. An early derate on
# their hold checks would lower them, so none is set.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -late  1.10 -cell_check $memories

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port is registered at its pin, and the top drives and samples
# it from a register in its spine. The top's register and wire take 60% of
# the cycle (562 ps), which leaves 40% (375 ps) inside the slice, so the two
# parts together fit one cycle.
set_input_delay  {*}$outside -max 562.3 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0     [all_inputs -no_clocks]
set_output_delay {*}$outside -max 562.3 [all_outputs]
set_output_delay {*}$outside -min 0     [all_outputs]
