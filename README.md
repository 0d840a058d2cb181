# Qinling-SXR

Qinling-SXR is the spike router and synaptic expansion block of one tile of a
neuromorphic chip, built in ASAP7 for a 1.067 GHz core clock. It routes
32-bit spike flits over credit-based mesh links, looks each arriving spike up
in a population map, expands it into synaptic events in four slice
partitions, holds the events in a 16-tick delay ring and hands each tick's
events to its four neuron cores. The top `qinling_sxr` holds the router, the
map, the APB register file and four placements of the hardened slice
`sxr_slice`; the design has 26 SRAM macros.

![Placed top, with the four slices, the map SRAMs in the pocket and the keep-out at the north-east](doc/images/qinling_sxr_placed.png)

## Status

The slice's figures come from its whole sign-off run (runs/010, commit
c80eff9), repeated with the same figures on its rebuild in run 016 (the
routed database byte for byte as before, `final.odb` SHA-256
50368edc...). The top's layout figures come from run 016
(`runs/016_top_rebuild.rst`), made by `make top-back` at commit 7e4c088:
run 015's placement set-up with the map memories 0.96 um apart, M1 and M2
closed over the slices and the strip under the first row closed on M2 to
M5. Its global routing has no overflow. Its detailed route was running at
this commit, at 56 violations after pass 7 (22,446 after pass 0), so the
flow still has no routed top, GDS or whole sign-off run of it. The top's
extracted figures in the table still come from
run 015's routed database with 2 router violations, taken through the
finish and timing stages outside the flow's folder. Timing through the
SRAMs rests on the kit's typical-only SRAM views with a 10% derate, so it
is an estimate. RTL freeze was declared at commit 6f7e78e, the last
commit that changed `rtl/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 6 not applicable | 010 |
| Slice timing, func | setup at SS, hold at SS and FF | setup +95.1 ps (SS), hold +34.2 ps (SS), +14.4 ps (FF) | 010 |
| Slice clock | skew within the hierarchy's 100 ps | latency 194.9 ps, skew 22.4 ps, port registers 12.1 ps (SS) | 010 |
| Slice power and IR drop | at most 1.5% | 41.9 mW, 0.55% | 010 |
| Slice DRC and LVS | no marker beyond a stock block's | 0 (12,451 stock), LVS clean | 010 |
| Top layout | routed, GDS | placed, tree, repaired, routed globally with no overflow; detailed route 19,016 violations after pass 0, 2 left from pass 8 to pass 64 (232.8 min at 12 threads); the stage fails on them; no GDS from the flow | 015 |
| Top sign-off | SIGNOFF PASS | not run on a flow build (no clean route); a run of the failed routed database outside the flow was started, see runs/015; lock, design, size, bench, coverage and mutants pass by `--only` | 009, 015 |
| Top timing, func, extracted | setup at SS, hold at FF | from the failed routed database: setup -18.3 ps SS (TNS -267.3), hold +4.5 SS, +2.3 ps FF; shift hold +2.3 ps FF | 015 |
| Top hold buffers | -- | 4,158 after the tree, 1,193 after global routing, 5,351 in all (9,461 at 20 ps margin, 15,402 before the scan order by leaf) | 015 |
| ECO pin timing (DR-7) | margin known on the routed top | on the top routed to 2 violations, pins moved and routed globally again, 52% budgets: north outputs +40.1 ps setup at SS at the ECO pins (+32.9 ps at the base pins), inputs +166.2 ps, hold >= +11.6 ps | 015 |
| Throughput | at least 15 events a cycle | 15.20 (`test=workload`) | bench |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.1% | 010, CI |
| Mutants | 85% caught, 70% in control | slice 96.7% and 100%, top 96.7% and 95% | 008 |
| Slice cells, at synthesis | about 22,000 (limit 44,000) | 10,741 with 4 lanes; 10,027 with 2 | 001 |
| Top's own cells, at synthesis | about 14,000 (limit 28,000) | 22,955 | 001 |
| SLVT share | at most 28% of cells | slice 0%, top 2.4% after the hold stage | 010, 015 |
| Slice utilization, square | 53% | 53.6% placed, 56.4% routed (open); 92.88 um square | 010 |
| Scan shift | every chain shifts | slice 2 chains (routed); top 12 chains, 8 of them through the slices, on the top's hold stage with the routed slice's netlist | 010, 014 |
| Top outline | slightly wider than tall | 236.304 x 197.910 um, W/H 1.194 | 003 |
| Keep-out, north-east | about 8% | 40.176 x 92.880 um, 7.98% | 003, 012 |
| Top channels | at most 12 um | spine 11.88 um, vertical channels 10.37 um | 003, 012 |
| Pin sides | as specified | all 863 pins on their edges (floorplan check) | 003, 012 |

Closed: the specification and interface, the reference model and the
self-checking bench (12 runs), the Murphi models, the RTL (frozen),
constraints by level and mode, the slice from RTL to GDS with SIGNOFF PASS,
coverage in CI, and the scan-shift check through all twelve of the top's
chains.

Open: the top's timing (run 016's build reads setup -137.2 ps at SS and
hold -58.0 ps at FF on global routing, against run 015's +1.9 and +11.8),
its detailed route, fill, GDS and whole sign-off run, flat timing and skew
through the hierarchy on it, the timing run with the north link's ECO pins
(DR-7), static IR drop (run 015: VDD 11.6%, VSS 29.5%; the feed points now
meet every M7 strap, an estimate of about 4.5% for VDD, still over 1.5%),
and the routed slice's utilization (56.4% against 53%). Every open item is
listed in `signoff/pending`.

Fixed since run 015 and shown on the placed top: the stream of the mirrored
slices (they stood a side too low in the GDS), unread APB inputs allowed
(structure passes), the pclk and clk crossings listed (409, 0 unlisted,
crossings passes), and the slice's routed netlist as its model in the top's
gate-level runs (gatesim 24 of 24 on the placed top). A post-route stage
(`10_eco`) swaps LVT cells for SLVT twins on the extracted top without
touching a wire. Tried and not kept (run 016): removing the spine's edge
rows against the VSS drop, moving the pclk leaf buffers to their flops
against the clock slew, M7 straps at 5.4 um against the VDD drop and a
balance step that reads each leaf afresh. Those builds did not reach a
globally routed database (DPL-0036 in the repair on global routing, or hold
-177.2 ps after the tree).

What stands in the way of timing (run 016): the balance step's spread and
long nets. The worst path launches from the switch's grant registers after
four balance buffers on their channel branch, 64 ps after its capture
register, and two of its gates drive wires of about 150 ps at SS. Hold at
FF misses from u_slice2's outputs to the core-2 port registers. The next
work is the top's tree (a balance that follows the hierarchy rather than
the 98th percentile), the spine's long nets, and IR: M7 straps at a finer
pitch together with the chip grid's rows.

The design is not signed off at the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model checking (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/`, `macros/` behavioral SRAM models |
| `model/` | reference model of the bench, Murphi models in `model/murphi/` |
| `tb/` | self-checking top-level testbench |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, constraints by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `runs/` | run table and records of the runs that decided something |
| `tests/` | CI driver, project-written test inputs in `tests/cases/` |

