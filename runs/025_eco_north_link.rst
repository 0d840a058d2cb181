.. ============================================================================
.. 025_eco_north_link.rst   North link ECO on the routed top of run 023
.. ============================================================================

=================================================
Run 025: The north link ECO on the routed top
=================================================

The next stepping's north neighbour is larger, so the 68 pins of the north
mesh link move to the east half of the north edge, west of the keep-out,
and the link's input and output delays tighten from 40% to 52% of the core
clock (488 ps) in mode func. Both revisions ship. The ECO is made by
``make eco`` on the base revision's final database (``ECO_BASE``, by
default the flow's folder of the top), with the clock tree, the slices,
every cell's place and the logic kept. This run takes run 023's routed top
as the base, copied before the next base build began, and was made at 4
threads (``ECO_THREADS=4``) into a development folder.

1. What the ECO does
====================

``eco/eco_north_link.tcl`` places the pins, picks spare buffers and routes
the changed nets; ``flow/scripts/finish.tcl``, ``flow/scripts/stream.tcl``
and ``eco/eco_timing.tcl`` then give the final database, netlist, GDS,
SPEF and timing reports, each as a stage with a content stamp. The new
budgets are ``eco/qinling_sxr_eco.func.sdc``, read after the base
revision's functional constraints, whose north link delays it replaces.

The pins take the slots that the ECO pin timing of design review DR-7
used: every fourth M7 track clear of the supply straps, from the die's
centre line to the keep-out, spread evenly. The step is the flow's
``pin_step_tracks``, which is four in run 023's settings and three in
those of the next base. The order along the edge is given in the following
table. The outputs stand nearest the north port
registers at the top of the north channel (x 95 to 105 um), because their
setup margin at the ECO pins was the smaller (DR-7: +61.4 ps against
+103.2 ps). Each direction keeps the flit bits in order, then valid, then
credit, so that the wires leave the channel in the order of the pins and
do not cross along the north edge.

=======  ===========================  ====  ==========================
Slots    Ports                        Dir   x (um), west to east
=======  ===========================  ====  ==========================
1-32     ``mesh_n_out_flit[0:31]``    out   122.448 to 158.032
33       ``mesh_n_out_valid``         out   159.056
34       ``mesh_n_in_credit``         out   160.080
35-66    ``mesh_n_in_flit[0:31]``     in    161.104 to 195.152
67       ``mesh_n_in_valid``          in    196.176
68       ``mesh_n_out_credit``        in    197.200
=======  ===========================  ====  ==========================

The script reads the pins back and stops if one is not east of the pin
before it, off the north edge or beyond the keep-out's west edge (x
200.448 um). Seen failing once, with ``mesh_n_out_flit[5]`` moved back to
x 100 um in a scratch copy: ``eco: pin mesh_n_out_flit[5] at x 99.968 um
is out of order or off the east half``.

An output whose placement-estimated slew at the pin exceeds 200 ps at SS,
or whose setup slack at SS lies below 40 ps, is driven through the spare
BUFx8 (then BUFx4) nearest its driver, among the 112 spare cells at the
top of the north channel. On run 023's top no output met either rule (worst
slack +80.4 ps on ``mesh_n_in_credit``, worst slew 154.2 ps on
``mesh_n_out_flit[7]``), so no spare was used and no cell was added. The
68 nets lost their wires and were routed again by the global router beside
every other net's wires (6,030 um in all) and then by the detailed router
in one round of a session of its own, as in the base revision's ECO stage.

.. code-block:: text

   Stage (4 threads)          Time (s)   Figures
   eco_route                  2,039      68 pins moved, 0 spares, 68 nets routed again;
                                          passes 0 to 3: 197, 8, 5, 0 violations
   final                         10      29,140 cells, 3,594 hold buffers (as the base)
   stream                         9      final.gds
   eco_timing_func              111      extraction, final_func.spef
   eco_timing_shift              87      extraction, final_shift.spef
   base_timing_func             106      the base revision at the ECO's budgets

2. Margin on the moved ports
============================

Both revisions are timed on their extracted layouts with the ECO's
constraints (``base_timing_func.txt`` and ``eco_timing_func.txt``), so the
base column is the margin that the base revision would have at the 52%
budgets. The worst slack at the north link's ports is given in the
following table.

