.. ============================================================================
.. 032_launch_clocks.rst   Launch clocks and SLVT registers on the failing paths
.. ============================================================================

=====================================================================
Run 032: Launch clocks and SLVT registers on the failing paths
=====================================================================

Run 031 missed setup at SS in mode func by 75.4 ps on 243 endpoints, where
run 027, before the RTL repairs, had missed it by 13.3 ps. This run mends
the skew on those paths in the top's post-route stage and runs the stage
and everything after it again by make on run 029's routed database
(``10_route.odb``), then the north link ECO, sign-off of both revisions,
the own checks and the hand-off views.

Cause
=====

On run 031's layout, read with sign-off's SS parasitics, the worst path
to each of the 243 failing endpoints started at one of five registers:
``u_switch.grant_q[38]`` (181 endpoints, -75.4 ps), ``grant_q[37]``
(2), ``grant_q[35]`` (47, -30.8 ps), ``u_map.result_mask[0]`` (7) and
``u_config.u_engine.command_fields[10]`` (6). Up to 20 distinct paths to
the pocket's ``pin_valid`` and ``ready`` registers came from the eight
grant registers ``grant_q[32]`` to ``grant_q[39]`` alone:

.. code-block:: text

   Register         Clock at SS  Worst launch  Captures  Clock driver
   grant_q[38]      504.1 ps     -75.4 ps      +132.7    clkbuf_balance4267 (36.6 ps)
   grant_q[37]      503.9        -73.5         +97.8     clkbuf_balance4267
   grant_q[39]      504.4        -71.8         +117.7    clkbuf_balance4266
   grant_q[36]      504.6        -70.9         +151.6    clkbuf_balance4267
   grant_q[32]      503.8        -66.2         +246.0    clkbuf_balance4266
   grant_q[35]      491.5        -58.6         +108.8    clkbuf_leaf_2 (channel 3)
   grant_q[33]      491.3        -53.2         +138.8    clkbuf_leaf_28 (channel 3)
   grant_q[34]      490.3        -46.7         +137.0    clkbuf_leaf_27 (channel 3)

The five on channel 0 sit behind a balance buffer of the tree stage, the
three on channel 3 on leaves some 30 ps after the earliest register of
``clk`` (459.7 ps at SS). The capture, ``u_inject3.pin_valid``, was that
earliest register itself (460.5 ps late, 401.1 ps early with the derate),
and the post-route stage had given it no delay: as a port register it was
held within 20 ps of the mean, 462.3 ps, but compared by its late arrival,
which reads 5 to 7% above the midway arrival that sign-off takes for the
mean (in run 032's first pass ``u_inject2.ready`` stood at 508.3 ps late
and 474.8 ps midway).
The data path from ``grant_q[38]`` to ``pin_valid`` is 875 ps, of which
94.3 ps is the SDFHx1 (LVT) clock-to-output.

Changes
=======

In the post-route stage (``flow/scripts/route_eco.tcl``), ahead of the
capture delays:

- Every register at either end of a failing path at SS (up to 20 distinct
  paths to each failing endpoint) takes its SLVT twin, of the same
  footprint. On run 031's layout that alone took the worst path from
  -75.4 to -51.2 ps and TNS from -4,428 to -387 ps (clock-to-output
  94.3 to 74.5 ps, setup 25.5 to 22.2 ps).
- A register that launches a failing path moves its clock pin to an
  earlier net of the tree, at any level, whose driver lies within 20 um,
  whose root is the clock port through buffers alone, and which arrives
  no earlier than the earliest register of ``clk``; the paths that the
  register captures keep 5 ps. Registers are read again after each round,
  since a path that passes leaves the next one behind it.
- A port register's ceiling for a capture delay, and its floor for an
  advance, are judged at its arrival midway between early and late, as
  sign-off's mean is.
- A slew violator at an input pin sizes its net's driver, not the cell
  whose pin it is.

In the router's rounds (``flow/scripts/route_eco_route.tcl``), a clock net
that the stage did not change keeps its wire when a violation names
another net that can move. In run 032b fresh guides had rerouted
``delaynet_22_clk`` and ``clknet_1_1_0_clknet_regs_root``, whose loads rose
from 20.0 to 29.8 fF and from 20.2 to 25.7 fF, which put about 21 ps on
the east half of the tree.

The flow (``flow/flow.mk``) runs the stage three times: 10_eco and 10_eco2
with the clock changes, the second on the first's routes, and 10_hold
without them.

Attempts
========

- Run 032a (commit 903ff94): the first pass stopped after 112 s with
  EST-0104 (inconsistent parasitics state) at the first capture delay. A
  clock pin moved by the database, outside the resizer, leaves the
  estimator inconsistent; the stage now reads the parasitics again after
  the moves (commit a61f414).
- Run 032b (commit a61f414): the first pass (2,700 s) gave 446 registers
  their SLVT twin and moved ten launch clocks, eight grant registers by
  20.1 to 39.9 ps and the two ``link_enable`` registers by some 8 ps; on
  its extracted routes setup read -22.4 ps at SS (TNS -150.8 ps), every
  failing path from ``u_mesh_w.link_enable`` to the pocket, with the east
  trunk rerouted as above. The second pass stopped with EST-0104 after
  four SLVT swaps, which the database makes outside the resizer too.
