.. ============================================================================
.. 020_top_groute_layers.rst   Critical nets first, by layer resistance
.. ============================================================================

=====================================================
Run 020: Critical nets first, by layer resistance
=====================================================

Runs 017 and 019 lost most of the top's setup on a few nets of 150 to
170 um between the spine and the pocket. Their global routes wove between
M3 and M7 along the crowded spine, with a via stack at nearly every gcell,
and the worst of them (net1884 in run 019) had 45.7 fF and a 0.57 ns slew
at its far end. The build cache was empty at the start of this run, so
both levels were built again from synthesis, and the top was built three
times side by side to the hold stage, at 7 threads each.

Builds
======

- A: the flow at commit 223b030, unchanged.
- B: global routing with ``-critical_nets_percentage 10 -resistance_aware``
  (``groute_options`` in ``flow/qinling_sxr.tcl``). The router takes the
  10% of nets with the worst slack first, and gives them layers by their
  resistance (M6 and M7 have about a third of M3's resistance per um).
- C: B, and repair after the tree splits every net at 90 um
  (``repair_max_wire_length``) rather than at the resizer's own 151 um.

The slice was rebuilt from synthesis with its unchanged settings, and its
routed database came out byte for byte as before (``final.odb`` SHA-256
50368edc...). Builds A and B were identical up to repair after the tree,
and A repeated run 017's figures there.

.. code-block:: text

   Stage (SS setup / FF hold, ps)          A                  B                C
   Repair after the tree                   -44.1 / +12.6      -44.1 / +12.6    -31.2 / +12.8
   Standard cells after it                 27,433             27,433           28,170
   Global routing, before repair           -137.8 / -51.3     -29.9 / -0.5     -28.4 / +3.7
   Global routing, after repair            -144.8 / -55.0     +19.2 / -0.9     +20.2 / +3.7
   Hold stage, at its end                  -144.2 / +5.5      +21.3 / +12.4    +20.2 / +12.0
   Hold buffers after global routing       925                13               13
   Overflow                                0                  0                0
   Global routing stage (s)                1,897              1,355            539

The router's options made the difference: B and C are within a few
picoseconds of each other, 165 ps better than A at SS. Because the long
nets now take low-resistance layers, global routing no longer reads the
hold paths' short nets as slow at FF and the hold repair after it has
almost nothing to do. Splitting at 90 um added some 740 cells for no
gain in setup on global routing; C was routed because its route had
started when B's figures came in, and because the split shortens the
slow far ends of the long nets, which is what the electrical group failed
on.

Detailed route
==============

Build C was routed by ``make top-route`` at 14 threads in 5,732 s (run
017: 10,285 s). The router's count after each pass:

.. code-block:: text

   17,104  4,425  3,798  554  102  39  20  18  17  17  11  10  10  1 ...

and the last one stood from the fourteenth pass to the thirtieth, an M4
spacing between net4803 and u_slice2's abstract at (104.29, 142.70) um,
the same kind as run 017's one violation on the same slice edge. The
stage hands it to the ECO stage, as before.

Extracted, before the ECO stage's repair, the routed top reads setup
-44.0 ps at SS with a TNS of -52.6 ps, over three endpoints, and +216.2 ps
at FF; hold +10.0 ps at SS and +6.7 ps at FF (run 017: -109.1 ps and TNS
-9.40 ns at SS, hold +3.2 ps at FF). The worst path ends at a clock gate's
enable in the configuration engine:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        8    9.5  103.8  107.8  562.9 v cfg_write$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        7   28.0  356.7  175.9  738.8 ^ _21778_/Y (INVx1_ASAP7_75t_L)
        6   10.0  184.4  147.2  886.0 v _22945_/Y (NOR2x1_ASAP7_75t_L)
        ...
       55   65.9  152.4   72.9 1160.7 ^ place2057/Y (BUFx6f_ASAP7_75t_L)
        1    0.5   36.9   45.1 1205.8 v _39063_/Y (NAND2x1_ASAP7_75t_L)
                                  -44.0   slack (VIOLATED)

ECO stage
=========

The stage's setup repair stopped with signal 11 at its first move, on
this extracted top, in three forms:

.. code-block:: text

   Moves                    Change to the session          Stopped in
   all (as in run 019)      --                             GlobalRouter::getPinGridPositions,
                                                           from Resizer::makeBufferedNetGroute
   all                      parasitics source set to       the same
                            the placement estimate
   all                      the route's guides cleared     the same
   threshold swaps, sizing  --                             GlobalRouter::addDirtyNet, from the
                                                           global router's database callback
   threshold swaps, sizing  both changes above             the same

Run 019's repair, with the same commands on run 017's route, had not
stopped, and the cause was not found. Setup repair is therefore left out
of the stage. In its place the stage reads the worst path to each failing
endpoint at SS once, before any change, and sizes up each logic cell on
it whose output slew exceeds 120 ps, to at least twice its drive (four
times above 250 ps): here the INVx1 to INVx4, the NOR2x1 to NOR2x2 and
the BUFx6f to BUFx12. A net that spans 80 um or more, with up to 8 loads,
keeps its route through repair (725 nets, 1,549 cells), so that a change
is no longer judged on a placement estimate far below its new route.

An edit of the stage's script while the stage ran broke that run at its
report section (the script is read as it runs); its routing had ended
with 0 violations in two rounds. The stage was run again with the sizing
step.

Made by ``make top-back`` at commit c1c01ad (ECO stage at 8 threads,
1,990 s):

.. code-block:: text

   Stage summary (reports/route_eco_summary.txt)
   Extracted, before repair          setup SS -44.0 ps (TNS -52.6), hold FF +6.7 ps
   After repair_design, hold repair  unchanged (1 cell sized for slew, no hold violation)
   Cells sized up on failing paths   3 (INVx1 -> INVx4, NOR2x1 -> NOR2x2, BUFx6f -> BUFx12)
   Input ports buffered              4
   Nets routed again                 17; round 1 left 1 violation, round 2 none
   Router violations                 0

   Final timing (final_timing_func.txt, extracted)
   Corner   Setup WNS  Setup TNS   Hold WNS
   SS          -6.3       -7.4       +6.5
   TT        +158.1        0.0       +7.3
   FF        +221.4        0.0       +6.5

   Shift: setup +461.8 / +606.7 / +682.2 ps, hold +33.0 / +18.8 / +7.3 ps

The clock gate's path now meets setup. The two endpoints left (-6.3 and
-1.1 ps at SS) both start at ``u_mesh_s.link_enable``, whose path crosses
from the spine to the pocket through two long-wire buffers and meets a
capture clock 76 ps ahead of its launch clock. The top's own cells are
28,310 (4,356.1 um2), with 2,938 hold buffers (run 019: 3,863);
utilization with the macros is 85.0%.

