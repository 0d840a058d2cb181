.. ============================================================================
.. 023_slice_band_top.rst   Slice inside its utilization band, and the top on it
.. ============================================================================

=====================================================================
Run 023: The slice inside its utilization band, and the top on it
=====================================================================

Run 022 showed in scratch checkouts that a slice sized from its routed
area lands inside the band of 53% plus or minus one point, and that the
top on it needed two more things: a hold repair after the tree that
converges, and a repair on global routing that is not stopped by buffers
beyond the legalizer's reach. This run takes all three into the flow and
rebuilds both levels by make.

Slice side from the routed area
===============================

Commit c22e1cf: ``flow/sxr_slice.tcl`` gives ``routed_growth`` 1.29, by
which ``flow/scripts/floorplan.tcl`` multiplies the synthesized cell area
before it sizes the square at 53%, and the side is rounded to the nearest
2.16 um (eight rows) rather than up. ``make slice-back slice-views`` at 4
threads gave the same slice as the trial of run 022, byte for byte
(``final.odb`` SHA-256 7f573d17...), and its abstract and timing views
with it:

.. code-block:: text

   Figure                               Run 021 (010)              Run 023
   Core side, die side (um)             90.720, 92.880             92.880, 95.040
   Utilization, placed                  53.6%                      51.2%
   Utilization, routed                  56.4%                      53.8%
   Hold buffers, routed                 2,484                      2,397
   Setup SS / TT / FF (ps)              +95.1 / +200.2 / +235.6    +64.9 / +219.1 / +249.2
   Hold SS / TT / FF (ps)               +34.2 / +22.6 / +14.4      +38.4 / +25.2 / +12.9
   Power, IR drop                       41.9 mW, 0.55%             42.0 mW, 0.48%

The floorplan check on the routed slice (``flow/check_floorplan.tcl``)
reads ``slice/utilization 53.8 %``, the scan-shift check passes both
chains (705 flops each) and the slice has no SLVT cell.

``signoff run signoff/sxr_slice.toml --record -j 6`` on this build:
SIGNOFF PASS, 27 groups passed, 7 not applicable; the record group wrote
the new figures to ``runs/signoff.csv`` (die 9,032.6 um2, core
8,626.7 um2, cells 1,547.8 um2, setup +64.9 ps, hold +12.9 ps, 41.98 mW).
IR drop VDD 0.46%, VSS 0.48%; DRC 0 markers beyond the 12,491 in the
stock rules (36 of 100 windows); LVS passes. Shift setup +5,784.9 ps at SS,
hold +38.4 / +25.2 / +12.9 ps.

Hold repair after the tree, called again
========================================

Commit c22e1cf: ``flow/scripts/repair.tcl`` calls ``repair_timing -hold``
again, up to twice in all, while a corner still misses hold. On the top
the first call stopped at -30.4 ps at SS with RSZ-0064, as in run 022,
and the second went on to +20.5 ps at SS and +15.0 ps at FF; the slice's
first call met hold, so the second was not made.

.. code-block:: text

   repair_summary.txt, top                 Setup WNS SS    Hold WNS SS / FF
   Before repair, scan_en at 0             -101.1          -89.8 / -67.9
   After hold repair call 1, scan_en free                  -30.4 / -29.4
   After hold repair call 2, scan_en free                  +20.5 / +15.0
   After repair, scan_en at 0              -35.2           +23.0 / +14.8
   Cells added by hold repair              3,587 (run 021: 2,925)

Repair on global routing
========================

Started from the repaired top of this run in a scratch checkout, the
stage's repair stopped at DPL-0036 after about 8 minutes, on a buffer that
it had put at (181.5, 201.96) um, on the north edge of slice 2; a second
attempt stopped on another at (146.3, 201.96) um. A script run at each
stop listed the stranded buffer and its nets:

.. code-block:: text

   STRAND wire9404 BUFx12f_ASAP7_75t_L at 181.548 201.96
     pin A net net9397
       wire9405/Y BUFx6f_ASAP7_75t_L at 200.4 106.7
     pin Y net net9396
       wire9403/A BUFx4f_ASAP7_75t_L at 200.4 106.4
   STRAND wire9466 BUFx12f_ASAP7_75t_L at 146.34 201.96
     pin Y net net9458
       place1974/A BUFx3_ASAP7_75t_L at 125.3 105.6

Both nets begin and end in the spine. The saved global route shows why:
``_07401_``, from ``_34653_`` at (172, 105) to ``place1974`` at
(125, 106), has 31 guides that run up over slice 2 to the die's north
edge and back, since global routing took 31 extra iterations to clear the
spine's overflow (run 021: 14) and sent such nets around it on M6 and
M7. Repair then buffers the long detour where no row lies within the
legalizer's default search (500 sites and 100 rows, 27 um each way), and
each stop sends it back to the first net.

It was also found that ``repair_design`` with global-routing parasitics
legalizes and routes each new buffer itself, so repair outside the
incremental router (tried first) stopped in the same way.

Commit 2ccaf29: the stage builds a map of the Manhattan distance from
every um of the die to the nearest row, and holds every signal net with a
guide farther than 24 um from any row do-not-touch during its repair;
extraction and the ECO stage judge those nets once routed. On the top,
410 nets were held (``global_route_far_nets.txt``); the slice has none.

.. code-block:: text

   global_route_summary.txt, top     Setup WNS SS / FF    Hold WNS SS / FF
   Global routing, before repair     -47.0 / +168.0       +14.5 / +4.1
   Global routing, after repair      +17.0 / +215.2       +14.5 / +4.1
   After the hold stage              +20.1 / +213.6       +19.0 / +12.4

Repair on global routing found 34 slew violations and 8 long wires,
inserted 52 buffers in 29 nets and sized 5 cells; setup repair inserted
72 buffers and sized 94 cells. The stage took 952 s at 7 threads, 770 s
of it global routing. The hold stage added 7 buffers.

TOP_RESULTS