- Run 032c (commit 3f5bc53): the first pass again, with the mid arrival
  for port registers (the pocket's three port registers each took one
  capture delay), any tree net as a tap and the trunk kept; on its
  extracted routes setup read -21.2 ps at SS (TNS -223.7 ps), from
  ``u_mesh_w.link_enable`` to ``u_inject3.head_offmesh``, a capture that
  had not failed before those routes. Its hold pass was stopped, and a
  second clock pass put ahead of it (commit 53a8802).

Run 032
=======

The first pass is run 032c's (commit 3f5bc53); the second and third passes
and everything after them were made by make at commit 53a8802, which holds
the same stage script. On run 029's extracted routes:

.. code-block:: text

   First pass (10_eco)              Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair   SS    -78.8 ps    -17,140.8    +19.8 ps   0
   After launch clock advance SS    -28.7       -1,672.8     -28.3      -78.8
   After capture clock delay  SS    -28.7       -60.8        -28.3      -178.6
   After hold repair          SS    -28.7       -45.7        +12.6      0
                              FF    +199.1      0            +5.0       0

   446 registers given SLVT, 10 launch clocks advanced (2 registers
   without an earlier net within reach), 58 capture delay buffers,
   0 taken out for the skew bound or for hold; 454 nets routed again in
   3 rounds (328, 1 and 0 violations), 2,738 s

The -28.7 ps after the first pass's repairs is ``core1_evt_valid[2]``, a
reset-gated output, which its drivers' sizing mends. The second pass read
the first's extracted routes:

.. code-block:: text

   Second pass (10_eco2)            Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair   SS    -21.2 ps    -223.7       +9.8 ps    0
                              FF    +206.9      0            +4.2       0
   After launch clock advance SS    -13.8       -30.7        -29.3      -52.6
   After capture clock delay  SS    +0.1        0            -29.3      -52.6
   After hold repair          SS    +0.1        0            +9.8       0
                              FF    +206.9      0            +5.2       0

   4 registers given SLVT, 8 launch clocks advanced (u_mesh_w.link_enable
   6.2 ps, seven grant and credit registers 7.1 to 20.8 ps), 7 capture
   delay buffers; 57 nets routed again in 2 rounds (11 and 0
   violations), 1,489 s

and the third, without clock changes:

.. code-block:: text

   Third pass (10_hold)             Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair   SS    -4.7 ps     -65.6        +9.6 ps    0
                              TT    +143.6      0            +8.6       0
                              FF    +206.9      0            +4.1       0
   After hold repair          FF    +206.9      0            +5.1       0

   2 hold buffers, 4 nets routed again (1 and 0 violations), 1,187 s

Sign-off of the top
===================

``signoff run`` on the top (``--record``):

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row
              qinling_sxr:electrical:slew/func/SS: remove the row
         fail pending/slew/shift/SS: the same for mode shift
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.004699 ns (at least 0), u_mesh_w.link_enable$_SDFFE_PN0P_/QN
              to head_flit[51]$_DFFE_PP_/D; 24 of 11566 endpoints miss, by 0.06565 ns in all
   SIGNOFF FAIL qinling_sxr (not signed off): 27 passed; failed: electrical; open: slack

Slew passes at every corner (worst 0.3176 ns at SS): the second pass sized
the test-mode net's port buffer from BUFx2 to BUFx4, its net's driver, now
that a load pin over the limit sizes the driver. The two pending slew
rows were taken out, and ``signoff run`` ran again on the same database
(without ``--record``, into a folder of its own):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        41 of 42 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN qinling_sxr (not signed off): 29 passed; open: slack

.. code-block:: text

   Top, sign-off                   Run 031                 Run 032
   Setup SS / TT / FF (func)       -75.4 / +124.3 / +187.1 -4.7 / +143.2 / +207.1 ps
   Setup TNS at SS, endpoints      -4,428 ps, 243          -65.6 ps, 24
   Setup SS (shift)                +429.7 ps               +430.7 ps
   Hold SS / TT / FF               +18.8 / +10.8 / +5.0    +9.6 / +8.6 / +5.1 ps
   Port-register skew SS           31.5 ps                 31.9 ps
   Clock skew (sign-off figure)    88.6 ps                 71.1 ps
   Clock slew TT                   39.5 ps                 39.9 ps
   Slew over 0.32 ns, SS           2 pins (0.3266 ns)      0 (worst 0.3176 ns)
   Static drop VDD / VSS           1.29 / 1.25%            1.29 / 1.25%
   Placed cells (sign-off)         30,731                  30,214
   Power, TT workload              188.3 mW                188.0 mW

The worst path now launches at ``u_mesh_w.link_enable`` (486.0 ps at SS,
on the leaf that the second pass moved it to) and is captured at
``head_flit[51]``; the grant registers' paths to the pocket pass.

Own checks (``make checks``):

