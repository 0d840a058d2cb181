.. ============================================================================
.. 033_clean_rebuild.rst   The whole flow from an empty build folder
.. ============================================================================

=====================================================================
Run 033: The whole flow from an empty build folder
=====================================================================

Run 033 builds both levels by make in an empty build folder, at commit
2356fc6, to take ``make signoff`` from a clean checkout to its end. The
slice was built at 4 threads, the top at 7, its detailed route and its
post-route passes at 14. Commit 2356fc6 changes only the post-route stage's
routing rounds and hand-over (below) and the ``signoff`` target against
commit a13d5ef; every stage up to the top's detailed route has the inputs
of run 029.

Changes
=======

- The post-route stage's routing rounds (``route_eco_route.tcl``): from
  the third round, the signal nets other than clock nets with a wire
  within 0.5 um of a violation that the round before left, on its layer
  or the next one up or down, get fresh guides along with the nets that
  the violation names. On the slice's routed database one M2 marker
  opened 20 nets, read in some 5 s.
- The first two post-route passes hand the violations that their last
  round leaves to the next pass, which routes those nets again; the
  third still fails on any. The stage reads the route stage's report as
  the rounds read the router's (escaped brackets kept), and stops on a
  net that is not in the design, where it dropped it before.
- ``make signoff`` signs off each level once it is built. A build that
  fails is written to ``build/signoff/make_signoff.log`` with the
  sign-offs and own checks that it leaves out, is not tried again by the
  checks, and fails the target.

Slice
=====

Every stage of the slice ran again (detailed route 1,975 s, no
violation). ``signoff run`` on it, into a folder of its own and without
``--record``, ended in SIGNOFF PASS (29 passed), with the figures that
``runs/signoff.csv`` holds from run 029:

.. code-block:: text

   synth_cells=10521 die_area_um2=9032.6 core_area_um2=8626.7
   cell_area_um2=1530.8 wire_length_um=77069 power_mw=41.936
   period_ns=0.9372 setup_slack_ns=0.069121 hold_slack_ns=0.01267
   timed_endpoints=7372 exceptions=4 excepted_endpoints=0

Top
===

The top's repair after the tree gave run 029's figures to the tenth of a
picosecond (setup at SS -120.2 ps before repair, TNS -31,429.3 ps; -90.1
ps and -17,658.2 ps after it; hold +27.0 ps). Its detailed route reported
29 passes in 14,658 s; the violations after each pass match run 029's
record as far as it goes (pass 15):

.. code-block:: text

   Pass         0       1      2      3      4    5    6    7    8    9
   Violations   20,125  5,712  5,133  1,055  668  433  329  178  103  78
   Pass         10  11  12  13  14  15  16  17  18  19  20  21  22  23 to 28
   Violations   66  64  64  22  22  22  8   8   4   4   4   2   2   1

The route hands one violation to the post-route stage:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:core1_evt_neuron[20] inst:u_slice1
     bbox = (1.0370, 82.6080) - (1.0800, 82.6320) on Layer M4

The output port ``core1_evt_neuron[20]`` has its pin on M6 at the die's
west edge, at y = 82.18 um, over slice 1, which stands at the die's west
edge; its driver, ``_21885_`` (INVx1), stands at (0.92, 95.85) um, north
of the slice. The slice's abstract obstructs M1 to M5 from x = 1.08 to
93.96 um only, so the strip of 1.08 um between the slice's edge and its
obstruction is open to the top's router, and the net's M4 wire there ends
43 nm from the obstruction. This is a reading of the marker, the pin and
the abstract; it has not been checked whether the reported failure of the
first post-route pass was at this net.

Post-route passes
=================

The first pass (``10_eco``, by make, 4,169 s) repaired as run 032's first
pass did (446 registers given SLVT, 10 launch clocks advanced, 2 left as
they are, 58 capture delay buffers) and routed 454 nets again. Round 1
cleared the route's violation and left 328 of its own, as in run 032;
round 2 left one, a short on M2 between ``net2961`` and
``u_events3.evt_neuron[13]`` at (199.36, 95.38) um; round 3 gave those
two nets and 30 nets around the marker fresh guides and ended with none.
The pass's timing after each of its steps equals run 032's first pass's
table; on its extracted routes, read by the second pass, setup at SS was
-21.2 ps (TNS -221.9 ps; run 032: -223.7 ps) and hold at FF +4.2 ps.

.. code-block:: text

   Round 1: router runs, violations             2, 328
   Round 1: nets given fresh guides             0 for violations, 0 around them, 1 for pin access
   Round 2: router runs, violations             1, 1
   Round 2: nets given fresh guides             190 for violations, 0 around them, 0 for pin access
   Round 3: router runs, violations             1, 0
   Round 3: nets given fresh guides             2 for violations, 30 around them, 0 for pin access
   Router violations                            0

The second pass (``10_eco2``, by make) stopped after 228 s, in the
stage's own slew repair, on ``key "SDFH/L" not known in dictionary``: a
scan net driven by ``map_cmd_wdata[13]`` (SDFHx1) read 0.3516 ns at a
load 40 um or less from it, too near for a repeater halfway, and the
stage went to size its driver, a scan flop, which the flow bars from the
tools (``SDF*``), so no size of its family was listed. In run 032's second
pass no such driver was over the limit. The stage now puts a BUFx4 beside such a driver,
which drives every load of the slow net, and sizes nothing it has no size
for. The second pass, run by hand with the stage's command and thread
count on a copy of the first pass's database (``build/scratch/eco2``,
outside make's stamps), went past that point (``may not be sized; a
repeater beside it drives its net's 3 loads``) and ended in 2,181 s with
no violation:

.. code-block:: text

   Second pass (by hand)            Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair   SS    -21.2 ps    -221.9       +9.8 ps    0
                              FF    +207.3      0            +4.2       0
   After hold repair          SS    +0.1        0            +9.8       0
                              FF    +207.3      0            +5.2       0

   4 registers given SLVT, 8 launch clocks advanced, 6 capture delay
   buffers, 4 repeaters on long nets, 1 repeater beside a scan flop;
   55 nets routed again in 2 rounds (12 and 0 violations)

What failed or went unchecked
=============================

- ``make signoff`` has not run to its end in this run. The target was
  stopped once the second pass had failed, and the repair of that failure
  changes the post-route script, so make runs all three passes again.
- The second pass with the repair ran by hand, outside make's stamps, and
  its timing above is the stage's own, on the placement estimate of its
  changed nets; the third pass, the ECO revision, the sign-offs of the top
  and of the ECO revision and the own checks did not run on this build.
- The route stage's violation against slice 1's obstruction was cleared
  by round 1's fresh guides; the hand-over to the next pass has not yet
  been used on the top.
- The slice's sign-off above was run without ``--record``; its figures
  were compared with ``runs/signoff.csv`` by reading.
