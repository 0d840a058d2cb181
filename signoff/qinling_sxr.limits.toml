# ==============================================================================
# qinling_sxr.limits.toml   Specification limits of the top level
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 14,000 cells of the top's own.
cells = 28000

[limits]
# The top's share of the 3% static drop. The slice has the other 1.0%.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x32 = 1.5 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9372
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets, as a share of each port's clock period
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["core*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["tick*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# The mesh links and APB take this catch-all 40% in the functional mode, and
# every port takes it in scan shift, of the 10 ns shift clock. It has no mode
# list on purpose, so that a later revision's named entry for one link
# tightens it.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Four events per cycle from each of the four slices. The workload prints
# FIGURE events_per_cycle over its steady-state window.
[[goal]]
figure = "bench_events_per_cycle"
min    = 15.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Four 95.04 um slices, the spine and the vertical channel at their 12 um
# bound, and the north-east keep-out at 8% of the die. The outline at RTL
# freeze is 241.488 x 202.230 um (48,836 um2).
[[goal]]
figure = "die_area_um2"
max    = 49300
