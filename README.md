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
c80eff9), repeated with the same figures on its rebuild in run 016; in run
017 the slice was rebuilt again from synthesis with the changed scripts,
and its routed database, GDS and views came out byte for byte as before
(`final.odb` SHA-256 50368edc...). The top's figures come from run 017
(`runs/017_top_tree_regions.rst`): the flow at commit 9ced7b1 (top at 7
threads, its route at 14) and the ECO stage of commit 5d6712f, and its
whole sign-off run. Its detailed route ended its 30 passes with one
violation; the stage fails on that by rule, so its database was taken on
by hand to the ECO, fill, GDS and timing stages (a rebuild by make stops
at the route stage). Timing through the SRAMs rests on the kit's
typical-only SRAM views with a 10% derate, so it is an estimate. RTL
freeze was declared at commit 6f7e78e, the last commit that changed
`rtl/`.

![Routed top, run 017](doc/images/qinling_sxr_route_r017.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, 7 not applicable | 010, 016 |
| Slice timing, func | setup at SS, hold at SS and FF | setup +95.1 ps (SS), hold +34.2 ps (SS), +14.4 ps (FF) | 010 |
| Slice clock | skew within the hierarchy's 100 ps | latency 194.9 ps, skew 22.4 ps, port registers 12.1 ps (SS) | 010 |
| Slice power and IR drop | at most 1.5% | 41.9 mW, 0.55% | 010 |
| Slice DRC and LVS | no marker beyond a stock block's | 0 (12,451 stock), LVS clean | 010 |
| Top layout | routed, GDS | routed with 1 router violation left after 30 passes (an M4 spacing to u_slice2's abstract in the north channel), fill, GDS | 017 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 groups passed; open routing (1 spacing), slack, electrical, IR drop; clocks, gatesim, DRC and LVS pass | 017 |
| Top timing, func, extracted | setup at SS, hold at FF | setup -109.1 ps SS (TNS -9.26 ns, 147 endpoints), +104.8 TT, +206.2 FF; hold +9.5 SS, +8.2 TT, +3.2 ps FF | 017 |
| Top timing, shift | setup at SS, hold at FF | setup +453.1 ps SS, hold +9.3 SS, +4.6 ps FF | 017 |
| Flat timing through the hierarchy | setup at SS, hold at FF | func setup -109.1 ps SS (fail), hold +4.6 ps FF; shift hold +33.0 SS, +4.6 ps FF | 017 |
| Skew through the hierarchy | at most 100 ps | clk 61.9 ps SS (432.9 to 494.8 ps), 44.5 ps FF; pclk 49.4 ps | 017 |
| Top clocks | port registers within 46.9 ps, clock slew 60 ps at TT | port skew 23.4 ps (0 of 958 over), clock slew 45.9 ps | 017 |
| Top power and IR drop | at most 1.5% | 187.1 mW; VDD 8.55%, VSS 8.55% | 017 |
| Top electrical | slew 0.32 ns, port buffers | slew over on 26 pins at SS (worst 0.454 ns); 9 ports without a buffer | 017 |
| Top DRC and LVS | no marker beyond a stock block's | DRC passes on the windows the deck ran, LVS passes (metal and vias traced to the cells' and slices' pins, no device extraction) | 017 |
| Top hold buffers | -- | 3,854 | 017 |
| ECO pin timing (DR-7) | margin known on the routed top | 52% budgets, pins moved and routed globally again: north outputs +64.5 ps setup at SS at the ECO pins (+56.9 at the base pins), inputs +157.1 ps, hold >= +14.2 ps | 017 |
| Throughput | at least 15 events a cycle | 15.20 (`test=workload`) | bench |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.1% | 010, CI |
| Mutants | 85% caught, 70% in control | slice 96.7% and 100%, top 96.7% and 95% | 008 |
| Slice cells, at synthesis | about 22,000 (limit 44,000) | 10,741 with 4 lanes; 10,027 with 2 | 001 |
| Top's own cells, at synthesis | about 14,000 (limit 28,000) | 22,955 | 001 |
| SLVT share | at most 28% of cells | slice 0%, top 3.2% routed | 010, 017 |
| Slice utilization, square | 53% | 53.6% placed, 56.4% routed (open); 92.88 um square | 010 |
| Scan shift | every chain shifts | slice 2 chains (routed); top 12 chains, 8 of them through the slices, on the routed top | 010, 017 |
| Top outline | slightly wider than tall | 236.304 x 197.910 um, W/H 1.194, measured on the routed top | 017 |
| Keep-out, north-east | about 8% | 40.176 x 92.880 um, 7.98%, empty | 017 |
| Top channels | at most 12 um | spine 11.88 um, vertical channels 10.37 um | 017 |
| Pin sides | as specified | all 863 pins on their edges (floorplan check on the routed top) | 017 |

Closed: the specification and interface, the reference model and the
self-checking bench (12 runs), the Murphi models, the RTL (frozen),
constraints by level and mode, the slice from RTL to GDS with SIGNOFF PASS,
the top from RTL to a routed GDS by the flow, coverage in CI, the
scan-shift check through all twelve of the top's chains on the routed top,
the top's clocks group, skew through the hierarchy, hold at every corner
of the routed top, and the ECO pins' margin (design review DR-7).

Open, each listed in `signoff/pending`: the top's setup (-109.1 ps at SS,
also in flat timing), the router's last violation, slew on 26 pins and 9
ports without a buffer, IR drop (VDD and VSS 8.55% against 1.5%), and the
routed slice's utilization (56.4% against 53%).

What stands in the way: the spine's long nets to the pocket. The worst
path loses some 240 ps on one net of 150 um and 42.6 fF, whose global
route weaves between M3 and M7 along the congested spine, and the same
net holds the worst slews. The IR drop is the upper grid's as a whole: in
run 017 the top's own cells reach 5.5% (median 1.7%), no M7 pitch, width
or feed-row variant in run 017's grid model comes within the 1.5% share,
and the M7 straps at 10.8 um overflowed global routing. A core reset
during a command can complete it (design review SO-1, not covered by the
bench).

Run 018 (`runs/018_top_route_eco.rst`, commits c606ddb to 8f73158)
turns the top's ECO stage into a repair of the routed database: on
parasitics extracted in a session of its own, it mends slew, setup and
hold with every placed cell locked, buffers the input ports that meet
logic, puts the route stage's fill back, and routes again only the nets
whose pins changed and those that the route stage left with a violation;
the route stage now hands the top's ECO stage up to 20 violations instead
of failing. Its repair took setup at SS from -109.0 to -36.4 ps on the
placement estimate of the changed nets. No trial of the stage has yet
finished its detailed route (the first converged too slowly, the second
stopped in its fill step, and the third, by make, stopped twice on a pin
without an access point and was ended with the session), so the top's figures above stay run 017's, and
a rebuild by make now stops at the ECO stage. The route stage rebuilt by
make gave run 017's routed database byte for byte (SHA-256 9a2440e9...),
so the top's stages up to the route are made by make from this checkout.

Run 017 changed the flow as follows against run 016: the top's register
tree is parted by the regions between the slices (spine, channel, pocket)
under one register root, since run 016's tree drove the pocket's leaves
from the vertical channel across slice 3 (150 ps of wire); the spine's
outermost row is left out over each slice, so no rail lies on a slice's
edge (run 016's 4 shorts) and the outer rails meet M5 straps (its VSS
31.8%); the pclk leaf buffers move to their flops; repair on global routing
legalizes a buffer stranded over a slice and splits only nets over 300 um
(run 016's builds that stopped at DPL-0036); and the ECO stage leaves a
sizing or pin swap out of the routed copy.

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
`signoff run --early` on both levels and the floorplan check, in 6 to 8
minutes at 8 threads (a clean clone of cafb8e0 passed 7 of 7 in about 6
minutes). Other targets:

| Target | Does |
|---|---|
| `make sim` | every run of the bench, locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice` | the slice from synthesis to detailed placement |
| `make top` | the top from synthesis to detailed placement |
| `make slice-back`, `make top-back` | clock tree, repair, routing, fill, GDS and final timing of each level (the top repairs hold after global routing in a stage of its own, `make top-hold`, and repairs its routed database on extracted parasitics, routing only the changed nets again, `make top-eco`) |
| `make top-eco-pins` | the routed top timed with the north link's pins at their ECO positions |
| `make slice-views` | the slice's abstract, timing model by corner and netlist without physical cells, each from a session of its own |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the top and its slice in `build/handoff` |
| `make checks` | the project's own checks: four-state reset, scan shift, SLVT, utilization, flat timing, skew |
| `make feed-points` | the supply feed points of the top, written into its sign-off configuration |
| `signoff run signoff/sxr_slice.toml`, then `signoff/qinling_sxr.toml` | the sign-off of each level |

`build/` is a local folder (in practice a link to a cache folder); a stage is
redone only when the content of its inputs changes. Each level runs at a
fixed thread count, recorded in its stages' stamps: the slice at 4
(`THREADS`), the top at 7 (`TOP_THREADS`; run 016 was made at 8), its
detailed route at 14 (`TOP_ROUTE_THREADS`; 12 in run 016) and its ECO
stage at 8 (`TOP_ECO_THREADS`). The slice's placed, tree and repaired databases
repeat byte for byte, its global routing repeats its figures but not its
bytes, and its route from it came out the same again (last in run 017, from
synthesis in a folder of its own); the top's stages up
to the tree came out the same at 8 threads as at 4. The constraints
source the sign-off command's `sdc.tcl` for the mean clock arrival at the
port registers, so an integrator needs that file or its `at_mean_arrival`
procedure.

From RTL freeze on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.