=======  =======  ==============  ==============  ==============  ==============
Corner   Ports    Setup, base     Setup, ECO      Hold, base      Hold, ECO
=======  =======  ==============  ==============  ==============  ==============
SS       inputs   +143.2 ps       +102.5 ps       +57.6 ps        +84.1 ps
SS       outputs  +71.5 ps        +69.1 ps        +89.0 ps        +91.2 ps
TT       inputs   +228.0 ps       +196.2 ps       +31.3 ps        +51.5 ps
TT       outputs  +153.6 ps       +153.4 ps       +60.4 ps        +62.3 ps
FF       inputs   +273.5 ps       +247.3 ps       +18.8 ps        +35.1 ps
FF       outputs  +201.0 ps       +200.7 ps       +43.7 ps        +45.6 ps
=======  =======  ==============  ==============  ==============  ==============

The longer input wires cost 40.7 ps of setup at SS and give hold 16 to 27
ps more. The outputs' worst slack at SS falls by 2.4 ps, from
``mesh_n_out_valid`` at its base pin to ``mesh_n_in_credit`` at slot 34,
whose path runs from the core reset synchronizer through ``place573``
(BUFx6f), with 44.4 ps of slew at the pin. The worst pin slew on the link
is 87.0 ps (base: 109.5 ps), and no north net is among the slew
violations. The design's worst setup at SS is unchanged at -19.8 ps, on
the south link's absent-link count, which is the base revision's open
miss.

.. code-block:: text

   eco_timing_func.txt, worst input path at SS
     488.0  966.4 v input external delay
      31.3  997.8 v mesh_n_in_flit[12] (in)
                    7 hold buffers (BUFx2), 197.4 ps
       0.1 1195.3 v u_mesh_n.pin_flit[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

3. Cells counted
================

``make eco-count`` runs ``tests/eco_count.tcl``, which reads both final
databases in one OpenROAD session and counts every cell other than fill,
decap and taps that is added, removed, resized, moved or rewired (a spare
taken into use), against ``ECO_COUNT_LIMIT`` (3%) of the base revision's
cells:

.. code-block:: text

   Cells of the base               29146
   Cells added                         0
   Cells removed                       0
   Cells resized                       0
   Cells moved                         0
   Cells rewired                       0
   Cells changed                       0  0.00 % of the base, limit 3 %  PASS

It was seen failing on a doctored database, the base with 900 buffers each
moved one site (``Cells moved 900 ... 3.09 % of the base, limit 3 %
FAIL``, exit 1), and on a missing file (``eco_count: cannot read ...
FAIL``).

4. Sign-off
===========

``signoff run signoff/qinling_sxr_eco.toml -j 4``, with ``eco_out``,
``base_out`` and ``slice_out`` set to the development folders.
The ``[frozen]`` table, started from the base revision's final database,
keeps the ports, logic, clock tree, placement and outline, and passed 5
of 5. The ``[[timing.port]]`` entry for ``mesh_n_*`` at 52% in mode func
passed in the sdc group (21 of 21).

.. code-block:: text

   SIGNOFF FAIL qinling_sxr_eco (not signed off): 24 passed; failed: rtl, ir, slack,
   clocks, electrical, levels, record; not applicable: antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

Slack, clocks and electrical fail as the base revision does, with the same
items: setup -19.8 ps at SS on ``inc_absent[2]``, port-register skew 71.6
ps at SS and 55.2 ps at TT, and the same 15 pins over 0.32 ns at SS (worst
``wire4747/A``, 0.372 ns). ``_34572_/A1``, on a net from ``u_slice2``'s
output pin under the new M6 routes, reads 0.3635 ns against 0.3624 ns in
the base. Gate-level simulation of the bench, which checks the link's
latency, passes on the ECO's netlist. The other four failures do not come
from the ECO:

- rtl: the RTL gained the third pclk stage on the acknowledge (commit
  5e54439) after run 023, whose netlist the ECO keeps.
- levels: the slice was rebuilt for the next base while this run was
  made, so no slice sign-off has judged run 023's slice GDS any more.
- ir: the feed file now lists the next base's feed points (commit
  0fa8263), which miss run 023's M7 straps (``['M7', 15.44, 5.4] lies on no
  wire of VDD``).
- record: ``runs/signoff.csv`` has no row for ``qinling_sxr_eco`` yet.

