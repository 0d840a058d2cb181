.. ============================================================================
.. integration.rst   Integration of the hardened top into the chip
.. ============================================================================

=========================
Qinling-SXR Integration
=========================

The top level ``qinling_sxr`` is delivered as a hard macro in ASAP7, routed
on M1 to M7, with its four ``sxr_slice`` partitions inside it. It runs its
core clock ``clk`` at 937.2 ps (1.067 GHz) and its APB clock ``pclk`` at
10 ns. Two revisions are delivered. The base revision is the layout of the
Qinling-SXR Specification, section 7.2. The ECO revision moves the north
mesh link's pins to the east half of the north edge and gives them 52% of
the cycle, and changes nothing else that the chip sees.

Every figure below names the run that made it. The layout figures come
from the final databases of run 032 for the top and of run 029 for the
slice, which carry the supply grid of the Qinling-SXR Specification,
section 8, and the clock tree of its section 10. In run 032 the post-route
stage repaired run 029's routed top, and the ECO revision was made on
that top. The views of both revisions were written from these databases,
and they replace the views of release 1.0 (runs 027 and 028). In these
runs the slice passed sign-off and neither revision of the top did. Both
revisions of the top fail the slack group alone (section 10).

1. Hand-off views
=================

1.1 Files
---------

``make handoff`` writes the views of both levels of each revision from the
final databases, under ``build/handoff/base/`` and ``build/handoff/eco/``,
one folder for each level. Each folder holds a manifest with the sources'
SHA-256 and the clock figures of section 5.2, and a SHA256SUMS file. The
files of each level are given in the following table, with ``NAME`` the
level and ``C`` the corner (SS, TT or FF).

=============================  ======================================================================
File                           Contents
=============================  ======================================================================
``NAME.gds``                   layout, as streamed by the flow
``NAME.lef``                   abstract with the pins, every layer used closed over the outline
``NAME_C.lib``                 timing model of the functional mode at corner C
``NAME.v``                     netlist without fill, decap and tap cells, for simulation and timing
``NAME_physical.v``            netlist with every cell and the supply connections
``NAME_C.spef``                extracted parasitics
``NAME_MODE_C.sdc``            constraints of mode MODE (``func`` or ``shift``) at corner C
=============================  ======================================================================

Each timing model is written in a session with its corner alone loaded,
from the functional constraints without any ``set_driving_cell``, so that
no driving cell enters the model's arcs. The constraints stand alone. The
port budgets, which the committed constraints count from a register's
clock arrival, are written as numbers that include that arrival at the
corner named, and each bound set with ``-ignore_clock_latency`` (the
resets' and the crossings') is repeated at the end of the file for the
ports whose delays include it. Each file is checked against the committed
constraints, port by port, in a session of its own. In the hand-off
written from run 032's top and run 029's slice, which covered both levels
of both revisions, no setup or hold slack of any port differed by more
than 0.050 ps in either mode at any corner (1,726 port slacks compared at
the top and 392 at the slice, for each mode and corner).

1.2 Revisions
-------------

The revisions are given in the following table.

==========  ===========================================================  ==========================
Revision    Change                                                       North link budget
==========  ===========================================================  ==========================
base        none                                                         40% (375 ps)
ECO         the 68 north mesh pins moved to the east half of the          52% (488 ps)
            north edge, beside the keep-out, with the clock tree, the
            slices and every other pin unchanged
==========  ===========================================================  ==========================

The slice is the same in both revisions, and its views are written for
each from the same database.

2. Outline and layers
=====================

2.1 Outline
-----------

The top is a rectangle with its origin at the lower left corner. Its
outline and keep-out are given in the following table (run 032).

==========================  =========================================================
Item                        Value
==========================  =========================================================
Die                         241.488 x 202.230 um (48,836 um2)
Keep-out, north-east        x 200.448 to 241.488 um, y 107.190 to 202.230 um
                            (41.040 x 95.040 um, 7.99% of the die)
