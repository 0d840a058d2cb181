.. ============================================================================
.. 029_reset_faults_rebuild.rst   Three RTL faults, timed reset levels, rebuild
.. ============================================================================

=====================================================================
Run 029: Three RTL faults, timed reset levels and a rebuild
=====================================================================

Three faults of the RTL and an untimed path of the constraints were mended
together, and both levels were rebuilt by make from an empty build folder
and signed off again.

Faults and tests
================

The three faults and the runs of the bench that show them are given in the
following table. Each run fails on the RTL of commit 4cc11d7 and passes
from commit 876c62a on.

.. code-block:: text

   Rule                                      Mend                                   Run          Before
   Interface 1.6: apb_pready low while       response gated with the APB reset      resets       12 errors
     presetn is asserted                       level after its register
   Specification 4.6: no send and no read    send and read gated with the discard   mc_ring      1 error
     at the edge that discards the slot
   Interface 2: bit 1 of cfg_word ignored    staging word decoded from bit 0 for    sim-slice    4 errors
     for a descriptor                          a descriptor

``resets`` ends with eight trials in which ``presetn`` falls between a
quarter and three quarters into the response cycle of a read of ID or a
write of DATA0 (also ``test=apb_reset``). ``mc_ring`` ends with core 2
taking events again at eight edges around the tick edge that discards its
slot, and holds the discard counter against the events delivered (also
``test=drain_discard``). Before the mend the case one edge before the tick
sample sent the last group at the discarding edge:

.. code-block:: text

   ERROR: drain_discard, ready at X-1: slot 6 discarded at edge 9042, yet core 2 took 28 events,
          the last group at edge 9045 with tick 6

After it, five cases end undiscarded with 28 events and three discarded
with 24. The descriptor rule needs the slice's own pins, which the top's
engine never drives with word 2, and sign-off's bench may not reach inside
the design, so it is checked by the slice testbench ``tb/sxr_slice_tb.sv``
(``make sim-slice``, also in ``make sim`` and CI):

.. code-block:: text

   slice 0 descriptor 40 word 0 reads 9dd29128 after writes of word 2 (31092cb3)
   and word 3 (ff5c4950), 31092cb3 expected

Sign-off's bench keeps its twelve runs. Mutants: 29 of 30 caught (96.7%),
control 19 of 20, with the same two survivors as run 024; coverage 99.3%
of lines and 98.1% of branches at the top, 100% and 100% in the slice.

Reset levels between the domains
================================

Each domain's reset level reached the other domain's two-flop synchronizer
from the reset synchronizer's last stage, so its assertion passed that
stage's clear arc, which OpenSTA does not trace unless preset and clear
arcs are enabled. The constraints bound the path by one core cycle, but
nothing timed it. Each reset synchronizer now gives a second output, its
last stage gated with its own pin, and the other domain's synchronizer
takes that. The assertion is a data path from the pin, bounded by
``set_max_delay 937.2 -ignore_clock_latency`` from ``rst_n``, and by a new
line from ``presetn`` into ``clk``. The release still waits for the reset
synchronizer.

Two attempts came first. The pin alone into the first stage left that
stage with only an unclocked arrival, which the flow's constraint check
stops on (``check_setup found unconstrained or unclocked logic``, 2
endpoints), although sign-off's early run passed it. The muxed reset level
gated with its pin let synthesis merge the test bypass mux with the gate:
the pin then reached the whole core reset tree in mode func, and the top's
setup after the tree read -177.0 ps, with paths from ``rst_n`` through the
reset fan-out. The level now leaves the bypass out.

On the synthesized netlists, with the functional constraints at SS:

.. code-block:: text

   RTL of 4cc11d7:   rst_n into pclk    No paths found.
                     presetn into clk   No paths found.
   RTL of run 029:   rst_n   -> u_config.u_core_reset_sync.stage1/D   893.3 ps slack
                     presetn -> u_config.u_apb_reset_sync.stage1/D    893.3 ps slack
                     (each pin's other endpoints: its own synchronizer's
                     clear pins and the bypass gate, held by case analysis)

On the top's hold-stage database of run 029, with the placement estimate
at SS:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_config.u_core_reset_sync.stage1$_DFF_P_ (clocked by pclk)
       23.3   23.3 v rst_n (in)
       40.5   63.8 v wire5735/Y (BUFx10_ASAP7_75t_L)
       35.8   99.6 ^ _39013_/Y (INVx1_ASAP7_75t_L)
       13.3  112.9 v _39014_/Y (NOR2x1_ASAP7_75t_L)
             112.9   data arrival time
      937.2  937.2   max_delay
             804.4   slack (MET)

   Startpoint: presetn (input port)
   Endpoint: u_config.u_apb_reset_sync.stage1$_DFF_P_ (clocked by clk)
              54.8   data arrival time
      937.2  937.2   max_delay
             858.8   slack (MET)

The flat-timing check now reports both paths in mode func and fails if
either is missing. It needs the top's sign-off parasitics, so it has not
run on run 029.

Rebuild
=======

Both levels were built by make in an empty build folder, the slice at 4
threads, the top at 7, its detailed route at 14 and its post-route stage
at 8. The slice's stages repeat from commit 876c62a on, since its RTL has
not changed after it and the reset synchronizer's new output is not used
in the slice.

