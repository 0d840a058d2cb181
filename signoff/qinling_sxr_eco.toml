# ==============================================================================
# qinling_sxr_eco.toml   Sign-off configuration of the north link ECO
# ==============================================================================

include = ["signoff/qinling_sxr.limits.toml", "signoff/qinling_sxr.feed.toml"]
design  = "designs/qinling_sxr.json"
patience = 4

# The ECO's folder and the base revision's; -D eco_out=DIR, base_out=DIR
# and slice_out=DIR judge other builds of them. slice_model is the slice
# netlist that the top's gate-level runs simulate.
[vars]
eco_out     = "build/flow/qinling_sxr_eco"
base_out    = "build/flow/qinling_sxr"
slice_out   = "build/flow/sxr_slice"
slice_model = "$slice_out/views/sxr_slice.v"

# The ECO changes no logic, so the base revision's synthesized netlist
# stands for both
[files]
synth = "$base_out/1_synth.v"
odb   = "$eco_out/final.odb"
gds   = "$eco_out/final.gds"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Only the north link's pins move, and its nets are routed again, through a
# spare buffer where an output needs one. The pin shapes and their order are
# left out, since those are what the ECO changes.
[frozen]
start  = "$base_out/final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "outline"]
reason = "the north link's pins move to the east half of the north edge and its nets are routed again; the clock tree, every cell's place (the slices among them) and the logic stay as in the base revision"

# The north link's budget tightens to 52% of the core clock in the
# functional mode; every other budget stays
[[timing.port]]
name       = ["mesh_n_*"]
modes      = ["func"]
input_pct  = [0, 52]
output_pct = [0, 52]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/qinling_sxr.func.sdc", "eco/qinling_sxr_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/qinling_sxr.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------------------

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

# The top's gate-level runs simulate the routed slice's netlist. From its
# RTL, whose reset is registered at the pin with no reset of its own, the
# slice's assertions checked a slice not yet reset at the first edge.
[[macro]]
name  = "sxr_slice"
model = ["$slice_model"]
lef   = "$slice_out/views/sxr_slice.lef"
gds   = "$slice_out/final.gds"
lib   = { slow = "$slice_out/views/sxr_slice_SS.lib", typical = "$slice_out/views/sxr_slice_TT.lib", fast = "$slice_out/views/sxr_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted at the pin and released through a two-flop synchronizer of its own clock, and gates its own reset level ahead of the other domain's synchronizer"

# Command toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request", "u_config.acknowledge"]
reason = "the Qinling-SXR Interface, section 4, has the command cross to clk as a request toggle through a two-flop synchronizer and return as an acknowledge toggle through three pclk stages, the third ordering it behind the core reset level"

# Reset levels, each gated by its own reset pin
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.stage2", "u_core_reset.stage2"]
reason = "the Qinling-SXR Interface, section 4, passes each domain's reset state to the other domain as a level through a two-flop synchronizer"

# Window words into the engine
[[crossing]]
scheme = "qualified"
from   = ["u_config.u_apb_regs.window", "u_config.u_apb_regs.window_write", "u_config.clear_on_read", "u_config.u_apb_regs.g_data[*].word"]
reason = "the Qinling-SXR Interface, section 4, holds TARGET, INDEX, CONTROL and the data words stable while a command is in flight, and the engine copies them only when the synchronized request starts the command"

# Result words into the data registers
[[crossing]]
scheme = "qualified"
from   = ["u_config.result_data", "map_cmd_wdata"]
reason = "the Qinling-SXR Interface, section 4, holds the result words stable from the acknowledge until the next request, and the APB side loads them only when the synchronized acknowledge ends a read command"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

# The interface specification's APB port table: the registers are whole
# words, so the byte offset is ignored, and the register file makes no
# distinction by protection type
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB4 byte offset of a word-wide register file and protection type, both ignored by the interface specification"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# The supplies are fed at points on the M7 straps, listed with their
# generator in the included feed file
[power]
workload = "test=workload,seed=1"
