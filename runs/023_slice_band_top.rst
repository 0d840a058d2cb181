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
   Setup SS / TT / FF (ps)              +95.1 / +200.2 / +235.6    +64.9 / +219.1 / +248.4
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

Detailed routing, ECO and sign-off of the top
=============================================

The whole build was made again by make in an empty build folder at
commit 45bb371 (the flow of commits c22e1cf and 2ccaf29; the later
commits change only checks and documents): the slice at 4 threads, the top
at 7, its route at 14 and its ECO stage at 8. The slice came out byte for
byte as above (``final.odb`` SHA-256 7f573d17...) and signed off again
(``signoff run signoff/sxr_slice.toml -j 4``: SIGNOFF PASS, 28 groups
passed, 6 not applicable); the top's repair and global-routing reports
repeated the figures above to the tenth of a picosecond.

.. code-block:: text

   Top stage                         Time (s)   Figures
   Detailed route (14 threads)       7,420      4 violations, handed to the ECO stage
   ECO stage (8 threads)             2,981      extracted: setup -20.6 SS, hold +5.9 FF;
                                                 after repair_design -19.2 SS; 3 rounds,
                                                 134 nets routed again, 0 violations
   Final timing, func                   89      setup -19.8 SS, +130.7 TT, +193.2 FF;
                                                 hold +16.1 SS, +10.1 TT, +5.5 FF
   Final timing, shift                  97      setup +550.0 SS; hold +31.0 / +17.4 / +8.1

The ECO stage buffered 3 input ports, sized 9 cells on failing paths and
20 over the slew limit, and kept 755 nets that span 80 um or more (1,584
cells on them) as they were. Hold repair added 3,594 buffers in all at the
top: 3,587 after the tree and 7 after global routing; the ECO stage's hold
repair added none (run 021: 2,938).

