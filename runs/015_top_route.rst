.. ============================================================================
.. 015_top_route.rst   Top hold stage at 12 ps, detailed route
.. ============================================================================

=====================================================
Run 015: Top hold stage at 12 ps of margin, and route
=====================================================

Run 014 found that the hold stage after global routing put one buffer on
most of the top's shift paths within one leaf net of the tree, which read
14.2 ps or more of hold slack at FF on global routing, because its margin
was 20 ps. A trial at 12 ps in a scratch folder took 4,110 cells off the
top. This run takes that margin into the flow (commit 4b45c3d) and routes
the top from it.

Hold stage
==========

``make top-back`` at commit 4b45c3d redid only the hold stage and what
follows it (``9_hold``, 214 s at 8 threads, against 831 s at 20 ps). Its
database is byte for byte the scratch trial's of run 014 (SHA-256
8e6bce3a...):

.. code-block:: text

   Global routing, after hold and setup repair
                                     Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow                                  1.9        0.0       25.2        0.0
     fast                                223.4        0.0       11.8        0.0
   Hold buffers added                    1193     (5,303 at 20 ps)

``runs/014_spine_cover.tcl`` on it:

.. code-block:: text

   Region                Cells   Area (um2)   Hold buffers   Cover
   all rows              33237       4547.5           5351   60.3% of 7541.4 um2
   spine                 12290       1719.0           2049   61.2% of 2807.3 um2
   vertical channel       5807        852.3            729

The top carries 5,351 hold buffers (4,158 from the repair stage after the
tree, 1,193 from this stage), against 9,461 in run 014 and 15,402 in run
012. On this database the scan-shift check passes through all 12 chains
(``make check-scan-shift LEVEL=qinling_sxr``; it took the global-routing
database ``9_groute``, since it kept the first database of a stage
number, which commit ca36755 corrects; the hold stage adds buffers and
changes no chain) and SLVT is 740
of 30,685 cells (2.4%), limit 28%.

Detailed routing
================

The route (``flow/scripts/route.tcl``, 12 threads, unchanged since run 014)
from this database:

.. code-block:: text

   Iteration   Violations   Time (min)   Run 014 (20 ps margin)
   0               19,016       28.8        22,990   35.9
   1                3,923       41.4         6,397   52.0
   2                3,267       31.4         5,298   41.9
   3                  357       20.3         1,483   28.0
   4                   72        9.6         1,112   22.1
   5 to 7           50, 20, 17
   8 to 63          2 at every pass
   In all         232.8 min (13,966 s for the stage), 64 passes

Against run 014 each of the first five passes took 20 to 57% less time and
ended with fewer violations. Two violations stayed from pass 8 to the
router's last pass (64), so the route stage failed as it must on any
violation left, and wrote ``10_route.failed.odb``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net2300 inst:u_slice2
     bbox = (104.3150, 147.8700) - (104.3280, 147.8880) on Layer M2
   violation type: Metal Spacing
     srcs: inst:u_map.g_bank\[1\].u_sram.g_256x32.u_macro net:u_map.g_bank\[0\].u_sram.rdata\[0\]
     bbox = (204.4640, 50.0640) - (204.4880, 50.1120) on Layer M4

Both are spacing between a top net's wire and a hardened block's shapes:
an M2 wire of ``net2300`` (a buffer and two gates of the top) ending 13 nm
from the slice's edge, and the M4 wire to the first read-data pin of one
map SRAM passing the next bank's macro. They were not fixed: the ECO stage
that would move those two wires on the routed database is not written,
and a second detailed route of the routed database redoes every net (the
slice trial of run 013). The cause, a cell placed against the slice's edge
and two map banks close enough that one's pin access meets the other's
shapes, is a reading of these two markers, not checked further.

The routed top, outside the flow's folder
=========================================

So that this pass shows what closure has to fix, the failed database was
taken through the finish, timing, ECO-pin, image and stream stages in a
folder of its own (``build/scratch/routed015/run.sh``, not in the flow,
whose route stage stays failed). From its extraction:

