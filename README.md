# Qinling-SXR

Qinling-SXR is the spike router and synaptic expansion block of one tile of a
neuromorphic chip, built in ASAP7 for a 1.067 GHz core clock (937.2 ps). It
routes 32-bit spike flits over credit-based mesh links, looks each arriving
spike up in a population map, expands it into synaptic events in four slices,
holds the events in a 16-tick delay ring and hands each tick's events to its
four neuron cores. The top `qinling_sxr` contains the router, the map, the APB
register file and four placements of the hardened slice `sxr_slice`, with 26
SRAM macros in all.

<img src="doc/images/qinling_sxr_route_r023.png" width="420" alt="Routed top of run 023, with the four slices, the spine between them and the keep-out at the north-east">

## Status

The top is not signed off. Its sign-off in run 023 ended in SIGNOFF FAIL,
with the slack, clocks and electrical groups failed and IR drop open. The
slice reached SIGNOFF PASS in the same run, and only SIGNOFF PASS counts as
signed off.

Every figure below comes from run 023, whose build was made by make in an
empty build folder at commit 45bb371 and signed off on that build. The
limits are those of commit eb46ebd, which lowered the slice's static drop to
1.0%, raised the top's to 2.0% and added the outline goals. Run 023's
sign-off judged the earlier limits (1.5% at each level, no outline goal).
The slice's figures meet the new limits, but no sign-off run has judged
them yet. Timing through the SRAMs rests on typical-only views with a 10%
derate, so it is an estimate. The run records are in `runs/`.

Each target is given in the following table with its limit, its figure and
the run that measured it.

| Target | Limit | Figure | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, 6 not applicable | 023 |
| Slice setup, func | at least 0 ps at SS | +64.9 ps SS, +219.1 ps TT, +248.4 ps FF | 023 |
| Slice hold | at least 0 ps at SS and FF | +38.4 ps SS, +12.9 ps FF | 023 |
| Slice port-register skew | at most 46.9 ps | 7.4 ps SS (clock skew 15.7 ps) | 023 |
| Slice clock slew | at most 60 ps at TT | 19.5 ps | 023 |
| Slice static IR drop | at most 1.0% | VDD 0.46%, VSS 0.48% | 023 |
| Slice die area | at most 9,033 um2 | 9,032.6 um2, 95.04 um square | 023 |
| Slice utilization, routed | 53% within 1 point | 53.8% | 023 |
| Slice DRC and LVS | no marker beyond the stock rules' | 0 beyond 12,491 stock markers, LVS passes | 023 |
| Slice cells at synthesis | at most 44,000 | 10,741 | 023 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 groups passed, slack, clocks and electrical failed, IR drop open | 023 |
| Top setup, func | at least 0 ps at SS | -19.8 ps SS (TNS -21.5 ps, 3 endpoints), +132.8 ps TT, +195.6 ps FF | 023 |
| Top setup, shift | at least 0 ps at SS | +450.0 ps SS | 023 |
| Top hold, both modes | at least 0 ps at SS and FF | +16.2 ps SS, +4.9 ps FF | 023 |
| Top port-register skew | at most 46.9 ps | 71.6 ps SS (95 of 958 over), 55.2 ps TT | 023 |
| Top clock slew | at most 60 ps at TT | 45.2 ps | 023 |
| Skew through the hierarchy | at most 100 ps | 103.6 ps SS, 65.0 ps FF | 023 |
| Top signal slew | at most 0.32 ns | 0.372 ns SS, 15 pins over | 023 |
| Top static IR drop | at most 2.0% | VDD 8.48%, VSS 8.45% | 023 |
| Top die area | at most 49,300 um2 | 48,836 um2, 241.488 x 202.230 um | 023 |
| Top DRC and LVS | no marker beyond the stock rules' | 0 beyond 64,481 stock markers, LVS passes (wiring traced to the cells' and slices' pins) | 023 |
| Top cells at synthesis | at most 28,000 | 23,048 | 023 |
| Top keep-out | about 8% of the die | 7.99% (41.040 x 95.040 um) | 023 |
| Top channels | at most 12 um | spine 11.88 um, north and south channels 10.368 um | 023 |
| Top pin sides | as specified | 863 pins on their edges | 023 |
| ECO pin margin (DR-7) | at least 0 ps at SS | outputs +61.4 ps, inputs +103.2 ps | 023 |
| SLVT share | at most 28% of cells | slice 0 of 12,833, top 667 of 29,120 (2.3%) | 023 |
| Scan shift | every chain shifts | slice 2 chains of 705, top 12 chains | 023 |
| Throughput | at least 15 events a cycle | 15.2 | 023 |
| Coverage | at least 90% of lines and branches | slice 100% and 100%, top 99.3% and 98.1% | 023 |
| Mutants caught | at least 85%, 70% in control logic | slice 96.7% and 100%, top 96.7% and 95.0% | 023 |

