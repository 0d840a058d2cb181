.. ============================================================================
.. README.rst   Run table of the implementation
.. ============================================================================

================
Qinling-SXR Runs
================

Each run that decided something has a record of its own in this folder and
a row in the run table below. The history of the runs from 017 on, and
the state of the design at each, follows the table.

1. Run table
============

The stage each run reached and its figures are given in the following
table. Setup and hold slack are the flow's own reports at SS (setup) and FF
(hold), 5% OCV and 28 ps uncertainty, with ideal clocks before the tree and
propagated clocks after it. Overflow is global routing's, DRC the detailed
router's violation count, and area the standard-cell area with taps. A
dash marks a figure that the stage does not give. Runs 005 and 008 judged
the testbench with sign-off's mutant draw on the RTL alone, so their rows
give no layout figure. The commit is the first that holds the run's
scripts and RTL. The scan-out fix of the stitching (commit 7a99b07) came
after runs 001 to 005 and removes two buffers and their ties at each level.

=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========
Run    Level           Stage             WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)  Commit
=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========
001    sxr_slice       synthesis         --        --         --         --        --      1,239.1     b94ac16
002    sxr_slice       detailed place    +111.0    0.0        --         --        --      1,372.6     b94ac16
003    qinling_sxr     detailed place    -2.9      -37.7      --         --        --      3,807.1     ed2a844
004    sxr_slice       detailed route    +55.1     0.0        +19.8      0         0       1,601.1     ed2a844
005    qinling_sxr     mutants, RTL      --        --         --         --        --      --          ed2a844
006    qinling_sxr     global route      --        --         --         0         --      --          c932363
007    qinling_sxr     clock tree        -39.8     -3,965.7   -61.2      --        --      --          d07dbb2
008    sxr_slice       mutants, RTL      --        --         --         --        --      --          c80eff9
008    qinling_sxr     mutants, RTL      --        --         --         --        --      --          c80eff9
009    qinling_sxr     global route      -25.2     -300.9     -57.9      0         --      --          4d8e3db
010    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     c80eff9
011    qinling_sxr     tree, global rt   -182.8    -12,931.9  -100.7     0         --      --          a1f368d
012    qinling_sxr     hold after GR     -9.0      -57.9      +12.6      --        --      --          a1f368d
013    qinling_sxr     route, 1st pass   --        --         --         --        19,781  --          b2d29e6
014    qinling_sxr     hold after GR     +2.0      0.0        +16.1      0         --      --          0fa8e6b
014    qinling_sxr     route, 6th pass   --        --         --         --        776     --          0fa8e6b
015    qinling_sxr     hold after GR     +1.9      0.0        +11.8      0         --      --          4b45c3d
015    qinling_sxr     route, 64 passes  -18.3     -267.3     +2.3       --        2       4,547.4     4b45c3d
016    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     f5a0508
016    qinling_sxr     repair, tree      -42.4     -4,611.5   -26.4      --        --      --          7e4c088
016    qinling_sxr     hold after GR     -137.2    -18,573.1  -58.0      0         --      --          7e4c088
016    qinling_sxr     route, sign-off   -149.8    -22,109.2  -3.4       --        0       4,683.0     7e4c088
017    qinling_sxr     repair, tree      -44.1     -4,461.0   +12.6      --        --      --          9ced7b1
017    qinling_sxr     hold after GR     -144.2    -10,164.7  +5.5       0         --      --          9ced7b1
017    qinling_sxr     route, sign-off   -109.1    -9,260.1   +3.2       --        1       4,422.9     9ced7b1
018    qinling_sxr     route (rebuilt)   --        --         --         --        1       --          c606ddb
018    qinling_sxr     ECO repair, est.  -36.4     -2,410.9   +5.1       --        --      --          c606ddb
019    qinling_sxr     ECO routed, s-o   -155.8    -13,459.4  +4.9       --        0       4,426.4     b9857a5
020    sxr_slice       sign-off          +95.1     0.0        +14.4      0         0       1,551.1     223b030
020    qinling_sxr     hold after GR, A  -144.2    -10,164.7  +5.5       0         --      --          223b030
020    qinling_sxr     hold after GR, B  +21.3     0.0        +12.4      0         --      --          d73f641
020    qinling_sxr     hold after GR, C  +20.2     0.0        +12.0      0         --      --          d73f641
020    qinling_sxr     route, extracted  -44.0     -52.6      +6.7       --        1       --          d73f641
020    qinling_sxr     ECO routed, s-o   -6.3      -7.4       +6.7       --        0       4,429.7     c1c01ad
020    qinling_sxr     ECO routed, s-o   +0.6      0.0        +7.4       --        0       4,429.8     44c35fe
021    qinling_sxr     ECO routed, s-o   +1.1      0.0        +6.3       --        0       4,429.9     4c13999
021    qinling_sxr     GR, M7 10.8 um    -19.9     -396.9     -26.2      congest.  --      --          4c13999
022    sxr_slice       route, die 95.04  +64.9     0.0        +12.9      0         0       1,595.0     98c39c9
022    qinling_sxr     repair, tree      -35.6     -1,009.8   -29.1      --        --      --          98c39c9
022    qinling_sxr     GR, before rep.   -47.9     -393.5     -24.7      0         --      --          98c39c9
023    sxr_slice       sign-off          +64.9     0.0        +12.9      0         0       1,547.8     c22e1cf
023    qinling_sxr     repair, tree      -35.2     -1,009.0   +14.8      --        --      --          c22e1cf
023    qinling_sxr     GR, after repair  +17.0     0.0        +4.1       0         --      --          2ccaf29
023    qinling_sxr     hold after GR     +20.1     0.0        +12.4      0         --      --          2ccaf29
023    qinling_sxr     route, extracted  -20.6     -40.5      +5.9       --        4       --          2ccaf29
023    qinling_sxr     ECO routed, s-o   -19.8     -21.5      +4.9       --        0       4,423.0     2ccaf29
024    qinling_sxr     bench, RTL        --        --         --         --        --      --          5e54439
025    qinling_sxr     ECO revision      -19.8     --         +35.1      --        0       --          4a47d23
026    qinling_sxr     repair, 60 um     -71.3     -12,471.5  +20.7      --        --      --          fd23ff1
026    qinling_sxr     repair, arms      -43.1     -5,760.2   +18.3      --        --      --          fbe8729
026    sxr_slice       GR, HB cells      +49.0     0.0        +19.8      0         --      --          fd23ff1
027    sxr_slice       sign-off          +75.7     0.0        +8.0       0         0       1,542.0     0fa8263
027    qinling_sxr     repair, tree      -1.4      -1.4       +14.7      --        --      --          0fa8263
027    qinling_sxr     GR, after repair  +20.4     0.0        +12.0      0         --      --          0fa8263
027    qinling_sxr     route, extracted  -92.5     -318.2     +7.4       --        4       --          0fa8263
027    qinling_sxr     ECO routed, s-o   -13.3     -475.9     +5.6       --        0       4,422.0     0fa8263
028    qinling_sxr     ECO revision      -78.3     -121.1     +5.6       --        0       4,422.0     a0728a8
029    sxr_slice       sign-off          +69.1     0.0        +12.7      0         0       1,530.8     876c62a
029    qinling_sxr     repair, tree      -90.1     -17,658.2  +27.0      --        --      --          cb761aa
029    qinling_sxr     GR, after repair  -38.1     -4,488.2   +24.5      0         --      --          cb761aa
030    qinling_sxr     route, extracted  -78.8     -17,140.8  +9.5       --        --      --          4b16cf1
030    qinling_sxr     ECO pass 1, ext.  -75.3     -4,446.5   -11.3      --        0       --          f678336
030    qinling_sxr     ECO pass 2, s-o   -75.4     -4,453.5   +4.2       --        0       4,620.7     9f34905
030    qinling_sxr     ECO revision      -75.4     -4,453.5   +4.2       --        0       --          9f34905
031    qinling_sxr     ECO pass 2, s-o   -75.4     -4,428.0   +5.0       --        0       4,586.3     eecb796
031    qinling_sxr     ECO revision      -75.4     -4,428.0   +5.0       --        0       --          b22891e
032    qinling_sxr     ECO pass 1, ext.  -21.2     -223.7     +4.2       --        0       --          3f5bc53
032    qinling_sxr     ECO pass 2, ext.  -4.7      -65.6      +4.1       --        0       --          53a8802
032    qinling_sxr     ECO pass 3, s-o   -4.7      -65.6      +5.1       --        0       4,620.0     53a8802
032    qinling_sxr     ECO revision      -38.1     -109.8     +5.1       --        0       --          53a8802
033    sxr_slice       sign-off          +69.1     0.0        +12.7      0         0       1,530.8     2356fc6
033    qinling_sxr     repair, tree      -90.1     -17,658.2  +27.0      --        --      --          2356fc6
033    qinling_sxr     route, 29 passes  --        --         --         --        1       --          2356fc6
033    qinling_sxr     ECO pass 1, ext.  -21.2     -221.9     +4.2       --        0       --          2356fc6
034    sxr_slice       sign-off          +69.1     0.0        +12.7      0         0       1,530.8     baf5408
034    qinling_sxr     ECO pass 1, ext.  -21.2     -221.9     +4.2       --        0       --          baf5408
034    qinling_sxr     ECO pass 2, ext.  -5.6      -88.3      +3.2       --        0       --          baf5408
034    qinling_sxr     ECO pass 3, s-o   -5.6      -88.4      +5.1       --        0       4,619.9     baf5408
034    qinling_sxr     ECO revision      -38.6     -133.3     +5.1       --        0       --          dd9c383
=====  ==============  ================  ========  =========  =========  ========  ======  ==========  ========

