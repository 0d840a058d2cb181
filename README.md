# Qinling-SXR

Qinling-SXR is the spike router and synaptic expansion block of one tile of a
neuromorphic chip, built in ASAP7 for a 1.067 GHz core clock. It routes
32-bit spike flits over credit-based mesh links, looks each arriving spike up
in a population map, expands it into synaptic events in four slice
partitions, holds the events in a 16-tick delay ring and hands each tick's
events to its four neuron cores. The top `qinling_sxr` holds the router, the
map, the APB register file and four placements of the hardened slice
`sxr_slice`; the design has 26 SRAM macros.

![Placed slice](doc/images/sxr_slice_placed.png)

## Status

FIGURES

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
