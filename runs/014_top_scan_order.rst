.. ============================================================================
.. 014_top_scan_order.rst   Top scan chains ordered by clock leaf
.. ============================================================================

====================================================
Run 014: Top scan chains put in order by clock leaf
====================================================

Run 013's detailed route gathered its violations where the top's cells
stand densest, in the spine and the vertical channel, and hold buffers were
over a third of the top's cells there. This run finds what those buffers
stood between, and cuts their number at the cause.

What the hold buffers repair
============================

``runs/014_hold_buffers.tcl`` follows every chain of hold buffers in the top
after its hold stage (the ``9_hold`` database of run 012, commit a1f368d)
back to its driver and forward to its sinks:

.. code-block:: text

   Hold buffers                          15402
   Buffers by the driver at the start of their chain (100 or more)
     flop:QN                             10864
     logic                                1900
     port:core0_inj_flit                   125
     port:core2_inj_flit                   213
     port:core3_inj_flit                   248
     port:mesh_e_in_flit                   307
     port:mesh_n_in_flit                   223
     port:mesh_s_in_flit                   224
     port:mesh_w_in_flit                   244
     sxr_slice:cfg_rdata                   122
     sxr_slice:evt_neuron                  243
     sxr_slice:evt_weight                  204
   Sink pins fed by a hold buffer
     flop:D                               1442
     flop:SE                               102
     flop:SI                              4617
     logic                                2715

Seven in ten buffers start at a flop's output, and 4,617 of the top's
5,533 scan inputs that follow a scan flop are fed by a hold buffer. The
scan input's hold check stands in both modes (SDFHx1's Liberty view has
an unconditional hold check on SI besides the two conditioned on SE), so
these paths are repaired with ``scan_en`` at 0 as well.

``runs/014_shift_hold.tcl`` reads the hold slack at FF of every shift path
on the tree's database (``7_cts``, scan_en free), split by whether both
flops hang on one leaf net of the tree:

.. code-block:: text

   Shift-path hold slack at FF, 7_cts, scan_en free
     one leaf net        1594 paths  min   12.8  p10   15.8  median   19.1 ps
     two leaf nets       3939 paths  min  -50.0  p10  -13.6  median    3.9 ps

Global placement stitches each chain in a snake of eight-row bands, which
knows nothing of the tree; seven in ten shift paths then join two leaf nets
and carry their skew. Within one leaf net a shift path has 12.8 ps or more
of hold slack before repair.

Scan order by leaf net
======================

``flow/scripts/scan_restitch.tcl`` runs in the repair stage, right after
the tree, through the level's ``post_cts_tcl`` setting (the top sets it,
the slice does not). Each chain keeps its flops, ports and length, so its
polarity and the scan-shift check's expectations stay, and it keeps its
first and last flops, which stand beside its scan ports. The other flops
are put in order one leaf net after the other: the leaf nets in a short
tour of their centroids from the first flop's leaf net to the last flop's
(nearest neighbour, then 2-opt), the flops of each leaf net by nearest
neighbour. A synchronizer's first stage is kept from the chain's end as
before. On the tree's database (``build/scratch/rst_d``, commit e2fc645):

.. code-block:: text

   Chain   Length  Leaf nets    Links apart    Links after  Wire before   Wire after
   8         1770        188           1324            187       4709.0       4486.7
   9         1770        210           1085            209       5347.6       4479.9
   10        1770        212           1368            211       2890.7       5182.9
   11         236         24            170             23        729.1        969.0

Links apart are shift paths between two leaf nets; wire is the sum of the
links' Manhattan lengths between cell centres, in um. The chains' wire
grows by 1.4 mm in all (10.5%), against 399 mm in the top's global route.

A first version of the tour (commit 0c9d6ae) let a chain end at any flop.
Chain 9 then ended far from the buffers that placement had put ahead of
its scan output, and the worst setup path at FF became ``scan_out[9]``
(+135.4 ps, against +229.0 ps before); the repair stage built with it
added 4,155 hold buffers (setup -15.7 ps at SS, hold +7.6 ps at FF after
repair). That build was stopped at global routing and the version of
commit e2fc645 keeps both ends.

Trials of the repair stage
==========================

The repair stage (``flow/scripts/repair.tcl``) was run in scratch folders
on the tree's database of commit 88d2db8, at 4 threads, with the scan order
and, in one trial, the kit's HB delay cells freed for hold repair (the
platform's ``*xp*`` pattern bars them). These trials ordered the leaf nets
by nearest neighbour alone, without the 2-opt step or the fixed ends, which
changes the chains' wire by under 2%.

