.. ============================================================================
.. specification.rst   Qinling-SXR block specification
.. ============================================================================

==========================
Qinling-SXR Specification
==========================

Qinling-SXR is the spike router and synaptic expansion block of one tile of a
neuromorphic chip. Thirty-two tiles form an 8 x 4 mesh, and each tile serves
four neuron cores of 1,024 neurons. The block routes 32-bit spike flits over
credit-based links to its four neighbors, looks each spike that arrives for
this tile up in a population map, expands it into synaptic events in four
slice partitions, holds the events in a 16-tick delay ring, and hands each
tick's events to its core. It is built in ASAP7 for a core clock of
1.067 GHz (937.2 ps).

The synapse layout follows the fan-in organization of *SNNorlax: Pultsu bidezko
Neurona-sareak azeleratzeko hardware plataforma* (section 3 and its figure 2):
a descriptor gives a base address and a count into a list of synapses sorted by
source population. Ports and registers are given in the interface document.

1. Overview
===========

1.1 Levels
----------

The design has two levels, given in the following table.

================  ==========  =================================================================
Module            Instances   Contents
================  ==========  =================================================================
``qinling_sxr``   1 (top)     mesh inputs, switch and crossbar, population map, APB register file,
                              configuration engine, counters, event output buffers
``sxr_slice``     4           spike queue, descriptor and weight memories, expansion lanes,
                              delay ring, drain
================  ==========  =================================================================

The slice is hardened once and placed four times (``u_slice0`` to
``u_slice3``). Slice S serves core S.

1.2 Memories
------------

The 26 macros are given in the following table. Their Liberty views are typical
only, so timing through them carries a 10% derate, and figures that rest on them
are estimates.

=====================  ======  ============  =====================================
Macro                  Count   Size (um)     Use
=====================  ======  ============  =====================================
``fakeram7_256x32``    2       8.36 x 42.0   population map, index bit 8 selects
``fakeram_256x64``     4       16.72 x 42.0  descriptors, one a slice
``fakeram_256x128``    4       16.72 x 84.0  weights, one a slice
``fakeregfile_64x64``  16      8.36 x 28.0   delay ring banks, four a slice
=====================  ======  ============  =====================================

Every macro sits behind a wrapper in the RTL. The register file's write and
read clocks are both tied to ``clk`` in its wrapper. The single-port memories
have no write mask, so a 128-bit weight word and a 64-bit descriptor are
always written whole.

2. Throughput and latency
=========================

Each slice delivers up to four events a cycle, one on each lane, so a tile
delivers up to 16. The switch moves up to one flit a cycle to each of its five
outputs. A spike with a count of N synapses takes ceil(N / 4) cycles in the
expansion, at least one: a spike with a count of 0 takes one step with no
lane valid, and counts nothing. The sustained rate is set by the expansion and the
drain, both at four events a cycle, and the drain loses the credit round trip
at each change of slot, because the core port requires every event of a tick
to be accepted before the next tick is presented. With the core ready, the
next slot's first event reaches the core five cycles after the last event of
this one. At least 15 events a cycle are delivered on a workload in which
ticks are 144 cycles apart, every slice is offered 3.8 events a cycle and the
cores are ready in 99% of cycles, measured over ten ticks.

A spike reaches the ring within 12 cycles of its capture in the mesh input
register when nothing contends. The stages are given in the following table.
Each ends at the register edge numbered, counting the capture edge as 1.

====  =====  ===========================================================================
Edge  Level  Stage
====  =====  ===========================================================================
1     top    mesh input register at the pin
2     top    input buffer head (bypassed when empty), route computed
3     top    switch allocation, grant registered
4     top    crossbar traversal into the local output register
5     top    map SRAM samples its address
6     top    tag compare, map result registered
7     slice  spike register at the slice pin
8     slice  descriptor SRAM samples its address
9     slice  descriptor registered
10    slice  lane addresses and slot computed, weight SRAM samples its address
11    slice  weight select, tail update and lane-to-bank steering into the bank write register
12    slice  ring bank samples the write
====  =====  ===========================================================================