Slice                       95.040 um square, four placements
==========================  =========================================================

The keep-out is reserved for the tile's process and thermal monitor. It
holds no cell and no wire of the top, and it is closed to routing on every
layer, M8 and M9 included, in the abstract.

2.2 Layers
----------

The layers used are given in the following table.

=======  =================================  ====================================================
Layer    Slice                              Top
=======  =================================  ====================================================
M1, M2   cell pins and rails                cell pins and rails, closed over the slices
M3       signal pins on the spine side      routing
M4, M5   routing, M5 supply pins            routing, M5 straps in the top's own areas
M6       not used                           routing, west and east pins, supply straps
M7       not used                           routing, north and south pins, supply pins
M8, M9   not used                           not used
=======  =================================  ====================================================

The abstract closes M1 to M7 over the whole outline, so the chip may
route over the top on M8 and M9 only, outside the keep-out.

3. Pins
=======

3.1 Sides and order
-------------------

Signal pins are 0.032 x 0.192 um, on every third track of their layer
that the supply straps leave free. The sides are given in the following
table (base revision, run 032).

=======  =====  =====  =====================================================================
Edge     Layer  Pins   Ports, in order
=======  =====  =====  =====================================================================
North    M7     161    APB, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``tick`` over the north
                       channel, then the north mesh link toward the centre line
South    M7     94     ``scan_en``, ``test_mode``, ``scan_in``, the south mesh link in the
                       south channel's mouth, ``scan_out``
West     M6     304    core 0 along slice 0, the west mesh link at the spine, core 1
East     M6     304    core 2 nearest the spine, the east mesh link, core 3, below the keep-out
=======  =====  =====  =====================================================================

The position of every pin is given by the generated pin tables, one for
each edge of each revision (*North edge, base revision*, *North edge, eco
revision* and so on), read from the final databases of run 032's top and
of its ECO revision. Every pin stands where it stood in runs 027 and 028.
North and south pins are ordered from west to east, west and east pins
from north to south. The north neighbour takes the table *North
edge, eco revision*, the south neighbour *South edge*, the west neighbour
and cores 0 and 1 *West edge*, and the east neighbour and cores 2 and 3
*East edge*.

3.2 North edge of the ECO revision
----------------------------------

In the ECO revision the 68 north mesh pins lie on M7 in the east half of
the north edge, between the centre line and the keep-out, in the order of
the table *North edge, eco revision*, from x 122.256 to 197.520 um. The
APB, clock, reset and tick pins keep their base positions.

In run 032 the ECO was made on that run's routed top, with two cells
rewired (``place590`` and the spare ``spare_BUFx8_ASAP7_75t_L_1``) and
none added, removed, resized or moved. The margins of the north link with
the 52% budgets, setup at SS and hold at FF, are given in the following
table, beside those of run 025 on run 023's top. The figures of run 032
are sign-off's, from the worst path that it reports at each endpoint; the
ECO stage's own timing of the north ports reads +87.2 ps, -38.1 ps and
+39.1 ps.

=================================  ===========  ===========  ==============
Revision                           Inputs       Outputs      Hold at FF
=================================  ===========  ===========  ==============
ECO on run 032's top (run 032)     +87.4 ps     -38.3 ps     +38.8 ps
ECO on run 023's top (run 025)     +102.5 ps    +69.1 ps     +35.1 ps
=================================  ===========  ===========  ==============

Two outputs miss, ``mesh_n_in_credit`` by 38.3 ps and ``mesh_n_out_valid``
by 6.2 ps, as sign-off reads them. Both are cleared by the core reset
after their registers, so their paths start at the reset synchronizer's
last stage, ``u_core_reset.stage2``, and run through the reset's fan-out
buffers to the moved pins. The credit's gate hangs on ``place2492``, a
BUFx2 with ten loads, and reaches its pin through four buffers, the last
a spare BUFx8. The worst input path is ``mesh_n_in_flit[12]`` into
``u_mesh_n.pin_flit[12]``, and the worst hold path ``mesh_n_out_credit``
into ``u_switch.credit_pin[0]``.

