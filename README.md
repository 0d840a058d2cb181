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

The layout and sign-off figures below come from run 023
(`runs/023_slice_band_top.rst`), and the Run column names each figure's
run: both levels made by make in an empty build folder at commit 45bb371 (the
flow of commits c22e1cf and 2ccaf29; later commits change only checks and
documents), the slice at 4 threads, the top at 7, its route at 14 and its
ECO stage at 8, and the whole sign-off run of each level on that build.
The slice is sized from its routed area (die 95.04 um) and its routed
database repeats byte for byte (`final.odb` SHA-256 7f573d17...). The
top's route hands 4 violations to the ECO stage, which ends with none; no
step was taken by hand. Timing through the SRAMs rests on the kit's
typical-only SRAM views with a 10% derate, so it is an estimate. RTL
freeze was declared at commit 6f7e78e, the last commit that changed
`rtl/`.

The slice signs off (SIGNOFF PASS). The top does not: SIGNOFF FAIL, with
slack, clocks and electrical failed and IR drop open; with the first three
now listed in `signoff/pending` they read open as well (run 023).

![Routed top, run 023](doc/images/qinling_sxr_route_r023.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed (the record group's 15 figures among them), 6 not applicable | 023 |
| Slice timing, func | setup at SS, hold at SS and FF | setup +64.9 ps SS, +219.1 TT, +248.4 FF; hold +38.4 SS, +25.2 TT, +12.9 ps FF | 023 |
| Slice clock | skew within the hierarchy's 100 ps | latency 195.4 ps, skew 15.7 ps, port registers 7.4 ps (SS), clock slew 19.5 ps (TT) | 023 |
| Slice power and IR drop | at most 1.5% | 42.0 mW, VDD 0.46%, VSS 0.48% | 023 |
| Slice DRC and LVS | no marker beyond a stock block's | 0 (12,491 stock), LVS clean | 023 |
| Top layout | routed, GDS | routed by make with no router violation (route, then the ECO stage's three rounds), fill, GDS | 023 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 groups passed; failed slack, clocks, electrical; open IR drop; routing, gatesim, power, DRC and LVS pass (run 021: SIGNOFF OPEN, IR drop alone) | 023 |
| Top timing, func, extracted | setup at SS, hold at FF | setup -19.8 ps SS (TNS -21.5 ps, 3 endpoints; open), +132.8 TT, +195.6 FF; hold +16.2 SS, +10.1 TT, +4.9 ps FF (run 021: +1.1 ps SS) | 023 |
| Top timing, shift | setup at SS, hold at FF | setup +450.0 ps SS, +596.1 TT, +662.9 FF; hold +16.2 SS, +10.1 TT, +4.9 ps FF | 023 |
| Flat timing through the hierarchy | setup at SS, hold at FF | func setup -19.8 ps SS (open), hold +16.1 SS, +5.5 ps FF; shift setup +550.0 SS, hold +31.0 SS, +8.1 ps FF | 023 |
| Skew through the hierarchy | at most 100 ps | clk 103.6 ps SS (452.7 to 556.3 ps; open), 65.0 ps FF; pclk 24.8 ps SS | 023 |
| Top clocks | port registers within 46.9 ps, clock slew 60 ps at TT | port skew 71.6 ps SS (95 of 958 over), 55.2 ps TT (35 over; open); clock slew 45.2 ps at TT | 023 |
| Top power and IR drop | at most 1.5% | 187.5 mW; VDD 8.48%, VSS 8.45% (open) | 023 |
| Top electrical | slew 0.32 ns, port buffers | 15 pins over at SS, worst 0.372 ns, 1 at TT, 0.3235 ns (open); every input port buffered | 023 |
| Top DRC and LVS | no marker beyond a stock block's | DRC 0 beyond the stock rules' 64,481 markers, LVS passes (metal and vias traced to the cells' and slices' pins, no device extraction) | 023 |
| Top hold buffers | -- | 3,594 (3,587 after the tree, 7 after global routing); hold at FF +4.9 ps | 023 |
| ECO pin timing (DR-7) | margin known on the routed top | 52% budgets, pins moved and routed globally again: north outputs +61.4 ps setup at SS at the ECO pins (+100.0 at the base pins), inputs +103.2 ps (+138.3), hold >= +13.9 ps | 023 |
| Throughput | at least 15 events a cycle | 15.20 (`test=workload`) | bench |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.1% | 010, CI |
| Mutants | 85% caught, 70% in control | slice 96.7% and 100%, top 96.7% and 95% | 008 |
| Slice cells, at synthesis | about 22,000 (limit 44,000) | 10,741 with 4 lanes; 10,027 with 2 | 001 |
| Top's own cells, at synthesis | about 14,000 (limit 28,000) | 22,955 | 001 |
| SLVT share | at most 28% of cells | slice 0 of 12,833, top 667 of 29,120 (2.3%), final databases | 023 |
| Slice utilization, square | 53% | 51.2% placed, 53.8% routed; die 95.04 um square, core 92.88 um | 023 |
| Scan shift | every chain shifts | slice 2 chains of 705; top 12 chains, 8 of them through the slices, on the routed top's final database | 023 |
| Top outline | slightly wider than tall | 241.488 x 202.230 um, W/H 1.194, measured on the routed top | 023 |
| Keep-out, north-east | about 8% | 41.040 x 95.040 um, 3,900.4 um2, 7.99%, empty | 023 |
| Top channels | at most 12 um | spine 11.88 um, north and south channels 10.368 um | 023 |
| Pin sides | as specified | all 863 pins on their edges (floorplan check on the routed top) | 023 |

Closed: the specification and interface, the reference model and the
self-checking bench (12 runs), the Murphi models, the RTL (frozen),
constraints by level and mode, the slice from RTL to GDS with SIGNOFF PASS
and its utilization (53.8% routed), the top from RTL to a routed GDS by
make with no router violation and no step by hand, the top's hold in both
modes at every corner, its routing, power, gate-level simulation, DRC and
LVS groups, coverage in CI, the scan-shift check through all twelve of the
top's chains on the routed top, the top's outline, keep-out, channels and
pin sides, and the ECO pins' margin (design review DR-7).

Open, each sign-off group listed in `signoff/pending` with its figure:

- IR drop at the top: VDD 8.48%, VSS 8.45% against 1.5%.
- Setup at SS in mode func at the top: -19.8 ps on three endpoints, the
  absent-link count `inc_absent[2:3]` from the mesh ports' `link_enable`
  registers, whose capture clock arrives 79 ps ahead of the launch clock;
  flat timing through the hierarchy shows the same miss.
- Port-register skew at the top: 71.6 ps at SS and 55.2 ps at TT against
  46.9 ps; the late registers are those of core 1 and slice 1 at the
  spine's west end (mean 528 ps against 478 ps in the east, run 023).
- Slew at the top: 15 pins over 0.32 ns at SS (worst 0.372 ns), on nets of
  80 um or more that the ECO stage keeps, and on a 78 um net driven
  straight by a slice's output pin.
- Skew through the hierarchy (own check): 103.6 ps at SS against 100 ps,
  among the top's own flops.

The design is therefore not signed off. Run 021, on the 92.88 um slice,
met setup (+1.1 ps), port skew (21.7 ps) and slew (0.316 ns) but missed
the slice's utilization (56.4%); the slice sized from its routed area
closes the utilization and, with the wider top around it, opens the three
top-level groups above, each a few picoseconds to tens of picoseconds
out. Each needs a change of the ECO stage (sizing and buffering on the
long nets that it keeps) or of the register tree, and a new route and
sign-off of the top, which were not made in run 023.

What stands in the way of the IR drop: sign-off draws each slice's 42.0 mW
at one row, the centre row of the slice's M5 pin straps (0.12 um wide, 3.9
ohm per um), which makes about 6.6 of the 8.5 points; with M5 taken out of
the same solve the routed grid reads 1.94%, and the top's own load alone
2.12%, worst under the keep-out (runs/021). M7 straps 10.8 um apart bring
those to 1.20% and 1.41% (sign-off's figure 6.08%), but the top with them
ended global routing in congestion, in run 017 and again in run 021.
The ECO stage cannot use OpenROAD's setup repair on the extracted top,
which stops with signal 11 in the global router at its first move
(runs/020); it sizes up the slow drivers on the near-failing paths, and
the drivers over the slew limit, itself. A core reset during a command
can complete it (design review SO-1, not covered by the bench).

Run 023 (`runs/023_slice_band_top.rst`, commits c22e1cf and 2ccaf29)
sizes the slice from its routed cell area (growth 1.29, side rounded to
the nearest 2.16 um), which brings its routed utilization from 56.4% to
53.8%; calls hold repair after the tree a second time while a corner
misses hold, which took the top from -30.4 to +20.5 ps at SS; and holds
nets routed more than 24 um from any row out of repair on global routing,
since repair had put buffers over the slices where no row lies within the
legalizer's reach (DPL-0036, run 022). The top's outline grows to 241.488
x 202.230 um.

Run 021 (`runs/021_top_slew_ir.rst`, commit 4c13999) sizes up the
drivers that `repair_design` leaves over the slew limit in the ECO stage
(the INVx1 on `core1_evt_weight[10]` among them), which closes the
electrical group, and reads the IR drop apart with sign-off's own solver
(`runs/021_ir_grid.tcl`).

Run 020 (`runs/020_top_groute_layers.rst`, commits d73f641 to 44c35fe)
gives the top's global router the 10% of nets with the worst slack first,
on layers chosen by their resistance (`-critical_nets_percentage 10
-resistance_aware`), and splits nets at 90 um in repair after the tree.
Setup at SS on global routing went from -137.8 to -29.9 ps before repair
and to +20.2 ps after it, the hold stage after global routing added 13
buffers instead of 925, and the extracted route read -44.0 ps (run 017:
-109.1 ps). After the ECO stage the top reads +0.6 ps (run 019: -155.8
ps). The ECO stage keeps every net whose pins span 80 um or more
(with up to 8 loads) through repair, since a changed long net was judged
on a placement estimate far below its new route (run 019).

Run 019 (`runs/019_top_eco_routed.rst`, commits 3966f4f to 0e6d635)
finishes the ECO stage's detailed route. Read back by the router, the
untouched routed top showed 1,490 violations that no pass mended, 1,486
of them on clock nets, whose tree rule (double spacing) the router
measured against the cells' own M1 and the rails; the stage now takes
that rule off every clock net that keeps its wire. It routes in rounds,
each in a session of its own (a second router run in one session repeated
the first's result): the nets that a round leaves with a violation, or
with a pin without an access point, get fresh guides in the next. Round 1
ended with 72 violations after 10 passes, round 2 with none. Input ports
that run straight to a slice pin get a buffer too (10 in all), which the
port-buffer check of sign-off now passes.

Run 018 (`runs/018_top_route_eco.rst`, commits c606ddb to 8f73158)
turned the top's ECO stage into a repair of the routed database on
parasitics extracted in a session of its own, with every placed cell
locked, the route stage's fill put back, and only the changed nets routed
again; the route stage hands the top's ECO stage up to 20 violations
instead of failing. The route stage rebuilt by make gave run 017's routed
database byte for byte (SHA-256 9a2440e9...).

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
minutes at 8 threads (a clean clone of aefad9a with an empty HOME passed 7 of 7 in
411 s; one of 45bb371 in 428 s, beside the top's build at 7 threads). The floorplan check there
reports the placed slice's utilization without judging it, since the
target is the routed slice's (`make check-floorplan-final`). Other targets:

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
stage at 8 (`TOP_ECO_THREADS`), each of its routing rounds in a session
of its own at that count. The slice's placed, tree and repaired databases
repeat byte for byte, its global routing repeats its figures but not its
bytes, and its route from it came out the same again (last in run 020, from
synthesis in an empty build folder); the top's stages up
to the tree came out the same at 8 threads as at 4. The constraints
source the sign-off command's `sdc.tcl` for the mean clock arrival at the
port registers, so an integrator needs that file or its `at_mean_arrival`
procedure.

From RTL freeze on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.