An injected flit takes the same stages, with its skid buffer in place of the
input buffer. The tail-update stage of a spike captured at edge 1 is the
cycle between edges 10 and 11. A spike queue, the skid buffers and the input
buffers absorb contention, which adds cycles to this count.

3. Mesh router
==============

3.1 Inputs
----------

Each mesh input has a register at the pin and an 8-flit buffer. The buffer
covers the credit round trip of seven to eight cycles, so a link runs at one
flit a cycle. A flit that arrives at an empty buffer is routed from the input
register directly. Each injection input has a two-entry skid buffer behind its
register. The route is computed at the buffer head as given in the interface
document (section 1.2), and the hop count is updated on the way out.

3.2 Switch
----------

The switch has eight inputs (four mesh, four injection) and five outputs (four
mesh, one local). Each output has a round-robin arbiter over the inputs that
request it, with the priority moving past the winner after each grant. A mesh
output is granted only while its credit count is not zero and its output
register is free or being emptied. The local output is granted while the local
output register is free or moves on to the map in that cycle. A flit routed to
an absent link is removed from its input without a grant, dropped and counted.
A flit with dx = -8 or dy = -4 is removed the same way.

3.3 Population map
------------------

The map stage reads the entry of index P[8:0] from the map SRAM that P[8]
selects, compares the tag, and registers the result. A miss (valid clear or a
different tag) drops the spike and is counted. A hit is sent to every slice in
the mask in the same cycle, with the descriptor index and the spike's tick,
and takes one spike credit from each. The map stage holds while any slice of
the mask has no credit. Each slice queue holds eight spikes and returns a
credit as each leaves the queue, and the top starts with eight credits for
each slice. The credit loop of about five cycles therefore never limits the
spike rate. A mask of zero is counted as a hit and sends nothing.

4. Slice
========

4.1 Spike queue and descriptor
------------------------------

A slice keeps arriving spikes, each a descriptor index and a tick, in an
8-entry queue. The head spike reads its descriptor, and the next spike reads
its descriptor while the current spike is still expanding, so spikes follow
each other without a gap.

4.2 Expansion
-------------

A spike with count N expands in steps k = 0 to ceil(N / 4) - 1. Lane L of step
k carries synapse i = 4k + L when i < N, and is idle otherwise. The synapse's
neuron and weight are as given in the interface document (section 3.3).
Because the weight base is a multiple of 4, the four weights of one step lie in
one 128-bit word, which is read once for the step. The lane count is a
parameter, ``LANES``, of 2 or 4; with 3 a step could span two weight words of
the single-port memory. It is set to 4. With LANES = 2, read 2 for 4 here and
in section 4.6: a step carries synapses 2k and 2k + 1, and the drain presents
a row in six groups, lane L taking position 2g + L.

4.3 Delay ring
--------------

The ring is kept in four register-file banks of 64 words of 64 bits. A row is
the same word address in all four banks and holds 12 events of 21 bits, three
to a word: neuron in bits 9:0 and weight in bits 17:10 of the field, with bits
20:18 written as zero. Position q of a row (0 to 11) lies in bank q mod 4,
field q div 4, bits 21(q div 4)+20 to 21(q div 4). A write carries a bit mask,
so a field is written without reading its word, and no word is read before
it is written.

The 64 rows form one pool. Each of the 16 tick slots holds a linked list of
rows, a head row, a tail row and an event count n (0 to 768), and a pending
bit. Free rows wait in a free list, linked through the same next-row links
with a head, a tail and a count, so that a discarded slot's rows are returned
in one step. A slot can take anything from no
events to the whole ring of 768 events, so a large fan-out is not cut at a
fixed slot size. Event j of a slot (0 to n - 1) lies in row j div 12 of the
slot's list, at position j mod 12.

4.4 Insert
----------

Let T be the current tick. The step of a spike with tick t and delay d goes to
slot s = (t + d) mod 16. In the tail-update stage the step is judged as
follows, in this order.