4. Power
========

4.1 Supply pins and the chip grid
---------------------------------

Every supply is 0.7 V nominal on one domain, with the nets ``VDD`` and
``VSS``. The grid's straps are given in the following table. The pitch is
that of each net's straps, and a ``VDD`` and a ``VSS`` strap stand side by
side at each pitch.

=====  ======  ========  ========  ===============================================
Layer  Level   Width     Pitch     Use
=====  ======  ========  ========  ===============================================
M5     slice   0.312 um  2.976 um  supply pins of the slice, north to south
M6     top     0.544 um  5.4 um    west to east, crossing the slices' M5 pins
M7     top     0.544 um  10.8 um   supply pins of the top, north to south
=====  ======  ========  ========  ===============================================

The top's supply pins are its 22 M7 straps of each net, which run over the
whole die outside the keep-out. The three easternmost straps of each net
stop below the keep-out. The chip's grid must meet every M7 strap of each
net along rows 10.8 um apart, the first row 5.4 um above the die's south
edge. This gives 19 rows and 391 feed points a net, because the three
straps below the keep-out are met on the lowest 10 rows only. The straps'
positions and the feed rows are given by the generated table *Supply pins,
base revision*, which is read from the final database and from the feed
points of the sign-off configuration. The ECO revision has the same supply
pins (*Supply pins, eco revision*).

The abstract also carries the ends of the M1 and M2 rails and of the M6
straps at the die's edges as shapes of the supply pins (about 220 on each
of M1 and M2 and 57 or 58 on M6, for each net). They are not feed points,
and the static drop of section 4.2 assumes that the top is fed on its M7
straps alone.

4.2 Static drop
---------------

The specification's 3% static drop of each rail is shared out as given in
the following table, with sign-off's figures of run 029 for the slice
and of run 032 for the top.

==========  ============  ===================================================  =====
Level       Share         Measured                                             Run
==========  ============  ===================================================  =====
Slice       1.0% (7 mV)   VDD 0.43%, VSS 0.55% (3.82 mV on VSS)                029
Top         2.0% (14 mV)  VDD 1.29%, VSS 1.25% (9.04 mV at ``u_slice3``)       032
==========  ============  ===================================================  =====

The two drops add. The top's figure is solved with ideal supplies at the
391 feed points of each net and with each slice's load drawn on the centre
row of its M5 pins. The chip's own drop up to the feed rows comes on top
of both shares.

4.3 Power
---------

Power at TT over the bench's workload (``test=workload``, seed 1, 12,433
ns) is given in the following table. Each memory macro is counted at the
specification's 1.5 mW. The top's 188.0 mW is 269 mA on each rail, 60 mA
of it into each slice, since sign-off counts each slice at the 41.9 mW of
its own run.

==============================  ==========  =====
Level                           Power       Run
==============================  ==========  =====
Slice, alone                    41.9 mW     029
Top, with its four slices       188.0 mW    032
==============================  ==========  =====

5. Clocks
=========

5.1 Clocks and modes
--------------------

The clocks are given in the following table. ``clk`` and ``pclk`` are
asynchronous to each other, and ``clk`` must be at least three times as
fast as ``pclk``.

========  ==========  ========  =========================================
Clock     Mode        Period    Uncertainty, setup and hold
========  ==========  ========  =========================================
``clk``   ``func``    937.2 ps  28 ps, 8 ps
``clk``   ``shift``   10 ns     28 ps, 8 ps
``pclk``  both        10 ns     28 ps, 8 ps
========  ==========  ========  =========================================

5.2 Insertion delay
-------------------