Sign-off
========

``signoff run signoff/qinling_sxr.toml --record -j 8`` on the build made
at c1c01ad: SIGNOFF OPEN, 26 groups passed, and each miss is on the
pending list (run 019: FAIL, 25 passed, since its routing row had gone
stale).

.. code-block:: text

   Group       Run 019                                  Run 020
   slack       setup -155.8 ps SS (202 endpoints,       setup -6.3 ps SS (2 endpoints,
               TNS -13.46 ns), +42.2 TT, +152.4 FF;     TNS -7.4 ps), +157.0 TT, +220.6 FF;
               hold +9.0 / +5.9 / +4.9 ps               hold +9.7 / +8.2 / +6.7 ps
   electrical  20 pins over 0.32 ns at SS               1 pin at SS (0.337 ns, an INVx1
               (worst 0.569 ns), 6 at TT and FF         driving core1_evt_weight[10]), none at TT, FF
   ir          VDD 8.55%, VSS 8.55% at u_slice1         unchanged
   power       187.2 mW                                 187.2 mW
   clocks      port skew 24.3 ps SS, slew 46.5 ps TT    port skew 22.4 ps SS, slew 43.0 ps TT

Shift: setup +411.2 / +572.4 / +659.9 ps, hold +9.7 / +8.2 / +6.7 ps
(SS/TT/FF). Routing (0 violations, 311,109 um of wire), DRC (0 markers
beyond the stock rules' 62,601), LVS, gatesim 24 of 24, bench, coverage,
mutants, equiv and clocks pass. The slice's whole sign-off, run again on
its rebuild, gave SIGNOFF PASS with its run-010 figures.

Own checks on it:

.. code-block:: text

   Scan shift, 12 chains (final.odb)             0 failing           PASS
   Floorplan check on final.odb                  0 failed            PASS
   SLVT share                                    647 of 28,290, 2.3% PASS
   Flat timing func SS                           setup -6.3 ps       FAIL
   Flat timing func FF, hold                     +6.7 ps             PASS
   Flat timing shift SS / FF, hold               +35.7 / +7.3 ps     PASS
   Skew through the hierarchy, clk SS / FF       70.8 / 50.8 ps      PASS (100)
   Skew, pclk SS / FF                            27.4 / 18.3 ps      PASS
   ECO pins (DR-7), north outputs setup at SS    +31.3 ps (+47.3 at base pins)
   ECO pins, inputs setup at SS, hold            +121.7 ps, >= +13.8 ps

The layout picture is ``doc/images/qinling_sxr_route_r020.png``; the
stage summary, the final timing and the sign-off verdicts are in
``runs/020_excerpts.txt``. Whether the INVx1 over the slew limit drove one
of the nets kept from ``repair_design`` was not checked; the stage keeps
the long nets only after ``repair_design`` from commit 299ee59 on.

Sizing on more paths
====================

A scratch run of the stage at 7 threads on the same route, with the
sizing threshold at 90 ps (5 cells: the three above, an INVx1 to INVx2 and
the mesh link's BUFx2 at 110 ps to BUFx4), read setup -2.5 ps and -0.3 ps
at SS on the same two endpoints once extracted: the next path to
``inc_absent[1]``, from ``u_mesh_e.link_enable`` through two BUFx2 at 174
and 141 ps of output slew, had not been among the paths read. The stage
now reads the ten worst distinct paths to each endpoint within 20 ps of
failing (commit 44c35fe; the five worst of commit 773e4bb were
rise and fall variants of one path), and keeps the long nets from repair only after
``repair_design``, which on this route then sizes 2 cells for 3 slew
violations and reads setup -7.5 ps at SS before the sizing step.

Made by ``make top-back`` at commit 44c35fe (ECO stage at 8 threads,
1,978 s): ``repair_design`` sized 2 cells for 3 slew violations (setup at
SS -44.0 to -7.5 ps on its estimate), the sizing step took 4 BUFx2 to
BUFx4 (two of them on the path from ``u_mesh_e.link_enable``), 4 input
ports were buffered and 21 nets routed again; round 1 left 1 violation,
round 2 none.

.. code-block:: text

   Final timing (final_timing_func.txt, extracted)
   Corner   Setup WNS  Setup TNS   Hold WNS
   SS          +0.6        0.0       +8.6
   TT        +156.3        0.0       +8.7
   FF        +220.4        0.0       +7.4

   Shift: setup +462.1 / +607.0 / +682.4 ps, hold +33.1 / +18.8 / +7.4 ps
   Cells 28,311 (4,356.2 um2), hold buffers 2,938, utilization with macros 85.0%

``signoff run signoff/qinling_sxr.toml --record -j 8`` on this build:
26 groups passed; slack passed every corner and mode (setup +0.6 ps at
SS, +156.8 TT, +220.5 FF; hold +5.4 / +8.1 / +7.4 ps; shift setup +411.5
/ +572.6 / +660.0 ps) and failed only on its pending row, which no longer
had a miss and is removed. Open: electrical (the same INVx1 at 0.337 ns,
which ``repair_design`` did not size) and ir (VDD and VSS 8.55%). Routing
(0 violations, 311,122 um), DRC (0 beyond the stock rules' 62,605
markers), LVS, gatesim, clocks (port skew 22.0 ps SS, clock slew 43.9 ps
TT), power (187.2 mW), bench, coverage and mutants pass. A second whole
run with the row removed (``signoff run signoff/qinling_sxr.toml -j 6``,
not recorded) gave SIGNOFF OPEN, 28 groups passed, open ir and
electrical. ECO pins (DR-7): north
outputs +25.2 ps setup at SS at the ECO pins (+51.6 at the base pins),
inputs +126.8 ps, hold at least +12.9 ps.

Own checks on it:

.. code-block:: text

   Scan shift, 12 chains (final.odb)             0 failing           PASS
   Floorplan check on final.odb                  0 failed            PASS
   SLVT share                                    647 of 28,291, 2.3% PASS
   Flat timing func SS, setup / hold             +0.6 / +19.8 ps     PASS
   Flat timing func FF, hold                     +7.4 ps             PASS
   Flat timing shift SS / FF, hold               +35.9 / +7.4 ps     PASS
   Skew through the hierarchy, clk SS / FF       70.6 / 50.7 ps      PASS (100)
   Skew, pclk SS / FF                            27.8 / 18.5 ps      PASS

The flat-timing row of the pending list is removed with the slack row.
Setup at SS holds by 0.6 ps, which leaves no margin for a change of the
route; it rests on 4 sized buffers and on the kit's typical-only SRAM
views for the paths through the map memories.