2. History
==========

2.1 Status at run 023
---------------------

Run 023's figures come from a build made by make in an empty build folder
at commit 45bb371, which holds the flow of commits c22e1cf and 2ccaf29.
The later commits change only checks and documents. The slice was built at
4 threads, the top at 7, its detailed route at 14 and its ECO stage at 8,
and the whole sign-off of each level was run on that build. The slice is
sized from its routed area (die 95.04 um), and its routed database repeats
byte for byte (``final.odb`` SHA-256 7f573d17...). The top's route hands 4
violations to the ECO stage, which ends with none, and no step was taken by
hand.

The top's sign-off ended in SIGNOFF FAIL, with slack, clocks and
electrical failed and IR drop open. Once the first three were listed in
``signoff/pending`` they read open as well. In run 021 the top's sign-off
had read SIGNOFF OPEN, with IR drop alone open, and its setup at SS in mode
func had been +1.1 ps.

Run 021, on the 92.88 um slice, met setup (+1.1 ps), port-register skew
(21.7 ps) and slew (0.316 ns), but missed the slice's utilization (56.4%).
The slice sized from its routed area closes the utilization and, with the
wider top around it, opens the three top-level groups, each a few
picoseconds to tens of picoseconds out. Each needs a change of the ECO
stage (sizing and buffering on the long nets that it keeps) or of the
register tree, and a new route and sign-off of the top, which were not
made in run 023.