The insertion delay from each clock pin to a level's own registers, with
the pin undriven, is given in the following table in ps, beside the mean
register arrival from which the port budgets count. That mean includes the
BUFx4 that the constraints put on the clock pin. At the top, the slices'
registers are clocked through the slices' clock pins and are described by
the slice's timing model. The figures are the manifests of the views
now delivered, written by ``make handoff`` at commit ddd528d from the
final databases of run 032 (the top, both revisions) and run 029 (the
slice). The slice's views are written from the same database for each
revision, and its two manifests are the same.

===========  ========  ======  =========  ======  ======  ======  ==========
Level        Clock     Corner  Registers  Min     Mean    Max     Budget ref
===========  ========  ======  =========  ======  ======  ======  ==========
Top, base    ``clk``   SS      5,312      403.4   429.6   474.5   458.1
Top, base    ``clk``   TT      5,312      306.9   324.7   358.5   341.4
Top, base    ``clk``   FF      5,312      251.4   264.8   292.5   275.7
Top, base    ``pclk``  SS      239        146.3   152.2   155.6   169.1
Top, base    ``pclk``  TT      239        111.6   117.0   120.2   128.0
Top, base    ``pclk``  FF      239        92.2    97.2    100.1   104.8
Top, ECO     ``clk``   SS      5,312      403.5   429.6   474.6   458.2
Top, ECO     ``clk``   TT      5,312      307.0   324.8   358.5   341.5
Top, ECO     ``clk``   FF      5,312      251.4   264.9   292.5   275.7
Top, ECO     ``pclk``  SS      239        146.7   152.4   155.8   169.4
Top, ECO     ``pclk``  TT      239        111.8   117.2   120.4   128.2
Top, ECO     ``pclk``  FF      239        92.4    97.3    100.2   105.0
Slice        ``clk``   SS      1,410      151.7   167.4   187.0   185.9
Slice        ``clk``   TT      1,410      114.7   126.7   142.5   138.7
Slice        ``clk``   FF      1,410      93.9    103.9   118.5   112.2
===========  ========  ======  =========  ======  ======  ======  ==========

The budget references are the reference arrivals of sign-off's timing,
of run 032 for both revisions of the top and of run 029 for the slice, at
every corner and clock, to 0.1 ps: each is the arrival, with the BUFx4 on
the clock pin, at the port register that sign-off takes as nearest to the
mean, and the manifests name the same register.

6. Port budgets
===============

6.1 Functional mode
-------------------

A port's budget is the share of its clock's period that lies outside the
top, counted from the mean clock arrival at the top's registers (section
5.2). Every input is driven by a BUFx4 and every output loaded with 4 fF.
The budgets of mode ``func`` are given in the following table, with the
minimum delay 0 for every port.

===================================================  ========  ================  ================
Ports                                                Clock     Base              ECO
===================================================  ========  ================  ================
North mesh link (``mesh_n_*``)                       ``clk``   40% (375 ps)      52% (488 ps)
East, south and west mesh links                      ``clk``   40% (375 ps)      40% (375 ps)
Core injection and events (``coreC_*``)              ``clk``   45% (422 ps)      45% (422 ps)
``tick``                                             ``clk``   50% (469 ps)      50% (469 ps)
``scan_en``, ``test_mode``, chains 0 to 10           ``clk``   40% (375 ps)      40% (375 ps)
APB, chain 11                                        ``pclk``  40% (4,000 ps)    40% (4,000 ps)
===================================================  ========  ================  ================

``rst_n`` and ``presetn`` have no budget of their own. Their paths are bounded
from the pin and without clock latency by one ``clk`` cycle (937.2 ps), except
those from ``presetn`` into the ``pclk`` domain, which are bounded by one
``pclk`` cycle (10 ns).

6.2 Shift mode
--------------

In mode ``shift`` every port takes 40% of its 10 ns clock (4,000 ps) in
both revisions, and the paths from ``rst_n`` and ``presetn`` are bounded by
6,000 ps.

7. Resets
=========

