# ==============================================================================
# sxr_slice.limits.toml   Specification limits of the slice partition
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the estimate of 22,000 cells, since synthesis settings alone move the
# count by half.
cells = 44000

[limits]
# The 3% static drop of each rail is shared out, 1.5% inside the slice and
# 1.5% at the top, because the two drops add.
ir_drop_pct = 1.5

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