.. code-block:: text

   Trial                       Hold cells added   Setup WNS SS  Setup TNS   Hold WNS FF
   as before (flow)                  9742              -12.0        -335.3       13.5
   HB cells free, old order          4836  HB4       -30.2        -906.1        8.8
   leaf order                        4173  BUFx2     -16.1        -692.2       13.5
   leaf order, HB cells free         2028  HB4       -30.1      -1,264.8        8.8

The leaf order alone takes 5,569 cells (57%) off the repair stage's hold
buffers for 4.1 ps of setup at SS, which the setup repair after global
routing works on. The delay cells halve the count again, but every one
chosen was HB4xp67, and setup at SS lost another 14 ps. They stay barred;
the leaf order is in the flow from commit 0c9d6ae, in its present form from
e2fc645.

The top rebuilt with it
=======================

``make top-back`` at commit e2fc645 rebuilt the top from synthesis at 8
threads; stages 1 to 7 came out byte for byte as at 4 threads
(``7_cts.odb`` SHA-256 790ff8d0...). The repair stage:

.. code-block:: text

   After repair, scan_en at 0        Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                                -12.0     -457.4       16.9        0.0
     fast                                228.7        0.0        7.6        0.0
   Cells added by hold repair           4158     (9,742 before)

``runs/014_spine_cover.tcl`` sums the cell area (taps in, fill out) by
region:

.. code-block:: text

   Database                 Rows cover   Spine cover   Spine hold buffers
   8_repair, this run          58.8%        59.6%            1,592
   9_hold, run 012             70.6%        70.6%            5,293

Global routing (``9_groute``, 709 s) had no overflow:

.. code-block:: text

   Global routing, before repair     Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                                -27.4     -914.3       -5.8       -5.8
     fast                                224.4        0.0      -23.4    -2864.0
   Global routing, after repair
     slow                                  1.5        0.0       -3.1       -3.1
     fast                                225.3        0.0      -23.4    -2290.2

Setup is met at SS on global routing for the first time (it was -25.2 ps
in runs 009 and 012), and hold at FF lost 31.0 ps from the repair after
the tree to global routing (+7.6 to -23.4 ps), against 71.4 ps before
(+13.5 to -57.9 ps).

The hold stage first failed. Its hold repair and the routing of the new
nets went through (hold +25.2 ps at SS and +16.7 ps at FF, setup -17.2 ps
at SS, TNS -44.5 ps), but the setup repair after it added 28 buffers and
4 clones, and the incremental global router could not route their nets
without overflow (GRT-0116). That repair now sizes and swaps only (commit
0fa8e6b).

Rebuilt with that change (``make top-back`` at commit 0fa8e6b, 831 s):

.. code-block:: text

   Global routing, after hold and setup repair
                                     Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                                  2.0        0.0       25.2        0.0
     fast                                227.9        0.0       16.1        0.0
   Hold buffers added                    5303     (5,660 in run 012)

Setup and hold are both met on global-routing parasitics at SS and FF,
against -9.0 ps of setup in run 012. The top now carries 9,461 hold
buffers (15,402 in run 012), and its cells cover 64.3% of its rows and
65.5% of the spine (70.6% and 70.6% in run 012). ``runs/014_hold_buffers.tcl``
on this database:

.. code-block:: text

   Hold buffers                           9461
   Buffers by the driver at the start of their chain (100 or more)
     flop:QN                              5329
     logic                                1608
     port:core0_inj_flit                   189
     port:core1_inj_flit                   123
     port:core3_inj_flit                   227
     port:mesh_e_in_flit                   329
     port:mesh_n_in_flit                   223
     port:mesh_s_in_flit                   224
     port:mesh_w_in_flit                   303
     sxr_slice:cfg_rdata                   115
     sxr_slice:evt_neuron                  177
     sxr_slice:evt_weight                  140
   Sink pins fed by a hold buffer
     flop:D                               1311
     flop:SE                               106
     flop:SI                              3950
     logic                                2158

Most of the hold stage's buffers again went on shift paths.
``runs/014_shift_hold.tcl`` on the top's global route (``9_groute``, with
``PARASITICS=global_routing``) counts only the shift paths that no buffer
splits yet:

.. code-block:: text

   Shift-path hold slack at FF, 7_cts, placement parasitics, scan_en free
     one leaf net   1594 paths  min 12.8  p10 15.8  median 19.1 ps  below 10:    0  below 20:  975
     two leaf nets  3939 paths  min -50.0 p10 -13.6 median  3.9 ps  below 10: 3122  below 20: 3755
   Shift-path hold slack at FF, 9_groute, global_routing parasitics, scan_en free
     one leaf net   4814 paths  min 14.2  p10 16.2  median 17.9 ps  below 10:    0  below 20: 3274
     two leaf nets    66 paths  min  1.2  p10 13.9  median 21.3 ps  below 10:    3  below 20:   29

