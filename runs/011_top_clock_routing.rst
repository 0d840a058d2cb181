.. ============================================================================
.. 011_top_clock_routing.rst   Top clock arrivals at placement and global routing
.. ============================================================================

==================================================
Run 011: Top clock arrivals, placement and routing
==================================================

Run 009 read hold at FF 61 ps worse at global routing than on the placed
estimate (-57.9 ps after setup repair, against +13.5 ps after the repair
that follows the tree). This run looks for the cause and tries two changes
to the tree. Each trial opens a top clock tree (stage 7, before repair),
measures every top register's clock arrival and the slack on placement
parasitics, routes globally with the top's layer adjustments, and measures
again on global-routing parasitics. Arrivals are in ps: least, 98th
percentile (the balance step's target) and greatest, over the top's 5,312
registers.

Cause
=====

The worst hold path of run 009's global route (FF, -57.9 ps) is captured by
a register whose leaf buffer sees 119 ps of wire delay and a 358 ps slew at
its input. The level-4 nets of the top's register tree
(``clknet_4_*__leaf_clk_regs``) each drive 12 to 19 leaf buffers spread over
68 to 141 um of half-perimeter, in the channels between the slices. The
slices block M1 to M5, and the tree is routed on M4 to M7. The placement
estimate takes a Steiner tree straight over the slices at M5's resistance;
the global router takes these nets round the slices on M4 and M5, with
guides two to three times the half-perimeter, and one net that repair split
on global-routing parasitics (``net3974``) took 117 um of guides on M1 to
M3. The leaves at the far ends of these nets arrive late:

.. code-block:: text

   Tree of run 007 (clock on M4 to M7, estimated at M5)
                    FF least  FF p98  FF most   SS least  SS p98  SS most
   placement           251.0   286.5    289.0      412.8   444.2    446.6
   global route        251.1   329.0    334.0      412.4   490.4    493.8

   Slack                Setup WNS  Setup TNS   Hold WNS   Hold TNS
   placement  slow          -39.8    -3965.7      -84.4   -22478.6
              fast          229.2        0.0      -61.2   -26409.2
   groute     slow         -182.8   -12931.9     -101.1   -30339.6
              fast          229.5        0.0     -100.7   -41682.9

The 98th percentile moves 42.5 ps at FF and 46.2 ps at SS, and the hold
that repair builds on the placed estimate is lost by about that much.

Trials
======

Buffers every 60 um along the tree (``-distance_between_buffers 60``, the
setting the kit's own flow uses) raised the insertion by about 90 ps at SS
and made routing worse, not better: the added buffers stand in the same
channels, and their nets detour as before.

.. code-block:: text

                    FF least  FF p98  FF most   SS least  SS p98  SS most
   placement           303.0   342.5    346.1      500.8   532.2    539.3
   global route        310.4   506.8    511.0      513.3   717.6    722.3

Keeping the tree off M4 (clock layers M5 to M7, estimated at M5) left the
channels fewer tracks for it: global routing needed 26 extra iterations and
the tail grew further (FF 255.3 / 404.4 / 411.6, SS 409.3 / 578.6 / 587.2;
hold at FF -191.3 ps). With M6 and M7 alone, global routing was still in
overflow after 27 extra iterations and was stopped.

Two options of the tree builder left the tree unchanged (the same
database, the same arrivals to the tenth of a ps): ``-obstruction_aware``
and ``-sink_clustering_levels 2``. The builder's log shows why the last
level is wide: its H-tree stops splitting once a region holds at most 15
sinks, and with leaf clusters of 12 registers within 25 um the 2,126
registers of the main branch make 178 leaf buffers, so the tree stops at
level 4 with 12 to 19 leaf buffers a region.

Smaller leaf clusters (6 registers within 15 um, a trial change to the
tree's command) give 359 leaf buffers and a fifth H-tree level. The tail
then moves less at global routing, but the tree came out worse in other
ways: 2,602 clock buffers and 1,608 balance buffers (against 1,985 and
1,239; the worst clock slew at the flops, 52.2 ps at TT, is the same), and
a few registers far behind the rest already at placement (most 348.8 ps at
FF, 567.3 ps at SS), which the balance step did not reach:

.. code-block:: text

                    FF least  FF p98  FF most   SS least  SS p98  SS most
   placement           246.1   281.8    348.8      408.7   442.1    567.3
   global route        251.0   309.6    368.5      411.2   475.2    592.2

   Slack                Setup WNS  Setup TNS   Hold WNS   Hold TNS
   placement  slow         -176.7   -59523.2     -173.0   -33521.9
              fast          230.0        0.0     -109.8   -32723.0

The 98th percentile moved 27.8 ps at FF and 33.1 ps at SS, against 42.5
and 46.2 ps with the tree of run 007: shorter last-level nets do follow
their estimate more closely. The late registers need to be understood
before such a tree can be used.

Decision
========

Neither change is taken; the tree stays as in run 007.

A hold repair on the routed and extracted database, routing again only the
nets that it touches, was tried first on the routed slice with a 40 ps
margin to make it work. Its extraction read the slice as sign-off does
(setup +95.1 ps at SS, hold +34.3 ps at SS and +14.2 ps at FF), and the
repair added 2,983 buffers in about 10 minutes with every other cell locked.
The detailed router then took every net of the slice again from its guides
beside the wires still in place, and stood at 212,857 violations at 60% of
its first pass; the trial was stopped. A change on the routed top therefore
costs a whole detailed route (over an hour), and is not part of the flow.

Hold repair on global-routing parasitics with every placed cell locked was
tried next, on the top's stage 8 (the flow's global-routing script with
``groute_hold_repair`` set to lock the cells, a trial change that is not
committed): after global routing (no overflow) and the setup repair of run
009, it found 3,695 hold endpoints (-48.0 ps, TNS -8,509.9 ps at FF) and had
not finished its first pass after 27 minutes, with no legalizer call yet;
it was stopped. So the cost of that repair at the top is not the legalizer,
and hold at the top stays open after global routing in this pass.

Script: ``runs/011_clock_arrivals.tcl`` (stage 7 of the top, the flow's
session setup, ``pin_access``, ``global_route`` and ``estimate_parasitics
-global_routing`` with the top's layer adjustments, arrivals from the
sign-off SDC's procedures). The distance trial added ``-distance_between_buffers
60`` to the tree's command for that run only.
