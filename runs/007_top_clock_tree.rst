.. ============================================================================
.. 007_top_clock_tree.rst   Top clock tree trials
.. ============================================================================

=============================
Run 007: Top clock tree trials
=============================

The first tree of the placed top was built by the flow's tree stage, the same
one as the slice's: leaf clusters of at most 12 sinks within 25 um, LVT
buffers up to BUFx12f, M5 wire estimates, the map memories hung on the
register tree afterwards, and the four slices left on the clock net so that
the tree builder balances them by their views' clock-tree delay (171.5 ps at
SS). Its latency report at SS, on placement estimates:

.. code-block:: text

   238.3         network latency u_slice0/clk
           602.8 network latency u_events1.g_lane[0].u_lane.g_entry[0].value[17]$_DFF_P_/CLK
   mean register clock arrival, slow 452.1 ps

The log shows the cause. The tree builder counts the top's 91 clock gates as
macro sinks, together with the slices, and by default clusters those by
fours within 186 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 95 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 185.8 um.

The gated registers thus hung on long wires behind the macro tree. The run
was stopped before repair. Trials in scratch sessions from the same placement
then changed one thing at a time (top registers of ``clk`` only, arrival of
the rising edge at SS, placement estimates):

======================================================  =======  ===============  ============
Change                                                  Buffers  Registers (ps)   Slice pins
======================================================  =======  ===============  ============
none                                                    765      up to 603        238
``-balance_levels``                                     765      up to 603        238
macro clusters of 12 within 25 um                       746      358 to 461       187 to 213
the same, leaf clusters of 20 within 40 um              639      325 to 475       187 to 213
macro clusters of 20 within 50 um                       742      mean 462         --
automatic clustering                                    844      mean 454         --
macro clusters of 12, 40 um between buffers             734      350 to 475       187 to 213
macro clusters of 12, M7 wire estimate                  746      325 to 425       165 to 181
======================================================  =======  ===============  ============

Macro clusters of the leaf size cut the gated registers' lag and are kept
(``cts_macro_clustering`` in the top's settings). With the slices' own tree
of about 195 ps at SS, their registers then arrive at about 382 to 408 ps,
inside the span of the top's registers. That span itself, about 100 ps at
placement, comes from the tree's depth: registers sit 13 to 15 buffers below
the root, against 4 for the slices' pins, and the other settings moved the
whole span without narrowing it. The M7 estimate only rescales the same tree.

A routed trial of that tree (repair stage at commit d9e9e69) showed what the
span costs. Hold at the top's ports and between early and late register
groups needed 7,540 hold buffers, and repair still left hold at -37.3 ps (SS)
and -52.6 ps (FF). The worst path is typical:

.. code-block:: text

   349.0  clock network delay (propagated)          mean arrival, the input's budget reference
     0.0  input external delay
   426.1  v hold9348/Y (BUFx2_ASAP7_75t_L)          three hold buffers already
   450.3  clock network delay (propagated)          u_mesh_e.pin_flit[30]/CLK
   -37.3  slack (VIOLATED)

The tree stage therefore balances the top's leaves by delay after the build
(``clock_balance`` in the top's settings). Each leaf whose latest register
arrives more than 10 ps ahead of the 98th percentile of all leaves gets
BUFx4 delay buffers ahead of its driver, about 22 ps each at SS, and a slice
counts as a leaf at its clock pin plus its own 195 ps. On the same placement,
in a scratch session:

=============================  ==========  =========================
Tree                           Buffers     Leaf arrivals at SS (ps)
=============================  ==========  =========================
macro clusters of 12           746         358 to 461
and balanced by delay          746 + 1,239 443 to 479
=============================  ==========  =========================

Repeating the balance with a target taken afresh each time only raised every
leaf by about 20 ps a pass, since the added buffers load the nets above the
latest leaves, so the target is fixed once.
