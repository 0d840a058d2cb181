.. ============================================================================
.. 019_top_eco_routed.rst   The ECO stage's detailed route on the top
.. ============================================================================

=================================================
Run 019: The ECO stage's detailed route on the top
=================================================

Run 018 left the top's ECO stage (``10_eco``) without a finished detailed
route: every trial began with some 3,000 router violations over the whole
die and stopped on a pin without an access point (DRT-1231) in its third
pass. This run reads the violations of a first pass, finds their cause,
and routes the repaired top to the end.

Where the violations came from
==============================

Two first passes of the router ran side by side in a scratch folder, at 7
threads each, with ``-droute_end_iter 1`` and a violation report:

- control: the route stage's database (run 017, SHA-256 9a2440e9...) with
  nothing changed, every net's wire kept and its guides cleared except
  net3292, the route stage's one violation, which lost its wire;
- ECO: the stage's placed database of run 018 (``10_eco_placed.odb``,
  commit 8f73158), about to be routed.

.. code-block:: text

   Trial     Pass 0   Pass 1   Metal spacing on M1 / M2   Other
   control   1,503    1,490    818 / 670                  12 (net3292, net3651)
   ECO       3,045    --       818 / 689                  1,538 (shorts, EOL,
                                                          cut spacing on M2-M7)

The untouched top reads 1,490 violations once the router reads it back,
and they do not fall from one pass to the next. 1,486 of them name a clock
net: the router measures the clock tree's non-default rule (the tree
builder's double spacing, CTS_NDR_*, on 555 nets) from each of these nets'
pin vias to the cells' own M1 and to the rails, which it had not done
while routing them. The ECO's own changes gave the other 1,500 or so.

