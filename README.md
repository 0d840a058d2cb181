# Qinling-SXR

Qinling-SXR is the spike router and synaptic expansion block of one tile of a
neuromorphic chip, built in ASAP7 for a 1.067 GHz core clock (937.2 ps). It
routes 32-bit spike flits over credit-based mesh links, looks each arriving
spike up in a population map, expands it into synaptic events in four slices,
holds the events in a 16-tick delay ring and hands each tick's events to its
four neuron cores. The top `qinling_sxr` contains the router, the map, the APB
register file and four placements of the hardened slice `sxr_slice`, with 26
SRAM macros in all.

<img src="doc/images/qinling_sxr_route_r034.png" width="420" alt="Routed top of run 034, with the four slices, the spine between them and the keep-out at the north-east">

## Status

The top is not signed off. Run 034 is the top of the committed flow:
`make signoff` from a new checkout, on the build folder that run 033 had
filled from empty, with the RTL repairs of run 029 (the APB response in
reset, the drain at a discarding tick edge, the descriptor's word 2 and
the timed reset levels) and the post-route stage's three passes. The
first two change clocks on the failing paths: the registers at their
ends take their SLVT twin, launching registers move to an earlier net of
the tree (the crossbar's grant registers off the tree's balance buffers)
and capturing registers get delay buffers, bounded by the skew limit;
the third repairs hold on the routes of the first two. Its sign-off
leaves one group open, slack, on setup at SS in mode func: -5.6 ps on 31
endpoints, from `u_mesh_w.link_enable` and `u_switch.grant_q[35]` to the
pocket, with a row in `signoff/pending`. Hold, slew, capacitance, the
port budgets, port-register skew and every other group pass: `signoff
run` ends in SIGNOFF OPEN, 29 groups passed, slack open. `make signoff`
therefore ends with status 1.

The slice was rebuilt with the repairs in run 029 and reached SIGNOFF PASS,
the only verdict that counts as signed off; runs 033 and 034 signed it
off again with the same figures. The slice's rows below come from run
029, the top's and the ECO revision's from run 034. Run 029's build was
made by make at commit cb761aa with the RTL of commit 4c1b366. In run
034 the top's stages up to its detailed route are run 033's, built by
make from an empty folder at commit 2356fc6, whose inputs are unchanged
since; make built the post-route passes, the final database, GDS and
timing at commit baf5408, the ECO pin timing at commit 9d4a7f6 and the
ECO revision at commit dd9c383, and `make signoff` signed off every
level and ran the own checks at commit 9d4a7f6. The later commits change
only documents and records. The limits are those of commit eb46ebd.
Timing through the SRAMs rests on typical-only views with a 10% derate,
so it is an estimate. The run records are in `runs/`.

Each target is given in the following table with its limit, its figure and
the run that measured it.