1. If (T - t) mod 16 is at least d, every lane of the step is late: it is
   dropped and counted as late.
2. Otherwise, if slot s is pending (its tick has come and its drain has not
   ended), every lane is dropped and counted as busy. This covers a slot that
   is being drained and a slot that waits for its drain behind an earlier
   one, whose events would otherwise be delivered 16 ticks early.
3. Otherwise the m valid lanes take the positions n to n + m - 1 of the slot,
   in lane order. Positions that lie past the tail row need a new row, which
   is taken from the free list and linked after the tail. When the slot is
   empty every lane needs the new row. If the free list is empty, the lanes
   that need a new row are dropped and counted as full, and the others are
   written. n grows by the lanes written.

The update reads the slot's tail row and count, gives each lane its position,
takes a row from the free list, checks the free list for emptiness and writes
the new tail and count in one cycle. It depends only on the slot and the
number of valid lanes, not on the weight data, so it runs beside the weight
read. Consecutive spikes usually hit the same slot, so the loop is not
pipelined. At most one new row is needed in a cycle, because four lanes never
span more than two rows. The four positions of a step lie in four different
banks, so the lane-to-bank steering never has two lanes on one bank.

Spikes more than 15 ticks old alias. Mesh transit takes far less than one tick,
so this cannot occur in a working system.

4.5 Tick
--------

T advances at edge 3, counting as edge 1 the edge at which the top's pin
register samples a pulse on ``tick``, one edge before the slice's pin register
samples it. At that edge the pending bit of the new T is set. If it was still set, the drain
of that slot's earlier round has not ended: the slot is discarded, its rows
are returned to the free list, its count is cleared and the discard is
counted. The slot then starts its new round empty and pending.

After reset T is 0, every slot is empty and not pending, the drain waits for
slot 1, and the free list holds every row.

4.6 Drain
---------

The drain serves the slots in tick order, from slot d. It opens slot d when
its pending bit is set, and, when d equals T, no earlier than the second edge
after T advanced. Every insert that passed the late test against the old T has
then been written before the first read, and no read and write meet on one
row. An empty slot is closed in the cycle after it is opened. The head row of a
slot is read when the slot opens, without waiting for credits, so that rows
return to the free list while a core stalls.

The drain reads a slot's rows from head to tail, reading all four banks at one
row address. It presents positions 0 to 3, 4 to 7 and 8 to 11 of the row in
three consecutive cycles, so lane L always takes bank L. Lanes past the
slot's count are idle. A group is sent when every lane that carries an event
in it has a credit. A row is returned to the free list once its read has been
sampled, and the slot's head and count move past it, so that a later discard
returns only the rows still held. The row's data is held until its last group
has been sent, and the next row is read in the cycle in which that group is
sent. With credits in hand this is the row's third cycle, so a slot is
drained at four events a cycle. Every event carries the slot's tick
on ``evt_tick``. When the last group of a slot is sent, the slot becomes
empty, its pending bit clears and the drain moves to the next slot. The first
group of that slot waits until every lane's credits have returned, so that
no event of the next tick reaches a core before every event of this one has
been accepted.

A slot whose drain has not ended when T comes round to it again is discarded
(section 4.5), and the drain then continues with the next slot. A slot whose
pending bit is still set at the tick edge is discarded even if its last group
is sent in that same cycle, and at that edge the drain neither sends nor
reads.

5. Configuration, resets and test
=================================

5.1 Configuration
-----------------

The APB register file runs on ``pclk``. Its window commands cross to the core
side as described in the interface document (section 4). The core-side
engine takes one cycle from the datapath for each memory access: from the map
stage for the population map, and from a slice's pipeline for its descriptor
and weight memories, which it reaches over the registered ``cfg_`` bus, one
32-bit word an access. The link-enable register and the counters are
registers of the core side.