.. code-block:: text

   reset_x: 0 unknown control bits in 582 samples                  PASS
   scan_shift: slice 2 chains, top 12 chains, 0 failing             PASS
   slvt_share qinling_sxr: 1544 of 30194 cells SLVT (5.1%)           PASS
   utilization (slice): 53.6%                                       PASS
   flat_timing func SS: rst_n into pclk 827.1 ps, presetn into clk 840.4 ps;
                        setup -4.7 ps (TNS -65.6 ps), hold 9.6 ps   FAIL
   flat_timing func FF: setup +206.8 ps, hold 5.1 ps                PASS
   flat_timing shift SS / FF: setup +484.6 ps, hold 13.8 ps          PASS
   clock_skew func SS clk: 459.4 to 538.6 ps, spread 79.1 ps         PASS
   clock_skew func FF clk: 277.2 to 323.5 ps, spread 46.3 ps         PASS
   floorplan (final): keep-out 7.99%, spine 11.88 um, channels
                      10.368 um, pins on their sides                PASS

The picture of the routed top, ``doc/images/qinling_sxr_route_r032.png``,
was written by ``flow/scripts/final_image.tcl`` (``make top-final-image``)
and scaled to 1,600 pixels.

The ECO revision
================

``make eco`` on this base, with the ECO script unchanged since commit
b22891e, moved the 68 north link pins and rewired two cells:

.. code-block:: text

   Cells rewired                       2  place590, spare_BUFx8_ASAP7_75t_L_1
   Cells changed                       2  0.01 % of the base, limit 3 %  PASS

Its own timing at SS on the extracted routes (the 52% budget) reads
-38.1 ps at ``mesh_n_in_credit`` and TNS -109.8 ps with the base's paths;
hold +5.1 ps at FF. ``signoff run`` on the ECO revision (``--record``):

.. code-block:: text

   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.004698 ns, the base revision's paths
         fail output_setup/func/SS: -0.038288 ns, u_core_reset.stage2$_DFF_PN0_/QN to
              mesh_n_in_credit; 2 of 506 endpoints miss, by 0.04449 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  frozen       5 of 5 items passed
   SIGNOFF OPEN qinling_sxr_eco (not signed off): 29 passed; open: slack

``mesh_n_out_valid`` reads -6.2 ps (run 031: -61.9 ps) and
``mesh_n_in_credit`` -38.3 ps (run 031: -36.7 ps). The core reset
synchronizer's last stage, ``u_core_reset.stage2``, launches failing
paths of the base and took its SLVT twin (59.1 ps from clock to output at
SS), and ``place2499``, the fan-out buffer before the valid's gate, is a
BUFx4 where run 031 had a BUFx2. The credit's gate hangs on
``place2492``, a BUFx2 with ten loads (67.2 ps), and reaches the pin
through four buffers, the last a spare, so the credit is now the worst.

The ECO revision's own checks (``make checks-eco``): cells changed 2
(0.01%, limit 3%), 12 scan chains shift, SLVT 5.1%, skew through the
hierarchy 79.1 ps at SS and 46.3 ps at FF, the floorplan check passes;
flat timing in mode func at SS fails at -39.3 ps (TNS -112.2 ps with the
ECO's constraints, the reset-gated outputs and the base's paths) and keeps
827.1 ps and 840.2 ps on the reset levels; FF and the shift mode pass.

Hand-off views
==============

``make handoff`` wrote the views of both levels and both revisions from
this run's layouts into
``build/handoff``: GDS, LEF, the netlists with and without physical cells,
Liberty and SPEF at SS, TT and FF, each corner's model written in a session
of its own, and stand-alone SDC by mode and corner, with a MANIFEST and
SHA256SUMS in each folder. The stand-alone constraints time the ports as
the committed ones do, within 0.050 ps at every mode and corner of both
revisions of the top (1,726 port slacks compared each time). The clock
insertion that the top's views give at its registers (``clk``, SS): 403.4
to 474.5 ps, mean 429.6 ps, counted from an undriven clock pin. The pin
tables of ``doc/pins/`` changed in their header alone. The manifests and
pin tables were written once more by ``make handoff pin-tables
HANDOFF_RUN=032``, which names the run in them; the views themselves were
not made again.

What failed or went unchecked
=============================

- Setup at SS in mode func on the top, -4.7 ps on 24 endpoints; the own
  flat-timing check fails on the same paths.
- Runs 032a and 032b stopped with EST-0104, and run 032c's hold pass was
  stopped for the second clock pass; none of them was signed off.
- The ECO revision's reset-gated outputs, ``mesh_n_in_credit`` at
  -38.3 ps and ``mesh_n_out_valid`` at -6.2 ps under the 52% budget; its
  flat timing at SS.
- Hold at SS and TT reads less than in run 031 (+9.6 and +8.6 ps against
  +18.8 and +10.8 ps), port-register skew 0.4 ps more, clock slew 0.4 ps
  more, and the SLVT share 5.1% against 3.6%, all within their limits.
- ``make signoff`` was not run end to end.
- CI ran on a clean clone of commit ddd528d with an empty HOME: 8 of 8
  steps passed in 383 s.
