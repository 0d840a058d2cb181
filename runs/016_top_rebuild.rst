.. ============================================================================
.. 016_top_rebuild.rst   Fixes for run 015's sign-off and the top rebuilt
.. ============================================================================

=================================================
Run 016: Fixes for run 015's sign-off, top rebuilt
=================================================

The build folder was empty at the start of this run, so both levels were
built again from the committed flow. The slice came out byte for byte as
before (``final.odb`` SHA-256 50368edc...), and its whole sign-off run gave
SIGNOFF PASS with run 010's figures (28 passed, setup +95.1 ps at SS, hold
+14.4 ps at FF, 41.9 mW).

Fixes that need no new layout
=============================

Each of the following answers a failure of run 015's sign-off of the top.

.. list-table:: Fixes from run 015's sign-off
   :header-rows: 1
   :widths: 14 40 46

   * - Group
     - Cause
     - Fix and evidence
   * - lvs, drc
     - KLayout's DEF reader took the slices' LEF by a path relative to the
       DEF's folder, found none, and placed each MX slice by an empty
       cell, a whole side below its place.
     - ``flow/scripts/stream.tcl`` passes every LEF by absolute path. A
       stream of the placed top then puts u_slice1 and u_slice3 at
       (0, 93.15) and (103.248, 93.15) with mirror, bounding boxes from
       y 0.27 um as in the DEF. The stream writes no time stamps.
   * - structure
     - apb_paddr[1:0] and apb_pprot[2:0] are unread, as the interface
       specification's APB port table says.
     - ``[[allow]]`` entry. On the placed top: 7 of 7 passed.
   * - crossings
     - 405 pclk and clk crossings had no entry.
     - The two command toggles and the two reset levels as synchronizers,
       the window words and the result words as qualified by them. On the
       placed top: 409 crossings, 0 unlisted, 7 of 7 passed.
   * - gatesim
     - From its RTL, the slice's assertions run in the top's gate-level
       runs. Its reset is registered at the pin with no reset of its own,
       so a run that starts its registers at random checks a slice not yet
       reset at the first edge (design review SO-2).
     - New slice view ``sxr_slice.v`` (the routed netlist without fill,
       decap and tap cells), taken as the slice's model. On the placed top
       gatesim passed 24 of 24 runs (both netlists, three seeds and ones).
   * - ir
     - No via is missing between the slices' M5 pins and the M6 straps, nor
       between M6 and M7. The drop is the straps' resistance between feed
       points 43.2 um apart, an estimate of 74 mV (10.6%) against 11.6%
       read. The chip grid above was taken to meet every second M7 strap.
     - The chip grid's rows meet every M7 strap of each net: 49 feed points
       a net instead of 27 (``make feed-points``). The estimate for this
       alone is about 4.5%, so the group still fails; see below.

Router markers of run 015
=========================

Three floorplan changes answer the two router violations and the south
edge's DRC markers. The map memories stand 0.96 um apart instead of edge to
edge. M1 and M2 are closed to the top's routes over each slice's outline,
a row short of its north and south edges, since the abstract leaves the
slice's edge margin open and the router ran an M2 wire into it. The strip
below the first row (y under 0.216 um) is closed on M2 to M5, where the
deck marked M4.S.1 and M4.AUX.3 at the south pins' vias. Closed over the
slices' whole outlines, the obstructions cut the spine's outer rails and
the placed top failed its grid check (PSM-0069), hence the row short.

The router now stops after 30 passes (``route_end_iter``). A new stage
``10_eco`` extracts the routed top and lets ``repair_timing`` swap LVT cells
for their SLVT twins only, which have the same footprint and pins, and
applies the swaps to a fresh copy of the routed database. On the routed
slice with a forced 130 ps margin it made 24 swaps, setup at SS went from
+95.1 to +128.9 ps, and the wire length stayed 1,307,665 um. The resizer
crashed in the global router's callback (``GlobalRouter::addDirtyNet``)
until the session loaded the global routes first.