The slice passes sign-off (SIGNOFF PASS, 28 groups, 6 not applicable). Its
figures against run 027 are given in the following table.

.. code-block:: text

   Slice, sign-off                 Run 027                Run 029
   Setup SS / TT / FF              +75.7 / +217.9 / +247.8   +69.1 / +214.1 / +248.1 ps
   Hold SS / TT / FF               +39.5 / +25.2 / +8.0      +39.9 / +25.1 / +12.7 ps
   Clock latency, skew, SS         196.8, 16.5 ps            185.9, 35.0 ps
   Port-register skew, SS          7.4 ps                    19.3 ps
   Static drop VDD / VSS           0.36 / 0.48%              0.43 / 0.55%
   Cells at synthesis, placed      10,741, 12,798            10,521, 12,662
   Utilization                     53.7%                     53.6%
   Power, TT workload              42.0 mW                   41.9 mW
   Worst slew, SS                  --                        0.309 ns (limit 0.32)

The top's stages up to global routing gave the figures below at SS, with
the flow's own estimates (placement, then global routing).

.. code-block:: text

   Top, run 029                       Setup WNS   Setup TNS    Hold (SS)
   Tree, before repair                -120.2 ps   -31,429 ps   -93.9 ps
   Tree, after repair                 -90.1 ps    -17,658 ps   +27.0 ps
   Global route, after repair         -38.1 ps    -4,488 ps    +24.5 ps
   Run 027, global route, for scale   +20.4 ps    0            +12.0 ps

Global routing ended with no overflow after 47 extra iterations. The worst
paths run, as in run 027, from the crossbar's grant registers at the
crossing to the pocket (``u_inject3.skid_flit``, ``head_flit``): after the
tree, launch 519.7 ps late and capture 447.0 ps early at SS. Both arms
part near the root, so each path loses the 5% derate on some 450 ps of
latency. The post-route stage now delays the capture clocks of such
registers where the paths that they launch have room (at most four BUFx4,
5 ps kept; commit cb761aa), and puts a repeater halfway along long nets
whose far loads are still over the slew limit (commit 3778a70). On the
hold-stage database with the placement estimate, the delay step put 282
buffers on 115 groups of registers and took setup TNS from -17.5 to
-3.8 ns, which hold repair must then answer.

The whole post-route stage, without its extraction and detailed routing,
was run on the hold-stage database with the placement estimate: it took
the delay step (282 buffers), repair and hold repair to the placed
database without an error, with setup TNS at SS from -17.5 to -3.8 ns and
hold at SS from -73.1 ps after the delay step to +16.0 ps after hold
repair (FF +5.0 ps).

Detailed routing of the top was slower than in run 027. The violations
after each pass and the time the passes took are given below.

.. code-block:: text

   Pass            0        1      4     9     10    11    12    13    14    15
   Violations      20,125   5,712  668   78    66    64    64    22    22    22
   Minutes         13.1     16.3   8.4   5.5   20.6  21.7  19.8  14.8  2.4   3.5

Passes 10 to 12 ran mostly on one thread. The route ended after 12,124 s
with at most 20 violations, which it hands to the post-route stage. That
stage ran at 14 threads, not the flow's 8, so that it could end within
this session. Its summary, on the extracted routes at SS and FF:

.. code-block:: text

   Post-route stage                Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair  SS    -78.8 ps    -17,140.8    +19.8 ps   0
                             FF    +193.0      0            +9.5       0
   After capture clock delay SS    -78.6       -1,147.5     -71.6      -6,831.8
                             FF    +193.0      0            -48.4      -6,173.4
   After hold repair         SS    -78.6       -1,146.6     -58.6      -601.8
                             FF    +193.0      0            -43.1      -1,002.7

   route eco: 350 delay buffers ahead of 147 groups of capture registers,
              16 failing registers left as they are
   route eco: 658 nets of 80 um or more and 1168 cells on them kept
   route eco: 8 repeaters on long nets over the slew limit

The delay step took setup TNS down by a factor of fifteen, but hold repair
left the delayed registers short: ``head_flit[206]`` at -37.3 ps at FF on
the placement estimate of the stage's placed database, with ``head_flit``
and ``u_inject3.skid_flit`` data and scan inputs behind it. Their short
paths arrive over the long nets that the stage keeps untouched through
hold repair, so repair could not buffer them. Hold repair must run with
those nets open, or the delay must be limited by each register's hold
slack, before the step can stay in the flow. The worst setup endpoint was
one that the step refused (more than four buffers short).

The stage was still routing when this record was written, so the final
database, the top's sign-off, the flat-timing check and the north link
ECO on the new base were not run in this run. The top's last complete
layout and sign-off stay those of runs 027 and 028.

What failed or went unchecked
=============================

- The top of run 029 has no routed database, no sign-off and no hand-off
  views.
- The delay step of the post-route stage, on run 029's extracted top, left
  hold at -58.6 ps (SS) and -43.1 ps (FF) after hold repair; the stage had
  not ended, and nothing after it ran.
- The flat-timing check's new report of the reset-level paths has not run
  on a layout; the paths were timed on the synthesized netlist and the
  hold-stage database instead.