| Target | Limit | Figure | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, 6 not applicable | 029 |
| Slice setup, func | at least 0 ps at SS | +69.1 ps SS, +214.1 ps TT, +248.1 ps FF | 029 |
| Slice hold | at least 0 ps at SS and FF | +39.9 ps SS, +12.7 ps FF | 029 |
| Slice port-register skew | at most 46.9 ps | 19.3 ps SS (clock skew 35.0 ps) | 029 |
| Slice clock slew | at most 60 ps at TT | 19.9 ps | 029 |
| Slice static IR drop | at most 1.0% | VDD 0.43%, VSS 0.55% | 029 |
| Slice die area | at most 9,033 um2 | 9,032.6 um2, 95.04 um square | 029 |
| Slice utilization, routed | 53% within 1 point | 53.6% | 029 |
| Slice DRC and LVS | no marker beyond the stock rules' | 0 beyond the stock markers, LVS passes | 029 |
| Slice cells at synthesis | at most 44,000 | 10,521 | 029 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, slack open, 28 groups passed and the record written (`make signoff`) | 034 |
| Top setup, func | at least 0 ps at SS | -5.6 ps SS (TNS -88.4 ps, 31 endpoints), +143.0 ps TT, +206.7 ps FF | 034 |
| Top setup, shift | at least 0 ps at SS | +439.0 ps SS | 034 |
| Top hold, both modes | at least 0 ps at SS, TT and FF | +9.6 ps SS, +8.6 ps TT, +5.1 ps FF | 034 |
| Top port-register skew | at most 46.9 ps | 31.0 ps SS, 0 of 958 over | 034 |
| Top clock slew | at most 60 ps at TT | 39.9 ps | 034 |
| Skew through the hierarchy | at most 100 ps | 78.5 ps SS, 46.0 ps FF (own check) | 034 |
| Top signal slew and capacitance | at most 0.32 ns, 23.04 fF | 0 over; worst 0.3176 ns and 18.56 fF | 034 |
| Top static IR drop | at most 2.0% | VDD 1.29%, VSS 1.25% | 034 |
| Top die area | at most 49,300 um2 | 48,836 um2, 241.488 x 202.230 um | 034 |
| Top DRC and LVS | no marker beyond the stock rules' | 0 beyond the stock markers, LVS passes | 034 |
| Top cells at synthesis | at most 28,000 | 22,999 | 029 |
| Top keep-out | about 8% of the die | 7.99% (41.040 x 95.040 um) | 034 |
| Top channels | at most 12 um | spine 11.88 um, north and south channels 10.368 um | 034 |
| SLVT share | at most 28% of cells | slice 0 of 12,618, top 1,544 of 30,193 (5.1%) | 034 |
| Scan shift | every chain shifts | slice 2 chains, top 12 chains, 0 failing | 034 |
| Throughput | at least 15 events a cycle (workload of the Qinling-SXR Specification, section 2) | 15.19 | 029 |
| Coverage | at least 90% of lines and branches | slice 100% and 100% (run 029), top 99.3% and 98.1% (run 034) | 029, 034 |
| Mutants caught | at least 85%, 70% in control logic | slice 96.7% and 100% (run 029), top 96.7% and 95.0% (run 034) | 029, 034 |
| ECO revision | SIGNOFF PASS at 52% on the north link | SIGNOFF OPEN, slack open, 29 groups passed; `mesh_n_in_credit` -35.0 ps and `mesh_n_out_valid` -2.8 ps at 52% (-37.8 ps in all), the base's setup; 68 pins moved, 2 cells rewired (0.01%) | 034 |

Closed are the specification and interface, the reference model, the
self-checking testbench, the Murphi models, the RTL, the constraints by
level and mode, and the slice from RTL to a signed-off GDS. At the top,
hold at every corner, slew and capacitance, the port budgets,
port-register skew and the skew through the hierarchy, the static drop
(Qinling-SXR Specification, section 8), routing, power, gate-level
simulation, DRC, LVS, coverage and mutants pass, and so does the design
review's SO-1 (a core reset during a command), fixed in the RTL and
covered by the bench's `test=so1` (run 024).
The reset levels' assertion paths between the domains are timed on the
layout: 827.1 ps (`rst_n` into `pclk`) and 840.4 ps (`presetn` into
`clk`) of slack at SS (own flat-timing check, run 034).

Open, each with a row in `signoff/pending`:

- Setup at SS in mode func, -5.6 ps on 31 endpoints (TNS -88.4 ps), from
  `u_mesh_w.link_enable` and `u_switch.grant_q[35]` to `head_flit` and
  the `u_inject2` skid registers in the pocket (run 034). Both launch
  clocks stand on the earliest tree net within 20 um that arrives no
  earlier than the earliest register, and the captures are held by the
  skew bound and by the paths that they launch. The post-route stage's
  second pass estimates these paths at +0.1 ps on the placement estimate
  of the nets it changes; extracted, they read -5.6 ps. Run 032 came to
  -4.7 ps, run 031 to -75.4 ps, and run 027, before the RTL repairs, to
  -13.3 ps.
- ECO revision: `mesh_n_in_credit` and `mesh_n_out_valid` miss the 52%
  budget, by 35.0 and 2.8 ps, since both are gated with the core reset
  after their registers (Qinling-SXR Design Review, CL-6; run 034; run
  032: -38.3 ps, run 031: -61.9 ps at `mesh_n_out_valid`). The revision
  carries the base's setup miss.
- Flat timing across the hierarchy (own check), setup at SS in mode func:
  -5.6 ps (TNS -88.4 ps) on run 034, the same paths as sign-off's; the
  ECO revision reads -40.5 ps (TNS -137.1 ps) at its north link outputs.