Closed are the specification and interface, the reference model, the
self-checking testbench (12 runs), the Murphi models, the RTL, the
constraints by level and mode, and the slice from RTL to a signed-off GDS.
The top is built from RTL to a routed GDS by make with no router violation
and no step by hand. Its hold, routing, power, gate-level simulation, DRC,
LVS, coverage and mutant groups pass, and so do its floorplan checks, its
scan chains and the ECO pins' margin (Qinling-SXR Design Review, DR-7).

Open at the top, each sign-off group with a row in `signoff/pending`:

- IR drop, 8.48% against 2.0%. Sign-off draws each slice's current at one
  row of the slice's M5 pin straps, which makes about 6.6 points of it.
- Setup at SS in mode func, -19.8 ps on the absent-link count
  `inc_absent[2:3]`, whose capture clock arrives 79 ps ahead of its launch.
- Port-register skew, 71.6 ps at SS. The late registers are those of core 1
  and slice 1 at the spine's west end.
- Slew, 15 pins over 0.32 ns at SS, on long nets that the ECO stage keeps
  and on one net driven straight by a slice's output pin.

The own skew check through the hierarchy also fails (103.6 ps at SS, among
the top's own flops). Each of these needs a change of the ECO stage or of
the register tree, then a new route and sign-off of the top. A core reset
during a configuration command can complete the command (Qinling-SXR Design
Review, SO-1), which the testbench does not cover.

RTL freeze is at commit 6f7e78e. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
`runs/`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model checking (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/`, `macros/` behavioral SRAM models |
| `model/` | reference model of the testbench, Murphi models in `model/murphi/` |
| `tb/` | self-checking top-level testbench |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, constraints by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `runs/` | run table, history and records of the runs that decided something |
| `tests/` | CI driver and the project's own checks |

## Tools

The project needs the machine's `signoff` command (1.6 or later), which is
its sign-off, and Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3. `rumur` (Debian package) runs
the Murphi models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and coverage groups of sign-off on both
levels (with mutants at the top), the slice flow through global placement,
early sign-off of both levels and the floorplan check, in 6 to 8 minutes at
8 threads. The other entry points are listed in the following table.

| Command | Does |
|---|---|
| `make sim` | every run of the testbench, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice`, `make top` | each level from synthesis to detailed placement (single stages such as `make slice-synth` or `make top-place`) |
| `make slice-back`, `make top-back` | clock tree, repair, routing, fill, GDS and final timing of each level, with the top's hold stage after global routing (`make top-hold`), its ECO stage on the routed database (`make top-eco`) and the ECO pin timing (`make top-eco-pins`) |
| `make slice-views` | the slice's abstract, timing model by corner and netlist |
| `make checks` | the own checks: reset, scan shift, SLVT share, utilization, flat timing and skew |
| `make check-floorplan-final` | the floorplan check on both routed levels (CI reports the placed slice's utilization without judging it) |
| `make feed-points` | the top's supply feed points, written into its sign-off configuration |
| `signoff run signoff/sxr_slice.toml`, `signoff run signoff/qinling_sxr.toml` | the sign-off of each level (no make target) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the top and its slice in `build/handoff` |

`build/` is a local folder, in practice a link to a cache folder, and a stage
is redone only when the content of its inputs changes. Each level is built at
a fixed thread count, which its stage stamps record: the slice at 4
(`THREADS`), the top at 7 (`TOP_THREADS`), its detailed route at 14
(`TOP_ROUTE_THREADS`) and its ECO stage at 8 (`TOP_ECO_THREADS`). The
constraints source sign-off's `sdc.tcl` for the mean clock arrival at the
port registers, so an integrator needs that file or its `at_mean_arrival`
procedure.