Earlier versions of the target table also carried the figures below,
which the current one leaves out.

========================  ==========================================================  =====
Target                    Figure                                                      Run
========================  ==========================================================  =====
Slice sign-off            the record group's 15 figures among the groups passed       023
Slice clock               latency 195.4 ps at SS                                      023
Slice cells, synthesis    10,741 with 4 lanes, 10,027 with 2 (estimate about 22,000)  001
Top cells, synthesis      22,955 (estimate about 14,000)                              001
Top LVS                   metal and vias traced to the pins, no device extraction     023
Top electrical            1 pin over the slew limit at TT (0.3235 ns), every          023
                          input port buffered
Top hold buffers          3,594 (3,587 after the tree, 7 after global routing)        023
Top power                 187.5 mW, slice 42.0 mW                                     023
Flat timing, func         setup -19.8 ps SS, hold +16.1 ps SS and +5.5 ps FF          023
Flat timing, shift        setup +550.0 ps SS, hold +31.0 ps SS and +8.1 ps FF         023
Skew, hierarchy           clk 452.7 to 556.3 ps at SS, pclk spread 24.8 ps at SS      023
Port-register skew, TT    55.2 ps, 35 registers over                                  023
ECO pins, base positions  outputs +100.0 ps, inputs +138.3 ps at SS, hold +13.9 ps    023
                          or more
Slice utilization         51.2% placed, core 92.88 um                                 023
Top outline               W/H 1.194                                                   023
Top scan shift            8 of the 12 chains through the slices                       023
Throughput                15.20 from the bench's ``test=workload``                    bench
Coverage, mutants         coverage from run 010 and CI, mutants from run 008          010, 008
========================  ==========================================================  =====

2.2 IR drop at the top
----------------------