5.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. Every other flop is reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the
synchronizers are bypassed, so the resets are controlled from the pins. The
clock-domain crossings are the request toggle, the acknowledge toggle, the two
reset levels and the words that they qualify. Each reset level is gated with
its pin ahead of the other domain's synchronizer, so its assertion is a data
path that static timing bounds.

5.3 Scan and clock gating
-------------------------

Scan is full, with chains by clock domain, as listed in the interface
document (section 1.7). Flops are replaced by ``SDFHx1`` scan flops after the
floorplan and stitched by location after global placement. No chain ends on a
synchronizer's first stage. Clock gates are ``ICGx1`` cells behind a wrapper,
with their test enable on ``scan_en``. They gate wide storage that loads
rarely: the mesh input buffers, the event buffers and the configuration
registers.

6. Clocking
===========

The clocks and modes are given in the following table.

========  ==========  ========  ==============================================
Clock     Mode        Period    Use
========  ==========  ========  ==============================================
``clk``   ``func``    937.2 ps  routing, map, slices, configuration engine
``pclk``  both        10 ns     APB register file
``clk``   ``shift``   10 ns     scan shift
========  ==========  ========  ==============================================

``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both at
1. Uncertainty is 28 ps for setup and 8 ps for hold. OCV is 5% early and late,
with 10% on the macros. Setup is signed off at SS (0.63 V, 100 C) and hold at
SS and FF. The port budgets are given in the following table, as a share of
the port's clock period counted from the mean clock arrival at the port
registers.

=========================  ======  ===========
Ports                      Budget  Delay (ps)
=========================  ======  ===========
Mesh links                 40%     375
Core injection and events  45%     422
Tick                       50%     469
APB                        40%     4,000
Scan and test              40%     4,000 (shift clock)
=========================  ======  ===========

The top's tree is balanced against the slices' insertion delay, so the skew
between any two registers of the hierarchy stays within 100 ps. Its
structure and targets are given in section 10.

7. Floorplan
============

7.1 Slice
---------

The slice is square. Its side S follows from the measured standard-cell area A
at 53% utilization, with 3,043 um2 of macros:

   S = sqrt((A + 3,043 um2) / 0.53)

The side was fixed at RTL freeze at 95.04 um, and the slice's die area must
stay at or below 9,033 um2.

The macros keep their horizontal M4 supply stripes under the M5 straps, so
they are placed unrotated or mirrored, with their pin edges facing east or
west. The weight memory, 84 um tall, stands as a wall along the west side
with its pins facing east. The descriptor memory and the four ring banks, as
two back-to-back pairs, stand beside it, with the expansion lanes and the
tail-update logic between the weight memory and the banks, and the drain
between the banks and the pin side. The pin side faces the top's spine.

7.2 Top
-------

The top has two rows of slices with a 12 um horizontal spine between them.
Slices 0 (north-west) and 1 (south-west) touch the west edge, and slices 2
(north-east) and 3 (south-east) lie east of them beyond a 10 um vertical
channel. The north row is placed unmirrored with its pins facing south, and
the south row mirrored with its pins facing north. An east strip of width e
beside slices 2 and 3 holds the keep-out over the height of the north row and
a pocket below the spine. The die is

   W = 2S + 10 um + e,   H = 2S + 12 um,   e x S = 0.08 x W x H

and every gap between slices, and between a slice and the die edge, is a
channel of at most 12 um. With the spine and the channel at that bound and
the keep-out at 8% of the die, the top's die area must stay at or below
49,300 um2 (241.488 x 202.230 um, 48,836 um2, at RTL freeze). The keep-out, e x S at the north-east corner, is
closed to placement and routing on every layer.

The crossbar and allocator sit where the spine meets the vertical channel.
The map memories stand in the pocket with the configuration engine, the
counters and the east-side port registers. The APB register file and the north
port registers sit at the top of the north channel. North mesh, APB and tick
pins are in the west half of the north edge, south mesh and test pins at the
south channel, west mesh and cores 0 and 1 on the west edge, and east mesh and
cores 2 and 3 on the east edge below the keep-out. Slices route in M1 to M5,
and the top crosses them in M6 and M7.