The stage now takes the non-default rule off every clock net that keeps
its wire, before the router runs (the wire keeps the spacing that it was
routed with, and the kit's rules are still checked). On the same placed
database the first pass then gave 1,349 violations, and the second 100,
before the third stopped on DRT-1231 (``u_mesh_e.pin_flit[15]`` SE, net
net3517, 26 pins, 3.5 um from a changed cell).

Routing in rounds
=================

Made by ``make top-eco`` at commit 3966f4f (8 threads), with the rule
taken off: 1,771 and 88 violations, then DRT-1231 on net3517 as before;
the stage took that net's wire out and ran again: 1,753, 98, 75, and 72
from the eighth pass to the sixteenth, 67 when the router gave up after
25 passes. The 67 were on 42 nets: M2 shorts among a few nets of the
spine at (105, 94) um, V6 cut spacings of new wires along the M7 straps,
and shorts and spacings between a new wire and an untouched one. The
router can move only the nets that have guides, so a new wire that meets
an untouched one, or that its guide leads into a corner, stays.

Read back in a scratch session from its database with the same guides,
the router took those 67 down to 3 in its first pass (three M2 shorts at
(105.2, 94.4), (105.6, 94.3) and (108.5, 95.0) um), where they stayed.

Commit 3ca5acb routed in rounds within the stage's session: after a
round, every signal net that the router's report names lost its wire, the
global router gave every net without a wire fresh guides, and the router
ran again. Its second round repeated the first exactly: 1,463 violations
in its first pass, 72 at the end, the two reports identical. Run a second
time in one session, the router gives its first run's result.

The stage now runs each round in a session of its own
(``flow/scripts/route_eco_route.tcl``, commit b9857a5): a round
reads the last round's database, gives the nets that the last round's
report names fresh guides, routes, and writes its database and report;
DRT-1231 is met in the round the same way. A round but the last stops
after 10 passes; at most 4 rounds.

Result
======

``make top-eco`` at commit b9857a5 (8 threads, 2,654 s), then ``make top-back`` at
commit 0e6d635 for the stages after it:

.. code-block:: text

   Round  Router runs  Passes                          Violations
   1      2            1,771 / 88 / DRT-1231 (net3517)
                       1,568 / 164 / 105 / 73 / 72 ...  72
   2      1            1,354 / 95 / 33 / 1 / 1 / 0      0

   Stage summary (reports/route_eco_summary.txt)
   Extracted, before repair      setup SS -109.0 ps, hold FF +3.2 ps
   After repair (estimate)       setup SS  -38.1 ps, hold FF +5.1 ps
   New cells                     33 (12 setup buffers, 2 slew buffers,
                                 9 hold buffers, 10 port buffers)
   Cells resized / to SLVT       9 / 36, moved 6
   Nets routed again             100, then 46 in round 2 (with 1 for
                                 pin access)
   Clock nets without the rule   555 (their wires untouched)
   Router violations             0

A scratch run of the same rounds at 7 threads on the same placed database
also ended round 2 with 0 violations. The routed top now comes from
``make top-back`` with no step by hand: route (1 violation, handed on),
ECO (0), fill, GDS, image, timing in both modes, ECO-pin timing. The
ECO-pin script had to take the signal wires out in its own session, since
the global router leaves a net with a wire alone (commit 0e6d635).

Sign-off
========

``signoff run signoff/qinling_sxr.toml --record -j 8`` on this build:
SIGNOFF FAIL, 25 groups passed (run 017: 24).

.. code-block:: text

   Group       Run 017                                  Run 019
   routing     1 M4 spacing (the router's last one)     passes; failed only on its stale
                                                        pending row, now removed
   electrical  26 pins slew at SS (worst 0.454 ns),     20 pins at SS (worst 0.569 ns at the far
               9 ports without a buffer                 end of net1884), 6 at TT and FF; the port
                                                        buffer item passes
   slack       setup -109.1 ps SS (147 endpoints,       setup -155.8 ps SS (202 endpoints,
               TNS -9.26 ns), +104.8 TT, +206.2 FF;     TNS -13.46 ns), +42.2 TT, +152.4 FF;
               hold +9.5 / +8.2 / +3.2 ps               hold +9.0 / +5.9 / +4.9 ps
   ir          VDD 8.55%, VSS 8.55% at u_slice1         unchanged
   power       187.1 mW                                 187.2 mW

Shift: setup +395.8 / +559.0 / +646.9 ps, hold +9.0 / +5.9 / +4.9 ps
(SS/TT/FF). DRC (96 of 480 windows), LVS, gatesim 24 of 24, clocks,
bench, coverage, mutants and equiv pass.

Setup got worse. The repair of the stage reached -38.1 ps at SS with its
changed nets on the placement estimate, but the worst path now crosses
net1884, a net of some 170 um from a BUFx16f at (127, 95) um on the spine
to the pocket at (218, 12) um. Its driver's pins changed in the repair, so
the stage routed it again; round 1 left it with two M3 spacings to VSS,
and round 2 gave it fresh guides. Extracted, it went from 39.8 fF (run
017's route) to 45.7 fF, and the AND2x4 at its far end now sees 0.57 ns
of slew and takes 290 ps. net1776, run 017's worst net, went from 39.7 to
34.8 fF. The top's own cells: 28,695 (4,352.8 um2), taps 2,523, decap
16,718, fill 17,207; hold buffers 3,863; utilization with macros 85.0%.

Own checks on it:

.. code-block:: text

   Scan shift, 12 chains (final.odb)             0 failing           PASS
   Floorplan check on final.odb                  0 failed            PASS
   SLVT share                                    885 of 28,675, 3.1% PASS
   Flat timing func SS                           setup -155.8 ps     FAIL
   Flat timing func FF, hold                     +5.1 ps             PASS
   Flat timing shift SS / FF, hold               +32.0 / +6.5 ps     PASS
   Skew through the hierarchy, clk SS / FF       70.3 / 48.5 ps      PASS (100)
   Skew, pclk SS / FF                            58.4 / 44.5 ps      PASS
   ECO pins (DR-7), north outputs setup at SS    +38.3 ps (+56.7 at base pins)
   ECO pins, inputs setup at SS, hold            +135.8 ps, >= +15.1 ps

Skew grew from 61.9 to 70.3 ps at SS (arrivals 435.2 to 505.5 ps): two
leaf nets of the register tree were among the nets that round 1 left with
a violation, and were routed again without the tree's rule. The scan
shift check had judged the top's route stage (10_route.odb) rather than
its final database, since the two stages numbered 10 sort by name; it now
takes final.odb where a level has one, as the ECO stage buffers scan
inputs.

The stage summary and the sign-off verdicts are in ``runs/019_excerpts.txt``.

What the next step is
=====================

The stage's repair is judged on an estimate that its own reroute does not
keep. Two ways follow from this run: route a changed net again only where
its pins moved, keeping the rest of its wire, or extract the routed ECO
once more and repair a second time before the last round. The first was
not tried; the second was, and did not get past its repair.

A second round of repair was tried in a scratch folder: the stage's script,
made to read its own output (``10_eco.odb``) in place of the route's, at
8 threads. Extraction read setup -155.8 ps at SS, as sign-off did, and
``repair_design`` changed nothing; ``repair_timing`` then crashed in its
first buffering move (signal 11 in ``GlobalRouter::getPinGridPositions``,
called from ``Resizer::makeBufferedNetGroute``), and again with every
net's guides cleared first. The cause was not found in this run, and the
flow's script was left as it was.
