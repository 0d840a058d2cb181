.. ============================================================================
.. 021_top_slew_ir.rst   The last slew pin, and the top's IR drop read apart
.. ============================================================================

=========================================================
Run 021: The last slew pin, and the top's IR drop read apart
=========================================================

Run 020 left the top with two misses in sign-off: one pin over the slew
limit and the static IR drop. This run mends the first in the ECO stage
and reads the second apart with sign-off's own solver, on the routed top
and on variants of its grid. The build cache was kept from run 020, so
the slice and the top's stages up to the route are run 020's databases.

Slew on one pin
===============

The pin is the output of an INVx1 (``_21982_``) that drives the output
port ``core1_evt_weight[10]`` over 53 um of wire, 0.337 ns at SS. The ECO
stage's ``repair_design`` found it, counted its net as repaired and
changed nothing. Run again on the final database with the final SPEF
(scratch session), it did the same:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   _21982_/Y                             320.00  336.74  -16.74 (VIOLATED)

The stage now reads the pins over the slew limit once ``repair_design``
and hold repair are done, before any other change, and sizes each driver
up to at least twice its drive, as its sizing step does for slow drivers
on near-failing paths (commit 4c13999). On the ECO stage's own parasitics
it sized three drivers:

.. code-block:: text

   route eco: _21982_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L (output slew 344.11 ps, over the limit)
   route eco: _25054_ OR2x2_ASAP7_75t_L -> OR2x4_ASAP7_75t_L (output slew 322.24 ps, over the limit)
   route eco: _25053_ NAND2x1_ASAP7_75t_L -> NAND2x2_ASAP7_75t_L (output slew 322.17 ps, over the limit)

``make top-back`` at commit 4c13999 redid the ECO stage and the stages
after it (ECO at 8 threads, the rest at 7). Its sizing step took the same
four BUFx2 to BUFx4 as in run 020, 27 nets were routed again, round 1
left 1 violation and round 2 none.

.. code-block:: text

   Final timing (final_timing_func.txt, extracted)   Run 020     Run 021
   Setup WNS SS / TT / FF (ps)                       +0.6 / +156.3 / +220.4    +1.1 / +158.8 / +222.0
   Hold WNS SS / TT / FF (ps)                        +8.6 / +8.7 / +7.4        +5.5 / +6.9 / +6.2
   Pins over the slew limit                          1 (0.337 ns)              0

``signoff run signoff/qinling_sxr.toml --record -j 8`` on this build:
SIGNOFF FAIL, 27 passed, since electrical now passes every item and
failed only on its pending row, which had no miss left. The row was
removed, and a second whole run (``signoff run
signoff/qinling_sxr.toml -j 8``, not recorded) gave SIGNOFF OPEN, 29
groups passed, open ir. Its figures:

.. code-block:: text

   slack        setup +1.1 ps SS, +170.6 TT, +227.7 FF; hold +8.2 / +8.7 / +6.3 ps
                shift: setup +411.6 / +572.7 / +660.1 ps, hold as func
   electrical   0 pins over; worst slew 0.3156 ns at SS (_22066_/Y), 0.3174 ns at FF
   clocks       port skew 21.7 ps SS (0 of 958 over 46.9), clock slew 42.2 ps TT
   ir           VDD 8.553%, VSS 8.552% at u_slice1 (open)
   power        187.2 mW
   routing      0 violations, 311,036 um of signal wire
   drc, lvs     0 markers beyond the stock rules' 62,588; LVS passes

Own checks on the build:

.. code-block:: text

   Scan shift, 12 chains (final.odb)             0 failing           PASS
   Floorplan check on final.odb                  0 failed            PASS
   SLVT share                                    647 of 28,291, 2.3% PASS
   Flat timing func SS, setup / hold             +1.1 / +20.4 ps     PASS
   Flat timing func FF, hold                     +7.2 ps             PASS
   Flat timing shift SS / FF, hold               +35.7 / +7.2 ps     PASS
   Skew through the hierarchy, clk SS / FF       70.3 / 50.6 ps      PASS (100)
   Skew, pclk SS / FF                            27.7 / 18.5 ps      PASS
   ECO pins (DR-7), north outputs setup at SS    +29.0 ps (+48.2 at base pins)
   ECO pins, inputs setup at SS, hold            +120.5 ps, >= +13.5 ps

The cells, hold buffers (2,938) and utilization with the macros (85.0%)
are run 020's. The worst slews left lie within 5 ps of the limit, so
another route can put a pin over it again. The layout picture is
``doc/images/qinling_sxr_route_r021.png``, and the report lines are in
``runs/021_excerpts.txt``.

IR drop
=======