``signoff run signoff/qinling_sxr.toml --record -j 8``, 915 s: SIGNOFF
FAIL, 25 groups passed; failed slack, clocks and electrical; open ir; not
applicable frozen, antenna, rebuilt, faults and record (the record group
wrote the top's figures to ``runs/signoff.csv``).

.. code-block:: text

   Sign-off figure                    Run 021 (92.88 um slice)   Run 023 (95.04 um slice)
   Die (um)                           236.304 x 197.910          241.488 x 202.230
   Setup func SS / TT / FF (ps)       +1.1 / +170.6 / +227.7     -19.8 / +132.8 / +195.6
   Hold func SS / TT / FF (ps)        +8.2 / +8.7 / +6.3         +16.2 / +10.1 / +4.9
   Setup shift SS / TT / FF (ps)      +411.6 / -- / --           +450.0 / +596.1 / +662.9
   Hold shift SS / TT / FF (ps)       +8.2 / -- / +6.3           +16.2 / +10.1 / +4.9
   Port-register skew SS (ps)         21.7, 0 of 958 over        71.6, 95 of 958 over
   Clock skew, latency SS (ps)        --                         98.4, 447.7
   Clock slew TT (ps)                 42.2                       45.2
   Worst slew SS (ns)                 0.316                      0.372, 15 pins over
   Power TT (mW)                      187.2                      187.5
   IR drop VDD / VSS                  8.55% / 8.55%              8.48% / 8.45%
   DRC beyond the stock rules         0 (62,588 stock)           0 (64,481 stock)
   LVS                                pass                       pass
   Placed cells                       --                         29,140

The three new misses, each now a row in ``signoff/pending``:

- slack: the three failing endpoints are ``inc_absent[2]`` and
  ``inc_absent[3]``, the count of absent mesh links, reached from the
  ``link_enable`` registers of the mesh ports through six XOR levels and a
  78 um net along the spine (``place3164``, which the ECO stage sized from
  BUFx2 to BUFx4). The capture clock arrives 79 ps ahead of the launch
  clock (413.9 against 493.2 ps). The same paths held by 1.1 ps in run 021.
- clocks: 95 port registers at SS lie more than 46.9 ps from the mean
  arrival of 447.7 ps, the worst ``core1_evt_neuron[33]`` at 519.3 ps; the
  register tree is the flow's, unchanged, on the wider top.
- electrical: the worst pin, ``wire4747/A`` (0.372 ns at SS), is on a 93 um
  net driven by a BUFx2 that the ECO stage keeps, since it keeps every net
  that spans 80 um or more; the second, ``_34572_/A1`` (0.362 ns), is on a
  78 um net with seven pins driven straight by ``u_slice2``'s output pin,
  which the top cannot size.

Where the clock is late: the arrivals that ``check-skew`` wrote at SS
(``build/own-checks/clock_skew/func_SS_arrivals.txt``), grouped by
register name, put the latest top registers in ``u_inject1`` (up to 556.3
ps), ``u_events1`` (555.0) and the ``core1_evt_*`` port registers (mean
528.4 ps, up to 554.8), against a mean of 478.2 ps for ``u_config`` and
477.2 ps for ``u_switch``. A placement query on ``final.odb`` puts the
``u_events1`` and ``core1_evt_*`` registers in the west half of the spine
(x 0.3 to 85.0 um, mean y 99.5 and 97.8 um), and ``u_config``'s in the east
(mean x 196.1 um). The spine's west end is thus the tree's late branch: it
makes the port-register skew (the ``core1_evt_*`` registers) and the 103.6
ps through the hierarchy, which a register tree balanced along the 241.5 um
spine would address. This was read from the reports; no run tried it.

None was fixed in this run: each needs a change of the ECO stage (sizing
and buffering on the kept long nets) or of the register tree, and a new
route and sign-off of the top, which is over two hours.

Own checks on this build
========================

.. code-block:: text

   Check                                   Result
   check-reset-x                           0 unknown control bits in 582 samples, PASS
   check-scan-shift, slice                 2 chains of 705, PASS
   check-scan-shift, top                   12 chains, 0 failing, PASS
   check-slvt, slice / top (final.odb)     0 of 12,833 / 667 of 29,120 (2.3%), PASS
   check-utilization (final.odb)           53.8% of 8,626.7 um2, PASS
   check-floorplan-final, slice            slice/utilization 53.8% routed, all PASS
   check-floorplan-final, top              W/H 1.194, keep-out 7.99%, spine 11.88 um,
                                           north and south channels 10.368 um, pins on
                                           their sides, 12 chains, all PASS
   check-flat-timing func SS               setup -19.8 ps (TNS -21.5), hold +16.1 ps, FAIL
   check-flat-timing func FF               setup +204.5 ps, hold +5.5 ps, PASS
   check-flat-timing shift SS              setup +550.0 ps, hold +31.0 ps, PASS
   check-flat-timing shift FF              setup +734.9 ps, hold +8.1 ps, PASS
   check-skew func SS, clk                 10,952 flops, 452.7 to 556.3 ps, spread 103.6 ps
                                           against 100 ps, FAIL (slices 500.4 to 520.1 ps)
   check-skew func SS, pclk                238 flops, spread 24.8 ps, PASS
   check-skew func FF, clk / pclk          spread 65.0 ps / 17.4 ps, PASS

Flat timing of the four slices' netlists and parasitics inside the top
repeats the top's own setup miss at SS in mode func and finds no other;
hold at FF is the top's +5.5 ps. The skew through the hierarchy misses its
100 ps at SS by 3.6 ps, and the spread lies among the top's own flops
(452.7 to 556.3 ps), not in the slices (run 021: 70.3 ps). Sign-off's own
clock-skew figure reads 98.4 ps.

The top's SLVT check first read ``10_route.odb`` (667 of 29,106), since the
checks took the numbered checkpoint with the highest stage number and
``10_route`` sorts after ``10_eco``; the checks now read a level's
``final.odb`` where there is one (commit a1833ae).

ECO pin positions (design review DR-7)
======================================

``eco_pin_timing.txt`` (``make top-eco-pins``, 347 s): with 52% budgets on
the north link, the outputs read +100.0 ps of setup at SS at their base
pins and +61.4 ps at the ECO pins (x 121.9 to 197.7 um); the inputs +138.3
and +103.2 ps; hold stays at +13.9 ps or more at both corners.

The layout picture is ``doc/images/qinling_sxr_route_r023.png`` and the
report lines are in ``runs/023_excerpts.txt``.