A second detailed route of a routed database is no ECO here: with seven
nets' wires destroyed, the router took every net of the slice through
track assignment again (56,968 vertical wires), so no marker ECO is
scripted.

Trials that did not reach global routing
========================================

Three builds of the top with more changes stopped before detailed routing.
Each carried the changes above and the following ones.

- The spine's lowest and highest rows and the lowest row of the channel and
  pocket removed. Their outer rails lie on a slice's edge or below the M5
  straps' ends, with no via over a slice (run 015's 29.5% of VSS drop).
- The pclk tree's leaf buffers moved to their flops (they stood 27 to
  52 um away at the tree's branch points). The worst clock-pin slew at TT
  on the placed tree fell from 79.5 ps to under 40 ps.
- In the balance step, leaves in order of arrival, each read again before
  its chain (``runs/016_clock_slew.tcl`` measured the slews).

.. code-block:: text

   Build                                 Balance bufs  After repair (SS)   Global routing
   M7 straps 5.4 um, pins every 3rd      1,166         -40.1 / +16.4       -255.0 before repair, DPL-0036
   M7 21.6 um, pins every 4th            2,023         -95.1 / -177.2      not run
   same, balance read afresh             2,017         -33.4 / -44.3       -212.7 before repair, DPL-0036

In both failed global routes ``repair_design`` could not legalize one
long-wire buffer (DPL-0036). Routing the third build's repaired database
globally again, without the slice obstructions or without the south strip,
read -112.4 and -120.7 ps against -149.4 ps at SS (slow corner alone), so
neither obstruction is the cause. Which change is was not settled, so the
build below goes back to run 015's rows, tree and hold stage, with only
the memory gap and the obstructions added.

The build routed
================

``make top-back`` at commit 7e4c088 (the top at 8 threads, its route at
12) went through global routing with no overflow and through the hold
stage:

.. code-block:: text

   Stage                           Setup WNS  Setup TNS   Hold WNS   Hold TNS
   Repair after the tree, SS           -42.4    -4611.5      -30.9    -1269.9
   Repair after the tree, FF           238.8        0.0      -26.4    -1972.1
   Global routing, before repair    -161.3   -43500.5     -113.7    -6004.1
   Global routing, after repair     -148.0   -19164.7     -113.7    -5953.7
   Hold stage, SS                     -137.2   -18573.1       -6.7       -8.5
   Hold stage, FF                      173.8        0.0      -58.0     -977.0

Against run 015 (setup +1.9 ps at SS, hold +11.8 ps at FF after the hold
stage) this build lost about 140 ps of setup and 70 ps of hold. The tree
took 1,522 balance buffers (1,239 in run 015) and its mean register
arrival at SS is 465.8 ps. The worst setup path, from
``u_switch.grant_q[37]`` to ``head_route[7]``, launches at 511.6 ps, after
four balance buffers on its channel branch, and captures at 447.4 ps, on a
leaf whose last buffer takes 104.9 ps behind a repair's wire buffer. Two
of its gates drive wires of 168.8 and 148.1 ps. Hold at FF misses on the
paths from u_slice2's outputs to the top's core-2 port registers
(-58.0 ps), where the slice's clock pin is reached at 172.4 ps and the
registers at 432.5 ps. The hold stage left them (RSZ-0064, 129 buffers
added).
The only changes against run 015 before the tree are the memory gap and
the routing obstructions, so the spread of the balance step and of the
global routes between two placements is large at the top, and the tree
and the spine's long nets are the next work.

Its detailed route (12 threads) reached 0 violations after 22 passes, in
10,211 s (run 015: 2 left after 64 passes, 13,966 s):

.. code-block:: text

   Iteration   Violations   Time (min)   Run 015
   0               22,446       18.9      19,016   28.8
   1                5,573       27.5       3,923   41.4
   2                4,287       20.4       3,267   31.4
   3                  708       15.3         357   20.3
   4                  240        6.6          72    9.6
   5 to 11     140, 72, 56, 21, 21, 8, 8    50, 20, 17, 2 ...
   12 to 20    1 at every pass              2 to pass 64
   21                   0