## Tools

The project needs the machine's `signoff` command (1.6 or later), which is the
project's sign-off, and Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3. `rumur` (Debian
package) runs the Murphi models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` on the slice and the
top (with mutants at the top), the slice flow through global placement,
`signoff run --early` on both levels and the floorplan check, in about 15
minutes at 8 threads. Other targets:

| Target | Does |
|---|---|
| `make sim` | every run of the bench, locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice` | the slice from synthesis to detailed placement |
| `make top` | the top from synthesis to detailed placement |
| `make slice-back`, `make top-back` | clock tree, repair, routing, fill, GDS and final timing of each level (the top repairs hold after global routing in a stage of its own, `make top-hold`) |
| `make top-eco-pins` | the routed top timed with the north link's pins at their ECO positions |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the top and its slice in `build/handoff` |
| `make checks` | the project's own checks: four-state reset, scan shift, SLVT, utilization, flat timing, skew |
| `make feed-points` | the supply feed points of the top, written into its sign-off configuration |
| `signoff run signoff/sxr_slice.toml`, then `signoff/qinling_sxr.toml` | the sign-off of each level |

`build/` is a local folder (in practice a link to a cache folder); a stage is
redone only when the content of its inputs changes. Each level runs at a
fixed thread count, recorded in its stages' stamps: the slice at 4
(`THREADS`), the top at 8 (`TOP_THREADS`) and its detailed route at 12
(`TOP_ROUTE_THREADS`). The slice's placed, tree and repaired databases
repeat byte for byte, its global routing repeats its figures but not its
bytes, and its route from it came out the same again; the top's stages up
to the tree came out the same at 8 threads as at 4. The constraints
source the sign-off command's `sdc.tcl` for the mean clock arrival at the
port registers, so an integrator needs that file or its `at_mean_arrival`
procedure.

From RTL freeze on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.