`make signoff` runs to its end (run 034, 1 h 21 min on a build folder
with every stage built): it signs off the slice (SIGNOFF PASS), the top
and the ECO revision (both SIGNOFF OPEN) and runs every own check, of
which flat timing fails on the setup miss above, and the target fails
(make exits with status 2). The ECO pin timing's estimate at the base
pin positions stands on a global routing with an overflow of 1 (one M6
gcell in the pocket, about 95 um from the north link), which that stage
now allows and reports; the detailed routes pass there with no
violation.

RTL freeze is at commit 6f7e78e. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
`runs/`. The changes since are the SO-1 fix (commit 5e54439) and, in run
029, the APB response in reset, the drain at a discarding tick edge, the
descriptor's word 2 at the slice port and the timed reset levels between
the domains (commits 876c62a, b592677 and 4c1b366).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration datasheet with the pin tables of `doc/pins/`, design review, model checking (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/`, `macros/` behavioral SRAM models |
| `model/` | reference model of the testbench, Murphi models in `model/murphi/` |
| `tb/` | self-checking top-level testbench, and a slice testbench at the slice's own pins |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, constraints by level and mode |
| `eco/` | the north link ECO: its script on the routed top, its constraints and make rules |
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
| `make sim` | every run of the top's testbench and the slice testbench, with Verilator (`make sim-slice` runs the second alone) |
| `make model` | the Murphi models (outside CI) |
| `make slice`, `make top` | each level from synthesis to detailed placement (single stages such as `make slice-synth` or `make top-place`) |
| `make slice-back`, `make top-back` | clock tree, repair, routing, fill, GDS and final timing of each level, with the top's hold stage after global routing (`make top-hold`), its three post-route repair passes on the routed database (`make top-eco`) and the ECO pin timing (`make top-eco-pins`) |
| `make slice-views` | the slice's abstract, timing model by corner and netlist |
| `make checks` | the own checks: reset, scan shift, SLVT share, utilization, flat timing and skew |
| `make check-floorplan-final` | the floorplan check on both routed levels (CI reports the placed slice's utilization without judging it) |
| `make feed-points` | the top's supply feed points, written into its sign-off configuration |
| `make eco`, `make checks-eco` | the north link ECO on the base's routed top, and its own checks (cell count, scan, floorplan, flat timing, skew) |
| `make check-ir-spread` | the top's static drop with each slice's load spread over its own cells |
| `make signoff` | every level rebuilt, the feed points compared, `signoff run` on each level and revision that was built (the slice, the top, the ECO revision), and every own check on them; a build that fails is written to `build/signoff/make_signoff.log` with what it leaves unsigned and unchecked, and the target fails (several hours) |
| `signoff run signoff/NAME.toml` | the sign-off of one level or revision (`sxr_slice`, `qinling_sxr`, `qinling_sxr_eco`) |
| `make handoff`, `make pin-tables` | GDS, LEF, Liberty by corner, netlists, SPEF by corner and stand-alone SDC of both levels and both revisions in `build/handoff`, and the pin tables of `doc/pins/` |

`build/` is a local folder, in practice a link to a cache folder, and a stage
is redone only when the content of its inputs changes. Each level is built at
a fixed thread count, which its stage stamps record: the slice at 4
(`THREADS`), the top at 7 (`TOP_THREADS`), its detailed route at 14
(`TOP_ROUTE_THREADS`) and its post-route passes at 14 (`TOP_ECO_THREADS`). The
committed constraints source sign-off's `sdc.tcl` for the mean clock
arrival at the port registers; the hand-off SDC writes those delays as
numbers and stands alone. CI on a clean clone of commit 816ed5b with an
empty HOME passed 8 of 8 steps in 290 s (the later commits change
documents only).

## Release 1.0

Release 1.0 was cut at commit 4cc11d7, with the figures of runs 027 and 028
and their hand-off views. It was not signed off: the top missed setup by
13.3 ps and the slew limit on 18 pins, and the ECO revision missed the 52%
budget on `mesh_n_out_valid` by 78.3 ps. Its views do not hold the RTL
repairs of run 029. `make handoff` wrote the views of both levels and both
revisions again from run 032's layouts (`build/handoff`, each folder with
its MANIFEST and SHA256SUMS), and `make pin-tables` the pin tables of
`doc/pins/`, whose pins are those of run 027. They were not written
again from run 034's layouts.