.. code-block:: text

   Mode func, extracted parasitics
     Corner      Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow            -18.3     -267.3        4.5        0.0
     typical         151.8        0.0       11.5        0.0
     fast            211.1        0.0        2.3        0.0
   Mode shift, extracted parasitics
     slow            363.2        0.0       28.4        0.0
     typical         525.4        0.0       11.5        0.0
     fast            611.1        0.0        2.3        0.0

   Kind              Count   Area (um2)
   cells             30705       4473.6
   taps               2532         73.8
   decap             16647       2628.4
   fill              17424        365.5
   macros                6      35209.0
   Hold buffers       5351

Setup misses at SS by 18.3 ps (+1.9 ps on global routing), and hold at FF
is +2.3 ps (+11.8 ps on global routing): the step from global routing to
extraction at the top is 20.2 ps of setup at SS and 9.5 ps of hold at FF.
``flow/scripts/eco_pin_timing.tcl`` on it (52% budgets):

.. code-block:: text

   North link at its base pins, budget 488 ps
     Corner   Ports      Setup (ps)    Hold (ps)
     slow     inputs          164.0         43.1
     slow     outputs          32.9        100.6
     fast     inputs          275.4         19.9
     fast     outputs         211.5         41.2
   North link at the ECO pins (x 119.4 to 194.9 um), budget 488 ps
     slow     inputs          166.2         25.4
     slow     outputs          40.1         94.2
     fast     inputs          276.7         11.6
     fast     outputs         216.6         36.9

The script moves the pins and routes globally again, so these figures are
on global-routing parasitics over the routed database's placement. The
picture of the routed top is ``doc/images/qinling_sxr_route_r015.png``.

A whole ``signoff run`` of this build (``-D top_out=build/scratch/routed015
-j 10``, output in ``build/signoff/qinling_sxr_r015``, not recorded) ended
SIGNOFF FAIL: 19 groups passed (among them placement, grid, size, macros,
design, equiv, parasitics, corners, bench, coverage, exceptions,
constrained, rtl, sdc, power 188.0 mW, mutants); open: routing, slack
(setup -18.3 ps at SS, hold +2.3 ps at FF); failed:

.. code-block:: text

   structure   5 unread inputs not allowed: apb_paddr[1:0], apb_pprot[2:0]
   crossings   405 crossings with no [[crossing]] entry (pclk and clk)
   electrical  slew over 0.32 ns on 89 pins at SS (worst 0.407 ns)
   lvs, drc    u_slice1 and u_slice3 not at their places in the GDS
               (the stream's merge of the mirrored slices); 2 M4 markers at
               (153.76, 0.13) um at the south edge
   clocks      port skew 47.3 ps at SS (limit 46.9), clock slew 61.7 ps at TT
               (limit 60) on 6 of 5,550 pins
   gatesim     an RTL assertion of the slice (sxr_ring_ctrl free_empty_matches)
               fires in the top's gate-level runs
   ir          VDD 11.6%, VSS 29.5% (limit 1.5%), with the feed points of
               signoff/qinling_sxr.feed.toml
   record      no row of the top in runs/signoff.csv (not run with --record)

The project's own checks on the same build: flat timing through the
hierarchy (``make check-flat-timing TOP_SIGNOFF=build/signoff/qinling_sxr_r015``)
func SS setup -18.3 ps (FAIL), func FF hold +2.3 ps, shift SS setup
+363.2 ps, shift FF hold +2.3 ps; skew through the hierarchy
(``make check-skew``) clk 97.2 ps at SS and 69.3 ps at FF, pclk 43.6 and
31.9 ps (limit 100 ps, PASS); floorplan check on its ``final.odb`` 0 failed
(spine 11.88 um, channels 10.37 um, keep-out 7.98% empty, 863 pins on their
edges, chains 8 to 11 on their clocks). The scan-shift check on its netlist
was started and its result is not recorded here.