Each reset is asserted asynchronously at its pin and released through a
two-flop synchronizer of its own clock. Each must be held for at least
three cycles of ``pclk``, so that both domains see it. What each reset
does alone is given in the following table.

=============  =================================================================================
Reset          Effect while asserted, the other reset released
=============  =================================================================================
``rst_n``      The core domain and the slices are reset: no credit, ready or valid output is
               high, the mesh and the slices hold no traffic, every link reads absent and the
               counters clear. The map, descriptor and weight memories keep their contents. The
               APB side keeps its registers and answers. A write of COMMAND
               completes at once with PSLVERR, a command in flight is aborted with
               STATUS.ERROR set, and STATUS.CORE_RESET reads 1.
``presetn``    The APB registers are reset and ``apb_pready`` and ``apb_pslverr`` are low from the
               assertion. Routing, expansion and
               delivery go on, and the core side ignores the command request. After the release
               STATUS.BUSY stays set until the command handshake is idle.
=============  =================================================================================

After ``rst_n`` the link-enable register must be written on both ends of
every link before any core injects traffic (the Qinling-SXR Interface,
section 1.1). In ``test_mode`` the synchronizers are bypassed and both
resets act from their pins.

8. Scan
=======

Scan is full, in twelve chains by clock domain. ``scan_en`` at 1 shifts
every chain and is also the test enable of every clock gate, and
``test_mode`` at 1 bypasses the reset synchronizers. In mode ``shift``
both are 1 and ``clk`` runs at 10 ns. The chains are given in the
following table, from the scan-shift check on the final databases of the
views now delivered (run 029's slice, and run 032's top in both
revisions).

=========  ========  =============================  ======  ========
Chains     Clock     Flops                          Length  Polarity
=========  ========  =============================  ======  ========
0 to 7     ``clk``   slice S holds 2S and 2S+1      705     inverted
8 to 10    ``clk``   the top's ``clk`` registers    1,770   true
11         ``pclk``  the top's ``pclk`` registers   237     inverted
=========  ========  =============================  ======  ========

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The scan flop
(``SDFHx1``) has only an inverted output, so a chain of odd length
delivers the complement of the bits shifted in.

9. Timing views
===============

The views have the following limits.

- The memory macros have typical views only. Their delays carry a 10%
  derate at every corner, so every figure through them, the timing models'
  arcs included, is an estimate.
- The kit has one set of extraction rules, so the SPEF files of SS, TT and
  FF hold the same RC.
- The timing models describe the functional mode. Scan shift is timed
  with the netlist, the SPEF and the ``shift`` constraints.
- A stand-alone constraint file serves only the corner it names, because
  its port delays include that corner's clock arrival.

10. Not checked
===============

The following is open or was not checked.

- The top did not pass sign-off in run 032. It passed 29 groups, the
  electrical group, the static drop and the clock tree among them, and
  left the slack group open. Setup at SS in mode ``func`` misses by
  4.7 ps on 24 of 11,566 endpoints (TNS -65.6 ps), from
  ``u_mesh_w.link_enable`` and the crossbar's grant register
  ``u_switch.grant_q[35]`` to the ``head_flit`` registers and the
  ``u_inject2`` skid registers in the pocket. No pin exceeds the slew or
  capacitance limit at any corner, in either mode.
- The ECO revision did not pass sign-off in run 032. It passed 29 groups,
  the electrical group among them, and left the slack group open: besides
  the base revision's setup miss, output setup at SS misses on two north
  outputs, ``mesh_n_in_credit`` by 38.3 ps and ``mesh_n_out_valid`` by
  6.2 ps (44.5 ps in all, section 3.2).
- The timing models were not compared with flat timing of the top in a
  chip, and the abstract was not checked against a chip's DRC.
- The chip's grid and its own drop are not modelled. The top is judged
  with feed points on its M7 straps alone.
- Power was estimated on one workload at TT.
