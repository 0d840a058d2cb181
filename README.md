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
50368edc...). The top's figures come from run 016
(`runs/016_top_rebuild.rst`), made by `make top-back` at commit 7e4c088
(top at 8 threads, its route at 12), and its whole sign-off run. It is the
flow's first routed top: the detailed route ends with 0 violations after
22 passes, and the flow writes its fill, GDS, final timing and ECO-pin
timing. Timing through the SRAMs rests on the kit's typical-only SRAM
views with a 10% derate, so it is an estimate. RTL freeze was declared at
commit 6f7e78e, the last commit that changed `rtl/`.

![Routed top, run 016](doc/images/qinling_sxr_route_r016.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 7 not applicable | 010, 016 |
| Slice timing, func | setup at SS, hold at SS and FF | setup +95.1 ps (SS), hold +34.2 ps (SS), +14.4 ps (FF) | 010 |
| Slice clock | skew within the hierarchy's 100 ps | latency 194.9 ps, skew 22.4 ps, port registers 12.1 ps (SS) | 010 |
| Slice power and IR drop | at most 1.5% | 41.9 mW, 0.55% | 010 |
| Slice DRC and LVS | no marker beyond a stock block's | 0 (12,451 stock), LVS clean | 010 |
| Top layout | routed, GDS | routed with 0 router violations (22 passes, 170 min at 12 threads), fill, GDS; 4 shorts of the VSS grid to the slices' M2 obstructions found by sign-off | 016 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 groups passed; open routing, slack, clocks, electrical, IR drop; gatesim, DRC and LVS pass their checks | 016 |
| Top timing, func, extracted | setup at SS, hold at FF | setup -149.8 ps SS (TNS -22.1 ns), +51.2 TT, +157.5 FF; hold +13.1 SS, +10.5 TT, -3.4 ps FF | 016 |
| Top timing, shift | setup at SS, hold at FF | setup +455.1 ps SS, hold -3.4 ps FF | 016 |
| Flat timing through the hierarchy | setup at SS, hold at FF | func setup -149.8 ps SS (fail), hold +1.8 ps FF; shift hold +23.5 SS, +5.9 ps FF | 016 |
| Skew through the hierarchy | at most 100 ps | clk 111.6 ps SS, 111.7 ps FF (fail); pclk 41.2 ps | 016 |
| Top clocks | port registers within 46.9 ps, clock slew 60 ps at TT | port skew 71.4 ps (74 of 956 over), clock slew 60.1 ps on 2 pclk pins | 016 |
| Top power and IR drop | at most 1.5% | 188.5 mW; VDD 8.57%, VSS 31.8% | 016 |
| Top DRC and LVS | no marker beyond a stock block's | DRC passes on the 96 of 480 windows the deck ran (58,931 markers in 17 stock rules not judged), LVS passes (metal and vias traced to the cells' and slices' pins, no device extraction) | 016 |
| Top hold buffers | -- | 6,366 | 016 |
| ECO pin timing (DR-7) | margin known on the routed top | 52% budgets, pins moved and routed globally again: north outputs -14.0 ps setup at SS at the ECO pins (-18.0 at the base pins), inputs +181.8 ps, hold >= +8.3 ps | 016 |
| Throughput | at least 15 events a cycle | 15.20 (`test=workload`) | bench |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.1% | 010, CI |
| Mutants | 85% caught, 70% in control | slice 96.7% and 100%, top 96.7% and 95% | 008 |
| Slice cells, at synthesis | about 22,000 (limit 44,000) | 10,741 with 4 lanes; 10,027 with 2 | 001 |
| Top's own cells, at synthesis | about 14,000 (limit 28,000) | 22,955 | 001 |
| SLVT share | at most 28% of cells | slice 0%, top 4.4% routed | 010, 016 |
| Slice utilization, square | 53% | 53.6% placed, 56.4% routed (open); 92.88 um square | 010 |
| Scan shift | every chain shifts | slice 2 chains (routed); top 12 chains, 8 of them through the slices, on the routed top | 010, 016 |
| Top outline | slightly wider than tall | 236.304 x 197.910 um, W/H 1.194, measured on the routed top | 016 |
| Keep-out, north-east | about 8% | 40.176 x 92.880 um, 7.98%, empty | 016 |
| Top channels | at most 12 um | spine 11.88 um, vertical channels 10.37 um | 016 |
| Pin sides | as specified | all 863 pins on their edges (floorplan check on the routed top) | 016 |

Closed: the specification and interface, the reference model and the
self-checking bench (12 runs), the Murphi models, the RTL (frozen),
constraints by level and mode, the slice from RTL to GDS with SIGNOFF PASS,
the top from RTL to a routed GDS by the flow, coverage in CI, and the
scan-shift check through all twelve of the top's chains on the routed top.

Open, each listed in `signoff/pending`: the top's setup (-149.8 ps at SS)
and hold at FF (-3.4 ps), its clock skew (111.6 ps through the hierarchy,
71.4 ps at the port registers), slew on 87 pins, IR drop (VDD 8.57%, VSS
31.8%), 4 grid shorts at the slices' edges, the ECO pins' margin (-14.0 ps)
and the routed slice's utilization (56.4% against 53%).

What stands in the way: the top's clock tree and the spine's long nets.
In run 016 the registers' arrivals spread from 463.5 to 575.1 ps at SS,
and the worst setup path launched 64 ps after its capture on global
routing and crossed two wires of about 150 ps. The VDD drop is the upper
grid's: the top's own cells read a median of 1.8%, and no M7 pitch, width
or feed-row variant in run 017's grid model comes within the 1.5% share.
The two builds of run 016 that stopped at DPL-0036 had repair on global
routing put long-wire buffers over a slice's middle, beyond the
legalizer's reach (run 017). A core reset during a command can complete it (design
review SO-1, not covered by the bench).

