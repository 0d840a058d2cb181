# ==============================================================================
# sxr_slice.limits.toml   Specification limits of the slice partition
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 22,000 cells, since synthesis settings alone move the
# count by half.
cells = 44000

[limits]
# The 3% static drop of each rail is shared out, 1.0% inside the slice and
# 2.0% at the top, because the two drops add. The slice's grid reaches its
# cells over short M1 to M5 paths, and the top's carries every slice's
# current from the chip's grid.
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 1.5, fakeregfile_64x64 = 1.5 }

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

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# A square slice at 53% utilization of its routed cells and macros: 95.04 um
# on a side, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 9033