Sign-off draws each slice's 42.0 mW at one row, the centre row of the
slice's M5 pin straps (0.12 um wide, 3.9 ohm per um), which makes about 6.6
of the top's 8.5 points. With M5 taken out of the same solve the routed
grid reads 1.94%, and the top's own load alone 2.12%, worst under the
keep-out (run 021). M7 straps 10.8 um apart bring those to 1.20% and 1.41%
(sign-off's figure 6.08%), but the top with them ended global routing in
congestion, in run 017 and again in run 021. These readings were taken
against the earlier limit of 1.5% at the top.

2.3 ECO stage
-------------

The ECO stage cannot use OpenROAD's setup repair on the extracted top,
which stops with signal 11 in the global router at its first move (run
020). The stage sizes up the slow drivers on the near-failing paths, and
the drivers over the slew limit, itself.

2.4 Runs 017 to 023
-------------------

Run 017 changed the flow as follows against run 016. The top's register
tree is parted by the regions between the slices (spine, channel, pocket)
under one register root, because run 016's tree drove the pocket's leaves
from the vertical channel across slice 3 (150 ps of wire). The spine's
outermost row is left out over each slice, so no rail lies on a slice's
edge (run 016's 4 shorts) and the outer rails meet M5 straps (run 016's
VSS drop was 31.8%). The pclk leaf buffers move to their flops. Repair on
global routing legalizes a buffer stranded over a slice and splits only
nets over 300 um, which ends run 016's builds that stopped at DPL-0036. The
ECO stage leaves a sizing or pin swap out of the routed copy.

Run 018 (commits c606ddb to 8f73158) turned the top's ECO stage into a
repair of the routed database on parasitics extracted in a session of its
own, with every placed cell locked, the route stage's fill put back, and
only the changed nets routed again. The route stage hands the ECO stage up
to 20 violations instead of failing. The route stage rebuilt by make gave
run 017's routed database byte for byte (SHA-256 9a2440e9...).

Run 019 (commits 3966f4f to 0e6d635) finishes the ECO stage's detailed
route. Read back by the router, the untouched routed top showed 1,490
violations that no pass mended, 1,486 of them on clock nets, whose tree
rule (double spacing) the router measured against the cells' own M1 and
the rails. The stage now takes that rule off every clock net that keeps
its wire. It routes in rounds, each in a session of its own, because a
second router run in one session repeated the first's result. The nets
that a round leaves with a violation, or with a pin without an access
point, get fresh guides in the next. Round 1 ended with 72 violations after
10 passes, round 2 with none. Input ports that run straight to a slice pin
get a buffer too (10 in all), which sign-off's port-buffer check now
passes.

Run 020 (commits d73f641 to 44c35fe) gives the top's global router the 10%
of nets with the worst slack first, on layers chosen by their resistance
(``-critical_nets_percentage 10 -resistance_aware``), and splits nets at
90 um in repair after the tree. Setup at SS on global routing went from
-137.8 to -29.9 ps before repair and to +20.2 ps after it. The hold stage
after global routing added 13 buffers instead of 925, and the extracted
route read -44.0 ps (run 017: -109.1 ps). After the ECO stage the top reads
+0.6 ps (run 019: -155.8 ps). The ECO stage keeps every net whose pins span
80 um or more (with up to 8 loads) out of repair, because a changed long
net was judged on a placement estimate far below its new route (run 019).

Run 021 (commit 4c13999) sizes up the drivers that ``repair_design`` leaves
over the slew limit in the ECO stage, the INVx1 on ``core1_evt_weight[10]``
among them, which closes the electrical group. It reads the IR drop apart
with sign-off's own solver (``runs/021_ir_grid.tcl``).

Run 023 (commits c22e1cf and 2ccaf29) sizes the slice from its routed cell
area (growth 1.29, side rounded to the nearest 2.16 um), which brings its
routed utilization from 56.4% to 53.8%. It calls hold repair after the tree
a second time while a corner misses hold, which took the top from -30.4 to
+20.5 ps at SS. On global routing it holds nets routed more than 24 um from
any row out of repair, because repair had put buffers over the slices where
no row lies within the legalizer's reach (DPL-0036, run 022). The top's
outline grows to 241.488 x 202.230 um.

2.5 CI and repeatability
------------------------

``make ci`` on a clean clone of aefad9a with an empty HOME passed 7 of 7
in 411 s at 8 threads, and one of 45bb371 in 428 s beside the top's build
at 7 threads. Earlier clean clones passed 7 of 7 in 400 s (4fc4b00) and
377 s (f1df39c).

Run 016 built the top at 8 threads and its detailed route at 12. The
slice's placed, tree and repaired databases repeat byte for byte, its
global routing repeats its figures but not its bytes, and its route from
it came out the same again (last in run 020, from synthesis in an empty
build folder). The top's stages up to the tree came out the same at 8
threads as at 4.

Run 033 built both levels by make in an empty build folder on another
machine, at the flow's thread counts: the slice's sign-off figures, the
top's repair after the tree and the violations after each of the top's
route passes that run 029 recorded all came out as in run 029.