The top of the north channel, the 20 um below the north edge between slices 0
and 2, holds 112 spare cells for a metal-only change of the north link: 64
BUFx4, 16 BUFx8, 16 INVx2, 8 NAND2xp5 and 8 NOR2xp33, with their inputs tied
low. They are placed from the first layout and kept from repair.

8. Power
========

8.1 Current and shares
----------------------

Every supply is 0.7 V nominal on one domain. The sustained workload draws
187.4 mW at TT (run 027), which is 268 mA on each rail: 60 mA into each
slice and 28 mA into the top's own cells and map memories. Each SRAM macro
is taken at 1.5 mW. The 3% static drop of each rail is shared out as 1.0%
(7 mV) inside a slice and 2.0% (14 mV) at the top, because the two drops add.

8.2 Grid
--------

Slices have M1 and M2 rails and M5 straps, and their supply pins are the M5
straps. The top adds M6 and M7 straps over the whole die except the
keep-out, which connect down to the slices' M5 pins and to the top's own M5
straps. The layers' sheet resistances are those of sign-off's extraction
rules (M5 0.463, M6 0.380 and M7 0.401 ohm a square). The straps are given
in the following table.

=====  ======  ========  ========  ===========  ==============================
Layer  Level   Width     Pitch     Resistance   Current a strap (distributed)
=====  ======  ========  ========  ===========  ==============================
M5     slice   0.312 um  2.976 um  1.48 ohm/um  1.9 mA over 92.9 um
M6     top     0.544 um  5.4 um    0.70 ohm/um  3.5 mA over a slice's width
M7     top     0.544 um  10.8 um   0.74 ohm/um  12 mA over the die's height
=====  ======  ========  ========  ===========  ==============================

The widths are the widest of the kit's width table on M6 and M7 and the
third on M5, and the pitches follow from the drop each layer may take.

* A slice's M5 strap meets a top M6 strap every 5.4 um. Drawn evenly along
  the strap, its current drops under 0.1 mV between two crossings. Drawn at
  one point halfway between them, as sign-off draws a hardened slice's load,
  it drops 3.9 mV, against 10 mV for the kit's 0.12 um strap.
* An M6 strap over a slice passes its current to the M7 straps every
  10.8 um, at under 0.5 mV.
* An M7 strap is fed every 10.8 um along its length. Its drop between two
  feed rows is under 1 mV.

With the loads drawn where the cells stand, the grid therefore drops well
under the top's 14 mV. Sign-off draws each slice's 60 mA on the centre row
of its M5 pins, and a solve of the top with the loads drawn so, on run 023's
layout with this grid, read 1.38% on VDD and 1.36% on VSS (run 026). The
same solve read 8.48% with the earlier grid of 0.12 um M5 pins, M6 straps
10.8 um apart and M7 straps 21.6 um apart fed every 43.2 um.

8.3 Feed points
---------------

The top is fed where the chip's grid above meets its M7 straps. The chip's
grid must meet every M7 strap of each net along rows 10.8 um apart, the
first row 5.4 um above the die's south edge, which gives 391 points a net.
Sign-off takes these points as its sources (``flow/scripts/feed_points.tcl``).

9. Long nets and block outputs
==============================

The kit limits slew to 320 ps. A net's slew at SS grows with its length at
a rate set by its driver, and on the routed top of run 023 a BUFx2 gave
4.0 ps/um (0.372 ns on a 93 um net), detours and coupling included, and a
BUFx4 about half that. Repair after the clock tree splits every net at
90 um, which a BUFx4 drives within 256 ps (80% of the limit), and first
repairs slew and capacitance against limits lowered by 20%, so that a weaker
driver on a long net is sized up. A split at 60 um was tried (run 026): it
added 2,070 buffers and took setup at SS from -35.2 to -71.3 ps after repair.
No row lies over a slice, so a net that crosses one cannot be split there.

