.. ============================================================================
.. 012_top_groute_hold.rst   Top hold repair on global-routing parasitics
.. ============================================================================

=================================================
Run 012: Top hold repair after global routing
=================================================

Run 011 showed why the top loses about 60 ps of hold at FF between the
repair after the tree and global routing, and that hold repair inside the
incremental routing does not end in useful time at the top, with or
without the cells locked. This run repairs hold after the incremental
routing instead.

Trial on run 009's database
===========================

``runs/012_hold_on_groute.tcl`` opened the global-routing database of run
009 (after its setup repair), timed it on its global routes, locked every
placed cell and ran ``repair_timing -hold`` with a 10 ps margin and
``scan_en`` free, with no incremental routing open. It took 2 minutes 12
seconds and added 2,157 buffers:

.. code-block:: text

   Global routing, before      Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                          -25.2     -300.9       -2.5       -5.6
     fast                          152.1        0.0      -57.9    -7725.8
   After hold repair, no incremental routing
     slow                          -39.7     -896.0       12.0        0.0
     fast                          152.1        0.0       10.0        0.0

The new buffers' nets are timed on the placed estimate until they are
routed. Setup at SS lost 14.5 ps on paths whose hold was repaired.

In the flow
===========

A first attempt in the global-routing stage itself, once its incremental
routing had ended, was as slow as before (no pass ended in 10 minutes) and
was stopped: in that session the resizer still routes each change. The
repair therefore runs in a stage of its own, ``9_hold``
(``flow/scripts/groute_hold.tcl``), which opens the globally routed top in a
new session and times it on the routes stored with it:

1. hold repair with every placed cell locked, a 20 ps margin and ``scan_en``
   free; the new buffers are legalized with every other cell in place;
2. the new buffers' nets, and the nets that they split, are routed by the
   incremental global router, which takes every other net's route from the
   database (joining a buffer's pins again marks both its nets);
3. setup is repaired once more inside the incremental routing, without
   taking buffers out.

A fresh global route of the whole top in step 2, tried first, routed every
net anew and lost what the setup repair at global routing had been timed
on (setup -172.8 ps at SS, hold -41.6 ps at FF afterwards).

The stage as committed, run on the top's global route of run 013 (a copy of
``build/flow/qinling_sxr/9_groute.odb``, 4 threads, 14 minutes):

.. code-block:: text

   Global routing, before hold repair
     slow            -25.2     -300.9       -2.5       -5.6
     fast            152.1        0.0      -57.9    -7725.8
   Global routing of the new nets, before setup repair
     slow            -91.0    -2408.1       30.1        0.0
     fast            153.1        0.0       12.6        0.0
   Global routing, after hold and setup repair
     slow             -9.0      -57.9       30.1        0.0
     fast            163.9        0.0       12.6        0.0

   Hold buffers added       5660

``make top-hold`` at commit a1f368d then built the stage in the flow's own
folder from the top's stages 1 to 9 and gave the same figures, in 13
minutes.

The project's SLVT check (``make check-slvt``) counts 895 SLVT cells of 40,970
(2.2%, limit 28%) on the stage's database, and the floorplan check
(``flow/check_floorplan.tcl``) passes on it: spine 11.880 um, channels
10.368 um, keep-out 40.176 x 92.880 um (7.98%) with no instance inside,
all 863 pins on their edges, the four top chains on their clocks. The
check followed a flop's clock only through clock gates, so that once the
tree was built it found no clock for any chain and failed them; it now
follows the tree's buffers too, and with chain 11 listed under ``clk`` in
a copy of the settings it fails that chain (236 flops on pclk).

Hold at FF is met with 12.6 ps on global-routing parasitics, setup misses
by 9.0 ps at SS, and the top now carries 15,402 hold buffers (9,742 after
the tree and 5,660 here). The hold margin of 20 ps was not kept in full
once the new nets were routed (30.1 ps at SS, 12.6 ps at FF). Detailed
routing starts from this stage at the top (``make top-hold``, then
``top-route``); that route has not been run. Of the 5,660 new buffers, 1,631
stand in the spine and 724 in the vertical channel, the two channels where
run 013's violations gather; cells then cover 70.6% of the spine's area
(66.3% before).

ECO pin positions (DR-7)
========================

``flow/scripts/eco_pin_timing.tcl`` (the ``top-eco-pins`` stage's script)
was run on the stage's database in place of a routed top, since there is
none. It times the top on global routing with the north link's budgets at
52% of the cycle, first at the base pins and then with the pins moved to
the east half of the north edge:

.. code-block:: text

   North link at its base pins, global routing, budget 488 ps
     Corner   Ports      Setup (ps)    Hold (ps)
     slow     inputs          164.4         35.4
     slow     outputs           6.4        112.3
     fast     inputs          280.2         10.2
     fast     outputs         195.8         50.8
   North link at the ECO pins (x 119.4 to 194.9 um), global routing
     slow     inputs          149.4         58.2
     slow     outputs         -18.0        115.9
     fast     inputs          268.0         22.6
     fast     outputs         172.6         53.8

The ECO's margin is therefore negative on the north outputs (-18.0 ps at
SS), and positive elsewhere. The first version of the script read port
slack properties that come back unset, and printed its start value (1e9
ps) for every figure; it was mended before this run.
