# ==============================================================================
# sxr_slice.toml   Sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/sxr_slice.limits.toml"
design  = "designs/sxr_slice.json"

[files]
synth = "build/flow/sxr_slice/1_synth.v"
odb   = "build/flow/sxr_slice/final.odb"
gds   = "build/flow/sxr_slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/sxr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/sxr_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every slice port is registered at its pin, and so is the top's side of each
# slice port, so a budget covers a flop and a wire: 60% of the cycle is left
# to the top, which drives and receives the longer wires across the spine.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The population map belongs to the top, and is here for the bench, which
# tests the slice where it stands
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The kit's model of the register file has other ports than its LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The slice has no reset synchronizer of its own: its resets arrive
# synchronized from the top, whose synchronizers test_mode bypasses. The port
# stands so that every slice has the same scan interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan-only port with no load in the slice; the top's reset synchronizers read it"