A slice drives each output through a BUFx2 port buffer at its south edge,
which reaches about 60 um within the same 80%. At the top, a slice output
whose net reaches more than 40 um from the pin gets a BUFx4 beside the pin.
The slice's output drive is given in the Qinling-SXR Interface.

10. Clock tree
==============

The ``clk`` pin stands at the top of the north channel. A trunk runs down the
channel to the root buffer where the spine and the channel cross (100.2,
101.2 um on the 241.488 x 202.230 um die), the middle of the top. From the
root, each region of the floorplan gets a buffer at the centre of its
registers and a subtree of its own, as given in the following table.

==================  ======================================================
Arm                 Registers
==================  ======================================================
Spine, west         core 0 and 1 ports, west mesh link, event buffers 0 and 1
Spine, east         crossbar, allocator, east half of the spine
Channel, north      APB register file, north mesh link, spare cells
Channel, south      south mesh link, test ports
Pocket              map memories, configuration engine, counters, east ports
==================  ======================================================

The tree builder balances the arms against each other and against the
slices' clock pins. A slice counts at its pin plus the 195 ps of its own tree
(the mean register arrival inside it at SS), and a leaf whose registers
arrive more than 10 ps ahead of the 98th percentile of all leaves gets BUFx4
delay buffers ahead of its registers alone, never ahead of a buffer that
feeds other leaves. The memories' clock pins hang on the register tree, each
from a leaf buffer of its own. The north port registers stay on a leaf at
the top of the north channel, so that the tree is left unchanged by the
north link's ECO.

Once the top is routed, its post-route stage works on the registers at
the ends of the paths that fail setup at SS. Each takes the SLVT twin of
its flop, which has the same footprint. A register that launches such a
path moves its clock pin to an earlier net of the tree within 20 um, a
net that reaches the port through buffers alone and arrives no earlier
than the earliest register of ``clk``; the move is as large as the path
needs, and no larger than the paths that the register captures allow with
5 ps to spare. A register that captures such a path gets up to four BUFx4
delay buffers ahead of its clock pin alone, as many as the paths that it
launches allow with 5 ps to spare, while it stays within 85 ps of the
earliest register, and a port register only while its arrival, midway
between early and late, stays within 20 ps of the mean. After hold
repair, a delay that still leaves a hold miss at any corner is taken out
again, and an advanced register that launches one is delayed again. A
second pass repeats all of it on the first pass's routed and extracted
result, for the paths that the new routes leave failing, and a third
repeats the repairs without clock changes, so that hold is judged on the
routes of both.

Each pass routes again, in rounds, only the nets whose pins it changed
and those of the violations that the route stage, or the pass before,
left. The nets of a round's violations get fresh guides in the next
round, and from the third round the signal nets other than clock nets
with a wire within 0.5 um of such a violation, on its layer or the next one
up or down, are opened with them. The first two passes hand the
violations that their last round leaves to the next pass; the third
fails on any.

The tree's targets are given in the following table, at SS on the placed
estimate and, where a limit applies, extracted.

==================================================  ===========================
Figure                                              Target
==================================================  ===========================
Insertion delay at the top's registers, SS          470 ps, each arm within 15 ps
Arrival at the slices' registers, SS                slice pin + 195 ps, within 25 ps of the top's mean
Spread of all register arrivals, placed             50 ps
Skew between any two registers of the hierarchy     100 ps
Skew of port registers about their mean             46.9 ps (the specification's limit)
Clock-pin slew at TT                                60 ps
==================================================  ===========================


In run 032 the routed tree, with the post-route stage's clock changes,
gave register arrivals of 459.4 to 538.6 ps at SS through the hierarchy (79.1 ps,
own check; 46.3 ps at FF), 31.9 ps of port-register skew and 39.9 ps of
clock-pin slew. The grant registers ``u_switch.grant_q[32]`` to
``grant_q[39]`` launch from the nets ahead of the balance buffers that the
tree stage put before them, or from a leaf of the crossbar's own arm, 20
to 40 ps earlier than the tree stage left them.