Run 017 (`runs/017_top_tree_regions.rst`, flow at commit 9ced7b1) answers
some of these in the flow, and has not yet reached a routed top, so the
top's figures above stay run 016's. It parts the top's register tree by the
regions between the slices (spine, channel, pocket) under one register root,
since run 016's tree drove the pocket's leaves from the vertical channel
across slice 3 (150 ps of wire); leaves the spine's outermost row out over
each slice, so that no rail lies on a slice's edge (the 4 shorts) and the
outer rails meet M5 straps (the VSS drop); moves the pclk leaf buffers to
their flops; and makes repair on global routing legalize a buffer stranded
over a slice and split only nets over 300 um. Its hold stage meets hold at
SS and FF (+16.8 and +5.5 ps, 925 hold buffers against 2,972) with setup
-144.2 ps at SS (TNS -10.2 ns against -18.6). Its worst path loses 239 ps
on one spine-to-pocket net whose global route weaves between M3 and M7
along the congested spine. Its detailed route (14 threads) stood at 42
violations after 12 passes of about 16 minutes each when this commit was
made. Two grid variants with the M7 straps 10.8 um apart (a grid model gave
39% less drop at the slices) overflowed global routing and were stopped.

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
`signoff run --early` on both levels and the floorplan check, in about 6
minutes at 8 threads. Other targets:

| Target | Does |
|---|---|
| `make sim` | every run of the bench, locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice` | the slice from synthesis to detailed placement |
| `make top` | the top from synthesis to detailed placement |
| `make slice-back`, `make top-back` | clock tree, repair, routing, fill, GDS and final timing of each level (the top repairs hold after global routing in a stage of its own, `make top-hold`, and swaps LVT cells for their SLVT twins on its extracted routed database, `make top-eco`) |
| `make top-eco-pins` | the routed top timed with the north link's pins at their ECO positions |
| `make slice-views` | the slice's abstract, timing model by corner and netlist without physical cells, each from a session of its own |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the top and its slice in `build/handoff` |
| `make checks` | the project's own checks: four-state reset, scan shift, SLVT, utilization, flat timing, skew |
| `make feed-points` | the supply feed points of the top, written into its sign-off configuration |
| `signoff run signoff/sxr_slice.toml`, then `signoff/qinling_sxr.toml` | the sign-off of each level |

`build/` is a local folder (in practice a link to a cache folder); a stage is
redone only when the content of its inputs changes. Each level runs at a
fixed thread count, recorded in its stages' stamps: the slice at 4
(`THREADS`), the top at 7 (`TOP_THREADS`; run 016 was made at 8) and its
detailed route at 14 (`TOP_ROUTE_THREADS`; 12 in run 016). The slice's placed, tree and repaired databases
repeat byte for byte, its global routing repeats its figures but not its
bytes, and its route from it came out the same again (last in run 017, from
synthesis in a folder of its own); the top's stages up
to the tree came out the same at 8 threads as at 4. The constraints
source the sign-off command's `sdc.tcl` for the mean clock arrival at the
port registers, so an integrator needs that file or its `at_mean_arrival`
procedure.

From RTL freeze on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.
