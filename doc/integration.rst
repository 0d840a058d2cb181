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
from the final databases of run 027, which carry the supply grid of the
Qinling-SXR Specification, section 8, and the clock tree of its section 10.
The ECO revision was made on run 027's routed top in run 028. In these
runs the slice passed sign-off and neither revision of the top did. Both
fail the slack and electrical groups (section 10).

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
constraints, port by port, in a session of its own. In the hand-off of
both revisions (runs 027 and 028) no setup or hold slack of any port
differed by more than 0.05 ps at either level, mode or corner.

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
outline and keep-out are given in the following table (run 027).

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
table (base revision, run 027).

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
revision* and so on), read from the final databases of run 027 and of its
ECO revision. North and south pins are ordered from west to east, west and
east pins from north to south. The north neighbour takes the table *North
edge, eco revision*, the south neighbour *South edge*, the west neighbour
and cores 0 and 1 *West edge*, and the east neighbour and cores 2 and 3
*East edge*.

3.2 North edge of the ECO revision
----------------------------------

In the ECO revision the 68 north mesh pins lie on M7 in the east half of
the north edge, between the centre line and the keep-out, in the order of
the table *North edge, eco revision*, from x 122.256 to 197.520 um. The
APB, clock, reset and tick pins keep their base positions.

In run 028 the ECO was made on run 027's routed top, with four cells
rewired and none added, removed, resized or moved. The margins of the
north link at SS with the 52% budgets are given in the following table,
beside those of run 025 on run 023's top.

=================================  ===========  ===========  ==============
Revision                           Inputs       Outputs      Hold at FF
=================================  ===========  ===========  ==============
ECO on run 027's top (run 028)     +128.8 ps    -78.3 ps     +32.1 ps
ECO on run 023's top (run 025)     +102.5 ps    +69.1 ps     +35.1 ps
=================================  ===========  ===========  ==============

Two outputs miss, ``mesh_n_out_valid`` by 78.3 ps and ``mesh_n_in_credit``
by 42.8 ps, as sign-off reads them. Both are cleared by the core reset
after their registers, so their paths start at the reset synchronizer's
last stage and run through the reset's fan-out buffers to the moved pins.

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
the following table, with sign-off's figures of run 027.

==========  ============  ===================================================  =====
Level       Share         Measured                                             Run
==========  ============  ===================================================  =====
Slice       1.0% (7 mV)   VDD 0.36%, VSS 0.48%                                 027
Top         2.0% (14 mV)  VDD 1.29%, VSS 1.25% (9.05 mV at ``u_slice3``)       027
==========  ============  ===================================================  =====

The two drops add. The top's figure is solved with ideal supplies at the
391 feed points of each net and with each slice's load drawn on the centre
row of its M5 pins. The chip's own drop up to the feed rows comes on top
of both shares.

4.3 Power
---------

Power at TT over the bench's workload (``test=workload``, seed 1, 12,433
ns) is given in the following table. Each memory macro is counted at the
specification's 1.5 mW. The top's 187.4 mW is 268 mA on each rail, 60 mA
of it into each slice.

==============================  ==========  =====
Level                           Power       Run
==============================  ==========  =====
Slice, alone                    42.0 mW     027
Top, with its four slices       187.4 mW    027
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
the slice's timing model. The figures are the hand-off's manifests of the
base revision, made on the final databases of run 027. The ECO revision's
manifests read the same figures within 0.8 ps.

===========  ========  ======  =========  ======  ======  ======  ==========
Level        Clock     Corner  Registers  Min     Mean    Max     Budget ref
===========  ========  ======  =========  ======  ======  ======  ==========
Top          ``clk``   SS      5,312      366.0   402.5   434.7   431.2
Top          ``clk``   TT      5,312      279.6   304.9   326.3   321.7
Top          ``clk``   FF      5,312      230.5   249.0   266.2   260.0
Top          ``pclk``  SS      239        130.8   148.5   159.1   165.9
Top          ``pclk``  TT      239        100.3   114.9   123.3   126.1
Top          ``pclk``  FF      239        83.2    95.9    103.1   103.6
Slice        ``clk``   SS      1,410      169.4   178.2   186.0   196.8
Slice        ``clk``   TT      1,410      127.7   134.8   141.2   146.9
Slice        ``clk``   FF      1,410      103.8   110.4   116.2   118.8
===========  ========  ======  =========  ======  ======  ======  ==========

The budget references equal the mean arrivals at the port registers in
sign-off's timing of run 027 at every corner.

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
following table (run 027, the scan-shift check on the final databases).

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

- The top did not pass sign-off in run 027. It passed 26 groups, the
  static drop and the clock tree among them, and failed two. In the slack
  group, setup at SS in mode ``func`` misses by 13.3 ps on 88 endpoints
  (475.9 ps in all), from the crossbar's grant registers to the pocket.
  In the electrical group, 18 pins exceed the 0.32 ns slew at SS (worst
  0.457 ns) and 14 at TT and FF, in both modes.
- The ECO revision did not pass sign-off in run 028. Besides the base
  revision's setup miss, output setup at SS misses by 78.3 ps on two north
  outputs (section 3.2), and 24 pins exceed the slew limit at SS, the base
  revision's 18 and six more by up to 8.5 ps.
- The timing models were not compared with flat timing of the top in a
  chip, and the abstract was not checked against a chip's DRC.
- The chip's grid and its own drop are not modelled. The top is judged
  with feed points on its M7 straps alone.
- Power was estimated on one workload at TT.