Every shift path within one leaf net has 14.2 ps or more, and 3,274 of
them lie below the hold stage's 20 ps margin, so each got a buffer.

Trial: a 12 ps margin in the hold stage
---------------------------------------

The hold stage was run once more on the same global route in a scratch
folder (``build/scratch/hold12``, 3 threads), with its margin at 12 ps in
place of 20 (the stage's comment puts extraction about 10 ps below global
routing for hold):

.. code-block:: text

   Global routing, after hold and setup repair
                                     Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                                  1.9        0.0       25.2        0.0
     fast                                223.4        0.0       11.8        0.0
   Hold buffers added                    1193     (5,303 at 20 ps)
   Rows cover 60.3%, spine cover 61.2%, 5,351 hold buffers in the top

That takes 4,110 cells off the top (11% of its rows' cells) for a hold
figure of +11.8 ps at FF on global routing. It is not in the flow: the
detailed route below had started from the 20 ps database, and the step
from global routing to extraction at the top is not yet measured.

Other checks on the hold stage's database
=========================================

- Scan shift (``tests/scan_shift.sh`` with ``CHECKPOINT`` set to the hold
  stage's database, routed slice netlist linked): all 12 chains shift,
  0 failing, so the restitched chains hold their lengths and polarities.
- SLVT (``make check-slvt``): 785 of 34,795 cells (2.3%), limit 28%.
- Floorplan check (``flow/check_floorplan.tcl``): 0 failed; spine, channels,
  keep-out (7.98%, empty) and all 863 pins as before, chains 8 to 11 on
  their clocks and ending at their ports, none on a synchronizer's first
  stage.
- ECO pin timing (``flow/scripts/eco_pin_timing.tcl`` on a copy of the
  database in ``build/scratch/ecopin3``, global routing, 52% budgets):

.. code-block:: text

   North link at its base pins, global routing, budget 488 ps
     Corner   Ports      Setup (ps)    Hold (ps)
     slow     inputs          171.5         35.1
     slow     outputs          25.0        106.1
     fast     inputs          282.0         14.2
     fast     outputs         205.6         46.3
   North link at the ECO pins (x 119.4 to 194.9 um), global routing, budget 488 ps
     slow     inputs          150.8         54.5
     slow     outputs           8.8        110.2
     fast     inputs          268.3         28.5
     fast     outputs         193.5         48.8

The ECO's margin on global routing is now positive at every corner: +8.8
ps of setup at SS on the north outputs at the ECO pins (-18.0 ps in run
012). It is still to be measured on the routed top.

Trial: global routing with more of M2 and M3 held back
-------------------------------------------------------

Run 013 found most of the router's violations on M2 and M3 in the spine,
where the cells' pins take those tracks. ``runs/014_groute_layers.tcl``
routed the repair stage's database globally (2 threads, 5.3 minutes) with
M2 held back by 50% and M3 by 40% in place of 25% each, the other layers
as in the flow:

.. code-block:: text

   Layer   Demand, flow (9_groute)   Demand, M2 0.5 and M3 0.4
   M2              99,730                   75,583
   M3             140,359                  123,510
   M4              79,493                   92,753
   M5              71,086                   92,281
   M6              92,019                  102,436
   M7              40,952                   86,949
   Total          523,639                  573,512
   Overflow             0                        0

It routes with no overflow, moves a quarter of M2's demand and an eighth
of M3's to the layers above, and costs 9.5% more demand in all (vias and
detours). It is not in the flow; the detailed router's figures on it are
not yet known.

Detailed routing
================

``make top-back`` went on from the hold stage into detailed routing at 12
threads (commit 0809391 for the thread count; the route's scripts are
those of commit 0fa8e6b):

.. code-block:: text

   Iteration   Violations   Time (min)
   0               22,990       35.9
   1                6,397       52.0
   2                5,298       41.9
   3                1,483       28.0
   4                1,112       22.1
   5                  776       18.3

Pass 0 gave more violations than run 013's (19,781, from a database with
some 5,000 more cells), so its count says little of how the route
converges; the next five passes cut it to 6,397, 5,298, 1,483, 1,112 and
776. The route was still running when this record was last written (the
seventh pass had begun); the router runs at most 64 passes by default, and the
stage then fails on any violation left. Of run 013's pass-0
violations, 4,193 lay within 0.3 um of y = 95.75, 99.75 and 103.75 um,
three bands 4 um apart in the spine where no supply strap or other fixed
shape runs. Global routing's tiles in this design are 0.57 um
tall, and 4 um is seven of them; that these bands are where the detailed
router's work regions meet is a reading, not checked.