Sign-off solves each supply net with OpenROAD's static solver, with
every instance's power from the workload run and the feed points of
``signoff/qinling_sxr.feed.toml`` as the only sources. Its script for the
net (``build/signoff/qinling_sxr/ir/VDD.tcl``) was run again with the
slices alone drawing power, and its segment currents were read inside
slice 1. The 60.2 mA of the slice enters the slice's M5 pin straps
through 270 M5-to-M6 vias and then runs along every strap to one row,
the slice's centre row (y 46.71 um), where the solver draws the whole
load:

.. code-block:: text

   Node 0               Node 1               Current (A)
   M5 (2.76, 34.454)    M5 (2.76, 45.254)    5.133e-04
   M5 (2.76, 45.254)    M5 (2.76, 46.710)    2.009e-03
   M5 (2.76, 46.710)    M5 (2.76, 56.054)    9.186e-04

An M5 strap is 0.12 um wide, 3.9 ohm per um, and the nearest M6 strap
lies 1.5 um from the centre row over slices 1 and 3 and 1.8 um over
slices 0 and 2, so each strap's 2 mA drops some 11 mV on its last stretch
alone. In the slice the same current is drawn all along the straps, and
the slice's own sign-off counts that drop in its 0.55%.

``runs/021_ir_grid.tcl`` repeats sign-off's solve with the same power,
resistances and feed-point rule, and can rebuild the top's grid by the
flow's own script with other settings first. It gives sign-off's figure
on the routed grid (8.55%) and on the grid rebuilt unchanged. The
variants, all on VDD unless named:

.. code-block:: text

   Grid                                           Sign-off's   Slices without   Top's own load
                                                  model        their M5 (1)     alone (2)
   Routed grid (M7 0.544 um, 21.6 um, feed 43.2)  8.55         1.94             2.12
   M7 10.8 um apart                               6.08         1.20             1.41 (VSS 1.37)
   M7 1.088 um wide                               6.94         1.33             --
   Feed rows 21.6 um apart                        7.99         1.36             --
   M7 10.8 um, 1.088 um, feed rows 21.6 um        3.48         0.53             --

   (1) M5 at 0.001 ohm a square, which takes the slices' pin straps (and
       the top's own M5) out of the solve.
   (2) The slices' power left out.

An M6 pair laid along each slice's centre row, so that the straps' last
stretch is 0.2 to 0.5 um long, was tried in the same script (an extra
M6 stripe of the core grid, two pairs 104.76 um apart): sign-off's
figure went from 8.55% to 7.63%, 7.49% and 7.29% with straps 0.288,
0.576 and 1.0 um wide. Each pair must then carry its slice's whole 60 mA
sideways to the M7 straps, and that drop takes the place of the M5 one.

Three things follow. The solver's lumped load inside the slices makes
6.6 of the 8.55 points on the routed grid. The top's own cells alone
reach 2.12%, worst under the keep-out at the pocket's north end (228.9,
96.1 um), where the nearest feed points lie 31 um south on the M7 straps.
And no grid within the layers and feed of the plan brings sign-off's
figure near 1.5%, since the lumped load stays.

A denser M7 grid was built once more. ``make top-back`` in a scratch
checkout at commit 4c13999 with ``m7_strap_pitch`` 10.8 (feed points
regenerated, 98 a net) went through placement and the tree; global
routing took 15 extra iterations to end with no overflow (M7 resources
down 11.7%), and read setup -19.9 ps at SS and hold -26.2 ps at FF before
repair. After repair (58 buffers, 83 cells resized) the incremental
router stopped with GRT-0116, congestion. Run 017's two builds with the
same pitch had overflowed global routing too, so the pitch is not taken
into the flow, and the IR drop stays open at 8.55%.

What was not done: no grid was built that serves the top's own load
under the keep-out alone (a denser M7 there only), and the drop inside
the map SRAMs (each also drawn at one node, the worst top-only node with
the 10.8 um grid) was not read apart.

Slice utilization
=================

The routed slice fills 56.4% of its core (90.72 um square, 8,230 um2)
against the band of 53% plus or minus one point. Its 2,484 hold buffers,
all BUFx2, were counted on its final database with what each one drives
at the end of its chain:

.. code-block:: text

   Last load                  Buffers   Area (um2)
   flops only                  1,003       73.1
   logic only                    857       62.5
   memories only                 306       22.3
   flops and logic               254       18.5
   logic and memories             64        4.7
   All                         2,484      181.1

They make 2.2 points, less than the 2.4 points to the band's upper edge,
so no change of hold repair alone brings the slice into the band. With
the routed area the outline formula gives a core of 93.6 um, a side of
about 95.7 um against 92.88 um, and that moves the top's outline, which
was not done here.