The figures of both revisions are given in the following table (the base
from run 023's sign-off, the ECO from this run).

=================================  =========================  =========================
Figure                             Base (run 023)             ECO (run 025)
=================================  =========================  =========================
Setup func SS / TT / FF (ps)       -19.8 / +132.8 / +195.6    -19.8 / +131.6 / +194.3
Hold func SS / TT / FF (ps)        +16.2 / +10.1 / +4.9       +16.2 / +10.1 / +5.5
Setup shift SS / TT / FF (ps)      +450.0 / +596.1 / +662.9   +450.0 / +596.1 / +662.9
Output setup at SS (ps)            +19.3                      +19.4
Port-register skew SS (ps)         71.6, 95 of 958 over       71.6, 95 of 958 over
Clock skew, latency SS (ps)        98.4, 447.7                98.4, 447.7
Clock slew TT (ps)                 45.2                       45.2
Worst slew SS (ns)                 0.372, 15 pins over        0.372, 15 pins over
Placed cells                       29,140                     29,140
Wire length (um)                   335,746                    339,713
M6, M7 wire length (um)            55,119, 47,525             58,597, 48,206
Vias                               393,029                    393,137
Cells added, moved, resized        --                         0, 0, 0
Nets routed again                  --                         68
DRC beyond the stock rules         0                          0
LVS                                pass                       pass
North pins                         x 98.9 to 119.6 um         x 122.4 to 197.2 um
North budget                       40% (375 ps)               52% (488 ps)
=================================  =========================  =========================

The hold at FF and the 1.2 to 1.3 ps at TT and FF come from the register
that the constraints' mean clock arrival takes as the ports' reference
(``u_inject2.pin_flit[15]`` in place of a ``u_events1`` register, 1.4 ps
later at FF), since the mean moved by less than 0.01 ps. The worst hold at
FF in the base, +4.9 ps from ``core1_evt_ready[0]``, reads +6.2 ps after
the ECO.
Power and the static drop are not compared: with the levels check failed,
sign-off left the slices' own power out of the ECO's 19.6 mW (base:
187.5 mW with it).

5. Own checks
=============

The checks of ``tests/checks.mk`` and the floorplan check were run on the
ECO's folder, each by hand with the variables given, since their make
targets read the flow's folder of the top.

.. code-block:: text

   Check                                Result
   eco-count (tests/eco_count.tcl)      0 of 29,146 cells changed, limit 3%, PASS
   scan shift (CHECKPOINT, CHAIN_REPORT) 12 chains of the ECO's final.odb, 0 failing, PASS
   floorplan (CHECK_DB)                 every item passes but pins/north: 68 misplaced,
                                        the north link, judged by the base rule (west half)
   flat timing func SS                  setup -19.8 ps (TNS -21.5), hold +16.1 ps, FAIL
   flat timing func FF                  setup +204.9 ps, hold +5.5 ps, PASS
   skew func SS, clk / pclk             spread 103.6 ps, FAIL / 24.8 ps, PASS

Flat timing and the skew check read the ECO's sign-off netlist and
parasitics with the two functional SDC files, from a scratch copy of
``tests/flat_load.tcl`` that reads a list of constraint files. The slice's
netlist and parasitics were those of the slice built for the next base,
since run 023's had been replaced by then, so these figures show that the
checks run on the ECO, and repeat the base revision's misses, rather than
judge it.

6. Not checked, and what failed
===============================

- The ECO stage's stamp changed when the flow's settings were committed for
  the next base (commit fbe8729, ``pin_step_tracks`` 3), and a rebuild
  that make then began was stopped. It had overwritten the stage's log and
  summary, whose figures above were read before. The stage was then made
  again by make at commit 2eabe93 with those settings, into a second
  folder: pins at x 122.256 to 197.520 um in the same order, no spare, one
  round, 0 violations in 2,130 s, and 0 cells changed. The north outputs
  read +69.4 ps and the inputs +102.3 ps of setup at SS, hold +35.1 ps or
  more. That database was not signed off.
- No output met the spare-buffer rule, so no spare was routed. With the
  margin raised to 100 ps in a scratch settings file, the script took two
  BUFx8 spares (for ``mesh_n_in_credit`` and ``mesh_n_out_valid``), rewired
  each driver to a new net into the spare and the spare to the port's net,
  left every tie cell with loads, and gave both nets guides in global
  routing. That database was not routed in detail.
- Flat timing and skew were run with another build's slice (section 5).
- The floorplan check judges the north link's pins by the base revision's
  rule and fails on all 68.
- The drc group ran on 105 of the die's 525 windows.
