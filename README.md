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

The figures below come from the runs listed in `runs/README.rst`, each of
which names the commit of its scripts and RTL; the bench figures are from
commit 47b03ea. Cell counts and timing through the
SRAMs rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, 5% OCV, 28 ps uncertainty | 937.2 ps | slice placed +111.0 ps WNS; top placed -2.9 ps WNS, -37.7 ps TNS | 002, 003 |
| Slice after clock tree and routing | setup and hold met at SS and FF | setup +55.1 ps at SS, hold +19.8 ps at FF at global route, no overflow, 0 router violations; sign-off's timing groups pass | 004 |
| Throughput | at least 15 events a cycle | 15.20 (`test=workload`) | bench |
| Slice cells, at synthesis | about 22,000 (limit 44,000) | 10,741 with 4 lanes; 10,027 with 2 | 001 |
| Top's own cells, at synthesis | about 14,000 (limit 28,000) | 22,955 | 001 |
| SLVT share | at most 28% of cells | slice 0%, top 1.3% | 002, 003 |
| Slice utilization, square | 53% | 53.7% placed, 56.4% routed; 92.88 um square | 002, 004 |
| Top outline | slightly wider than tall | 236.304 x 197.910 um, W/H 1.194 | 003 |
| Keep-out, north-east | about 8% | 40.176 x 92.880 um, 7.98% | 003 |
| Top channels | at most 12 um | spine 11.88 um, vertical channels 10.37 um | 003 |
| Pin sides | as specified | all 863 pins on their edges (floorplan check) | 003 |
| Sign-off | SIGNOFF PASS at both levels | not run in full; see below | |

Closed: the specification and interface, the reference model and the
self-checking bench (ten runs, all passing), the Murphi models, the full RTL,
constraints by level and mode, and the flow through detailed placement at
both levels, with the slice also routed.

Open: SIGNOFF PASS at either level. The second whole run of the slice
(commit 0c58393) passed 22 checks, layout, timing, DRC, LVS and IR drop
(0.55%) among them, and missed gatesim, coverage, mutants, one unread input
and the run record, listed in `signoff/pending`. Also open: the top's clock tree, routing and GDS, power and IR
drop, DRC and LVS, flat timing and skew through the hierarchy on routed
netlists, the ECO revision, and RTL freeze. The list of misses is in
`signoff/pending`.

The design is not signed off.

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

It runs `signoff run --only lock,design,bench` on the slice and the top (with
mutants at the top), the slice flow through global placement, `signoff run
--early` on both levels and the floorplan check. Other targets:

| Target | Does |
|---|---|
| `make sim` | every run of the bench, locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make slice` | the slice from synthesis to detailed placement |
| `make top` | the top from synthesis to detailed placement |

`build/` is a local folder (in practice a link to a cache folder); a stage is
redone only when the content of its inputs changes.