So the flow has its first routed top, with fill, GDS and final timing
(``make top-back`` at 7e4c088, picture ``doc/images/qinling_sxr_route_r016.png``).
The SLVT swap stage found little to take, since the worst paths were
SLVT already:

.. code-block:: text

   10_eco, extracted          Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow, before the swaps      -149.8   -23581.5       13.1        0.0
     slow, after 324 swaps       -148.0   -23103.6       13.1        0.0
     fast, after                  159.9        0.0       -3.4       -7.1

   Final timing, func          slow       typical    fast
     Setup WNS                 -149.8       51.2     157.5
     Hold WNS                    13.1       10.5      -3.4
   Final timing, shift
     Setup WNS                  455.1      611.6     696.2
     Hold WNS                    15.6       16.5      -3.4

   Kind        Count   Area (um2)
   cells       32091       4609.2
   taps         2531         73.8
   decap       16077       2480.0
   fill        17685        369.9
   macros          6      35209.0
   Hold buffers 6366, utilization with macros 85.5%, SLVT 1,409 of 32,071 (4.4%)

Sign-off of the routed top
==========================

``signoff run signoff/qinling_sxr.toml --record -j 8`` on this build ended
SIGNOFF FAIL, with 21 groups passed (among them lock, structure, crossings,
equiv, rtl, design, bench, coverage, mutants, macros, grid, placement,
power 188.49 mW, sdc, constrained, exceptions, corners, parasitics,
levels). Gatesim, DRC and LVS passed their checks and failed only on their
pending rows, which nothing failed under any more, so those rows went:
the mirrored slices now stand at their places in the GDS, the south
strip's M4 markers are gone, and the slice's netlist model runs clean.
Open:

.. code-block:: text

   routing     4 shorts of VSS to the slices' M2 obstructions, on the spine's
               outer rails at x 46.44 um over each slice
   slack       setup -149.8 ps SS (280 endpoints), hold -3.4 ps FF (3 paths
               from u_slice2's outputs to core-2 port registers)
   clocks      port skew 71.4 ps against 46.9 (74 of 956 port registers),
               clock slew 60.1 ps at TT on 2 pclk pins
   electrical  slew over 0.32 ns on 87 pins at SS, worst 0.414 ns
   ir          VDD 8.57% at u_slice1, VSS 31.8% at (0.405, 93.15) um

The project's own checks on it:

.. code-block:: text

   Scan shift, 12 chains of the routed top       0 failing           PASS
   Floorplan check on final.odb                  0 failed            PASS
   Floorplan check, slice's final.odb            utilization 56.4%   FAIL (53 +/- 2)
   SLVT share                                    4.4%, limit 28%     PASS
   Flat timing func SS                           setup -149.8 ps     FAIL
   Flat timing func FF, hold                     +1.8 ps             PASS
   Flat timing shift SS / FF, hold               +23.5 / +5.9 ps     PASS
   Skew through the hierarchy, clk SS / FF       111.6 / 111.7 ps    FAIL (100)
   Skew, pclk SS                                 41.2 ps             PASS
   ECO pins (DR-7), north outputs setup at SS    -14.0 ps (-18.0 at base pins)
   ECO pins, inputs setup at SS, hold            +181.8 ps, >= +8.3 ps

The floorplan check had counted the slice's fill and decap as used area
(91.3%); it now leaves them out, as the utilization script does, and
fails on the routed slice's known 56.4%. Hold at FF reads -3.4 ps with
the slice's timing views and +1.8 ps flat.
The clock tree takes part in the setup, port-skew and skew misses. The
registers' arrivals at SS spread from 463.5 to 575.1 ps around a mean of
502.0 ps (the skew script), and on global routing the worst setup path
lost 64 ps to it. The tree and its balance step are the next work,
together with the spine's long nets, the grid's M7 pitch and the spine's outer rails.
