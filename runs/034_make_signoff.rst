.. ============================================================================
.. 034_make_signoff.rst   make signoff on the build folder of run 033
.. ============================================================================

=====================================================================
Run 034: ``make signoff`` on the build folder of run 033
=====================================================================

Run 034 runs ``make signoff`` from a new checkout on the build folder that
run 033 filled from empty at commit 2356fc6. Every stage up to the top's
detailed route has the same input content at commit baf5408 as at commit
2356fc6, so make took those stages as built; the post-route script
changed in commit 0b7d227, so make ran the top's three post-route passes
and everything after them. The slice was built at 4 threads, the top at
7, its post-route passes at 14. The first ``make signoff`` (commit
baf5408) stopped in the ECO pin timing stage; the repairs of that stage
and of the ECO revision's build are in commits de1addb to 9d4a7f6, and
the second ``make signoff`` ran at commit 9d4a7f6.

Post-route passes
=================

All three passes ran by make, at 14 threads, in the first ``make
signoff``:

.. code-block:: text

   Pass          Time (s)  Routing rounds (violations)  Nets routed again
   10_eco        2,886     328, 1, 0                    454
   10_eco2       1,511     12, 0                        55
   10_hold       1,177     1, 0                         4

The first pass repeated run 033's (446 registers given SLVT, 10 launch
clocks advanced, 58 capture delay buffers; its third round gave the last
short's two nets and 30 nets around it fresh guides). The second pass
repeated the second pass that run 033 ran by hand: it put a BUFx4 beside
the scan flop ``map_cmd_wdata[13]`` (SDFHx1, 351.6 ps on its net), gave 4
registers SLVT, advanced 8 launch clocks and added 6 capture delay
buffers. No pass left a violation to the next. On the routes extracted
after the third pass (``reports/hold_eco_summary.txt``):

.. code-block:: text

   Corner   Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
   SS       -5.6            -88.3           +9.6
   TT       +144.0          0               +8.6
   FF       +206.9          0               +5.1

The second pass had estimated setup at SS at +0.1 ps, on the placement
estimate of the nets it changed; extracted, the same paths read -5.6 ps.

Repairs
=======

- ECO pin timing (``flow/scripts/eco_pin_timing.tcl``). The first ``make
  signoff`` stopped there after 1,780 s: the stage's global routing of
  every signal net of the routed top from scratch, at the base pin
  positions, ended with GRT-0116, one gcell over its capacity on M6
  (horizontal, 4 nets on 3 tracks at (197.79, 107.16) um, in the pocket
  east of slice 3, about 95 um from the north link). With the top's own
  router options, which the stage had not passed (commit de1addb), the
  router left the same overflow after 50 extra iterations. The detailed
  routes pass through that gcell without a violation, and this routing
  serves only as the parasitics of the two north-link estimates, so the
  stage now routes with ``-allow_congestion`` and each report title gives
  the overflow and its congestion report (commits 941b5cd, 9d4a7f6). At
  the ECO pins the same routing ends with no overflow.
- ECO revision (``eco/eco_north_link.tcl``). Its build stopped after
  851 s with ``round 1 gave no figures``: the routing round's record has
  six fields since commit 2356fc6 and the revision's script asked for
  five (commit dd9c383). The revision then routed in two rounds (3, 0
  violations) and changed 2 cells of the base (0.01%, limit 3%).

Sign-off
========

The second ``make signoff`` (commit 9d4a7f6, with the ECO revision that
``make eco eco-count`` had built at commit dd9c383) ran the ECO pin
timing again (1,842 s), took every other stage as built, and ended after
1 h 21 min with make's status 2. Its log (``build/signoff/make_signoff.log``):

.. code-block:: text

   SIGNOFF PASS sxr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN qinling_sxr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN qinling_sxr_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

Each sign-off ran with ``--record`` and wrote its figures to
``runs/signoff.csv``. The slice's figures equal run 029's. The top's
open item is setup at SS in mode func, -5.6 ps (TNS -88.4 ps, 31 of
11,566 endpoints), from ``u_mesh_w.link_enable`` and
``u_switch.grant_q[35]`` to ``head_flit`` and ``u_inject2``'s skid
registers; the ECO revision's are the same base paths and its north
outputs under the 52% budget, ``mesh_n_in_credit`` -35.0 ps and
``mesh_n_out_valid`` -2.8 ps (-37.8 ps in all). The top's other figures:

.. code-block:: text

   setup func   SS -5.6 ps   TT +143.0   FF +206.7     shift SS +439.0 ps
   hold         SS +9.6 ps   TT +8.6     FF +5.1       (both modes)
   port-register skew 31.0 ps SS (limit 46.9), clock slew 39.9 ps TT
   slew 0.3176 ns, capacitance 18.56 fF at worst, 0 pins over
   IR drop VDD 1.29%, VSS 1.25%; power 188.0 mW
   coverage 99.3% lines, 98.1% branches; mutants 96.7%, control 95.0%

The own checks that ``make signoff`` ran:

.. code-block:: text

   reset_x           0 unknown control bits in 582 samples             PASS
   scan_shift        slice 2 chains, top 12, ECO revision 12, 0 failing PASS
   slvt_share        slice 0 of 12,618, top 1,544 of 30,193 (5.1%)    PASS
   utilization       slice 53.6% of its core, die 95.040 um square     PASS
   flat_timing       func SS setup -5.6 ps (TNS -88.4 ps)              FAIL
                     ECO revision func SS setup -40.5 ps (TNS -137.1)  FAIL
                     func FF, shift SS and FF, hold everywhere          PASS
   clock_skew        clk 78.5 ps SS, 46.0 ps FF (limit 100)            PASS
   floorplan         channels 11.88 and 10.368 um, keep-out 7.99%      PASS
   ir_spread         VDD 0.88%, VSS 0.85% with the slice loads spread  PASS
   eco_count         2 cells rewired, 0.01% of the base                PASS

The flat-timing check prints one verdict for setup, hold and the reset
levels' paths, on its hold line; the FAIL there is the setup miss of the
line above it.

``doc/images/qinling_sxr_route_r034.png`` is the final image stage's
picture of this run's top (``flow/scripts/final_image.tcl``), scaled to
1,600 pixels wide with ImageMagick's ``convert``.

What failed or went unchecked
=============================

- The top misses setup at SS in mode func by 5.6 ps, and the ECO
  revision its north outputs' budget by 35.0 ps; both stay open with
  rows in ``signoff/pending``, whose texts were brought to this run's
  figures after the sign-offs had run (the verdicts do not depend on
  the texts).
- The stages up to the top's detailed route were built by run 033, from
  an empty build folder at commit 2356fc6, and not again in this run.
- The ECO pin timing's base estimate stands on a global routing with an
  overflow of 1.
- The first ``make signoff`` ran the post-route passes, the final
  database, GDS and timing at commit baf5408; the ECO pin timing and the
  ECO revision were then built by ``make top-back`` and ``make eco
  eco-count`` outside ``make signoff``, which took the revision as built.
- The hand-off views were not written again from this run's layouts.
