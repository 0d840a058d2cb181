.. ============================================================================
.. interface.rst   Ports, registers and shared-resource rules
.. ============================================================================

=========================
Qinling-SXR Interface
=========================

This document gives every port of the top level ``qinling_sxr`` and of the
slice partition ``sxr_slice``, the APB register map, and the outcome wherever
two requests meet on one address or resource. Times are in cycles of ``clk``
unless ``pclk`` is named. An edge numbered *n* is the *n*-th rising edge of
``clk`` after the edge that captures the event in question, which is edge 1.

1. Top-level ports
==================

1.1 Mesh links
--------------

Each of the four links (``D`` is ``n``, ``e``, ``s`` or ``w``) has the ports
given in the following table. Every input is sampled by a register at the pin,
and every output comes from a register.

=========================  ===  =====  ==================================================
Port                       Dir  Width  Description
=========================  ===  =====  ==================================================
``mesh_D_in_flit``         in   32     flit from the neighbor
``mesh_D_in_valid``        in   1      a flit is present in this cycle
``mesh_D_in_credit``       out  1      one pulse for every flit that leaves the input buffer
``mesh_D_out_flit``        out  32     flit to the neighbor
``mesh_D_out_valid``       out  1      a flit is present in this cycle
``mesh_D_out_credit``      in   1      one pulse for every flit that the neighbor frees
=========================  ===  =====  ==================================================

A link is credit-based. The sender holds one credit for every free entry of the
receiver's 8-flit input buffer, starts with 8 after reset, spends one for each
flit it sends and regains one for each pulse on its credit input. A sender with
no credit sends nothing. The receiver returns a credit when a flit leaves its
input buffer, whether it is forwarded, ejected or dropped. Because the core
reset is applied to every tile at once, the counts on both ends start together.

The link-enable register (section 3.4) marks each link as present. While a link
is absent, its ``mesh_D_in_valid`` and ``mesh_D_out_credit`` inputs are
ignored, ``mesh_D_in_credit`` and ``mesh_D_out_valid`` stay low, and every flit
routed to it is dropped and counted. After reset every link is absent. The
link-enable register must be written on both ends of a link after the core
reset and before any core injects traffic, so that the two credit counts start
together. Changing it while traffic is in flight is not supported.

Two revisions of the layout are delivered, and they differ only in the north
link. In the base revision its 68 pins stand in the west half of the north
edge, over the top of the north channel, and its inputs and outputs have 40%
of the core clock (375 ps). In the ECO revision they stand in the east half,
west of the keep-out, and have 52% (488 ps). The ECO revision's order along
the edge, west to east, is given in the following table. The pin tables in
``doc/pins/`` give each pin's layer and position in both revisions.

=====  ===========================  ===  ==================
Slot   Port                         Dir  x, west to east
=====  ===========================  ===  ==================
1-32   ``mesh_n_out_flit[0:31]``    out  from 122.256 um
33     ``mesh_n_out_valid``         out
34     ``mesh_n_in_credit``         out
35-66  ``mesh_n_in_flit[0:31]``     in
67     ``mesh_n_in_valid``          in
68     ``mesh_n_out_credit``        in   to 197.520 um
=====  ===========================  ===  ==================

1.2 Flit format
---------------

The flit fields are given in the following table.

=======  ==========  =============================================================
Bits     Field       Meaning
=======  ==========  =============================================================
15:0     population  population index, looked up in the population map
19:16    tick        tick at which the source neuron fired
23:20    dx          signed hops still to go east (positive) or west, -7 to +7
26:24    dy          signed hops still to go north (positive) or south, -3 to +3
31:27    reserved    forwarded unchanged
=======  ==========  =============================================================

Routing is dimension-ordered. A flit with dx not zero goes east (dx > 0) or west
(dx < 0), and dx moves one step toward zero on the way out. A flit with dx zero
and dy not zero goes north (dy > 0) or south (dy < 0) in the same way. A flit
with both zero is ejected to the population map. A flit with dx = -8 or
dy = -4 is dropped at its input and counted. A core injects flits in the same
format, so a flit with dx = dy = 0 on an injection port is delivered to this
tile's own map.

1.3 Core injection
------------------

Each core ``C`` (0 to 3) has the injection ports in the following table.

=====================  ===  =====  ==================================================
Port                   Dir  Width  Description
=====================  ===  =====  ==================================================
``coreC_inj_flit``     in   32     flit, in the format of section 1.2
``coreC_inj_valid``    in   1      a flit is offered
``coreC_inj_ready``    out  1      the port takes a flit in this cycle
=====================  ===  =====  ==================================================

A flit transfers in a cycle in which valid and ready are both high. Ready comes
from a register and is high while the port's two-entry skid buffer has room. It
is low while ``rst_n`` is asserted.

1.4 Core events
---------------

Each core ``C`` has four event lanes, with the ports in the following table.
Lane ``L`` carries neuron bits 10L+9 to 10L and weight bits 8L+7 to 8L.

======================  ===  =====  ====================================================
Port                    Dir  Width  Description
======================  ===  =====  ====================================================
``coreC_evt_valid``     out  4      lane L holds an event
``coreC_evt_ready``     in   4      lane L takes its event in this cycle
``coreC_evt_neuron``    out  40     target neuron, 10 bits a lane
``coreC_evt_weight``    out  32     INT8 weight, 8 bits a lane
``coreC_evt_tick``      out  4      tick of every event presented, shared by the lanes
======================  ===  =====  ====================================================

A lane transfers when its valid and ready are both high, and the four lanes are
independent. Valid, neuron, weight and tick come from registers. Ready is
sampled by the same registers: a lane whose event is taken loads its next event,
or drops valid, at the same edge. Events of one tick appear on any lane in any
order. No event of tick t+1 is presented until every event of tick t has been
accepted. ``coreC_evt_tick`` is the tick of the events presented, and changes
only at an edge before which no lane was valid. While ``rst_n`` is asserted no lane is valid.

A core must take every event within 15 ticks of the tick it carries. The ring
discards a slot whose drain has not ended when T comes round to it again, but
up to six events a lane have already left the ring for the port's buffer, and
a core that stalls for 16 ticks would take those with a tick label that looks
current.

1.5 Tick
--------

``tick`` is a one-cycle pulse on ``clk``, the same at every tile. Every tile
counts ticks modulo 16, and the count T is the tick that the current cycle
belongs to. A pulse sampled at the pin at edge 1 makes T advance at edge 3 in
every slice, which is the edge at which the tail-update stage switches to the
new T. Pulses must be at least 32 cycles apart.

1.6 APB4 slave
--------------

The APB port runs on ``pclk``. Its ports are given in the following table.

==================  ===  =====  ==============================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================
``apb_paddr``       in   12     byte address, bits 1:0 ignored
``apb_psel``        in   1      select
``apb_penable``     in   1      access phase
``apb_pwrite``      in   1      write
``apb_pwdata``      in   32     write data
``apb_pstrb``       in   4      byte strobes of a write
``apb_pprot``       in   3      protection type, ignored
``apb_prdata``      out  32     read data
``apb_pready``      out  1      transfer ends in this cycle
``apb_pslverr``     out  1      transfer ends with an error
==================  ===  =====  ==============================================

Inputs are sampled by registers at the pin and outputs come from registers, so
every transfer has exactly one wait state: ``apb_pready`` is high in the second
cycle of the access phase. ``apb_pready`` is low while ``presetn`` is asserted.
Write strobes apply byte by byte to read-write registers.

1.7 Clocks, resets and test
---------------------------

The remaining ports are given in the following table.

=================  ===  =====  ================================================================
Port               Dir  Width  Description
=================  ===  =====  ================================================================
``clk``            in   1      core clock, 937.2 ps in the functional mode, 10 ns in scan shift
``rst_n``          in   1      core reset, active low, asserted asynchronously
``pclk``           in   1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in   1      APB reset, active low, asserted asynchronously
``scan_en``        in   1      scan enable; also the test enable of every clock gate
``test_mode``      in   1      bypasses the reset synchronizers
``scan_in``        in   12     scan chain inputs
``scan_out``       out  12     scan chain outputs
=================  ===  =====  ================================================================

Each reset must be held for at least three cycles of the slower clock, so that
both domains see it. The scan chains are listed in the following table.

=========  ======================================================
Chains     Registers
=========  ======================================================
0 to 7     slice S holds chains 2S and 2S+1, through its own scan ports
8 to 10    the top's ``clk`` registers
11         the top's ``pclk`` registers
=========  ======================================================

2. Slice partition ports
========================

Every slice port is registered inside the slice at its pin, and every slice
output comes from a register. ``LANES`` is 4. The ports are given in the
following table.

================  ===  =======  =====================================================================
Port              Dir  Width    Description
================  ===  =======  =====================================================================
``clk``           in   1        core clock
``rst_n``         in   1        core reset from the top's synchronizer, active low, used synchronously
``tick``          in   1        tick pulse, registered at the top's pin at edge 1 and here at edge 2
``spk_valid``     in   1        a spike for this slice
``spk_desc``      in   8        descriptor index of the spike's population
``spk_tick``      in   4        tick at which the spike fired
``spk_credit``    out  1        one pulse for every spike that leaves the 8-entry spike queue
``cfg_valid``     in   1        a configuration access
``cfg_write``     in   1        write (1) or read (0)
``cfg_target``    in   1        descriptor memory (0) or weight memory (1)
``cfg_index``     in   8        word address in the memory
``cfg_word``      in   2        32-bit word within the memory word
``cfg_wdata``     in   32       write data
``cfg_rvalid``    out  1        the access has completed, and read data is valid
``cfg_rdata``     out  32       read data
``evt_valid``     out  LANES    one pulse for every event sent on lane L
``evt_neuron``    out  10xL     neuron of each lane
``evt_weight``    out  8xL      weight of each lane
``evt_tick``      out  4        tick of the events sent
``evt_credit``    in   LANES    one pulse for every event that lane L delivers at the core pins
``cnt_late``      out  3        events dropped as late in this cycle
``cnt_busy``      out  3        events dropped because their slot awaits its drain
``cnt_full``      out  3        events dropped because the free list was empty
``cnt_discard``   out  1        a slot was discarded before its drain ended
``scan_en``       in   1        scan enable
``test_mode``     in   1        test mode
``scan_in``       in   2        scan chain inputs
``scan_out``      out  2        scan chain outputs
================  ===  =======  =====================================================================

The event link is credit-based. The slice holds six credits for each lane,
one for each entry of the lane's buffer in the top (five entries and the
output register), spends one for each event sent on that lane and regains one
for each ``evt_credit`` pulse.

A configuration access is a single beat. Writes to words 0 to 2 of a weight,
and word 0 of a descriptor, are held in the slice's staging register. A write
to the last word (3 for a weight, 1 for a descriptor) writes the memory word
with the staged words. A read reads the memory word and returns the named
32-bit word. Every access, write or read, is answered by one ``cfg_rvalid``
pulse, at most eight cycles after the slice pin samples it. Bit 1 of
``cfg_word`` is ignored for a descriptor, and ``cfg_rdata`` keeps the last
word read when a write is answered.

The slice registers ``rst_n`` at its pin, so it enters and leaves reset one
edge after the top's core-domain logic. The top sends the next
access only after the answer.

Every slice output is driven by a BUFx2 port buffer placed on the slice's
south edge, within a few microns of the pin. A BUFx2 reaches about 60 um of
the top's routing at SS within 80% of the kit's 320 ps slew limit, so an
output net that runs farther on the top needs a buffer of the top's own
beside the pin. The timing views give each output pin's drive and each input
pin's capacitance.

3. APB registers
================

3.1 Register map
----------------

The registers are given in the following table. An access to any other address
completes with PSLVERR, reads 0 and has no effect.

=======  ===========  ====  ==============================================================
Offset   Name         Type  Fields
=======  ===========  ====  ==============================================================
0x000    ID           RO    31:0 identity, 0x5158_0100
0x004    CONTROL      RW    0 CLEAR_ON_READ: a counter read through the window also clears it
0x008    STATUS       RO    0 BUSY, 1 ERROR, 2 CORE_RESET
0x010    TARGET       RW    2:0 KIND, 5:4 SLICE
0x014    INDEX        RW    8:0 INDEX
0x018    COMMAND      WO    0 WRITE: writing this register starts a command, read (0) or write (1)
0x020    DATA0        RW    31:0
0x024    DATA1        RW    31:0
0x028    DATA2        RW    31:0
0x02C    DATA3        RW    31:0
=======  ===========  ====  ==============================================================

Reset values are 0. Bits outside the listed fields read 0 and ignore writes.
COMMAND reads 0. Writes to ID and STATUS are ignored
and complete without error. STATUS.BUSY is set from the write of COMMAND until
the command has completed, and also after ``presetn`` is released until the
command handshake is idle (section 4). While STATUS.BUSY is set, a write of
CONTROL, TARGET, INDEX, DATA0 to DATA3 or COMMAND completes with PSLVERR and
has no effect, so the window stays stable while a command is in flight.
STATUS.ERROR is set when a command is aborted by a core reset, and cleared by
the next accepted write of COMMAND. STATUS.CORE_RESET is the core reset as seen in the
``pclk`` domain.

A transfer whose setup phase is in the first ``pclk`` cycle after ``presetn``
rises is answered with two wait states instead of one.

3.2 Window targets
------------------

A command acts on the resource that TARGET.KIND names, at INDEX, with the
words given in the following table. A read command writes the words read into
DATA0 to DATA3 when it completes, with zeros in the words that the kind does
not use. A write command takes the words from DATA0 to DATA3.

====  ===============  ==================  ======================================================
KIND  Resource         INDEX               Words
====  ===============  ==================  ======================================================
0     population map   0 to 511            DATA0 is the map entry
1     descriptor       0 to 255            DATA0 is bits 31:0, DATA1 bits 63:32; slice in SLICE
2     weights          0 to 255            DATA0 to DATA3 are bits 31:0 to 127:96; slice in SLICE
3     link enable      ignored             DATA0 bits 3:0 are the links n, e, s, w (1 = present)
4     counter          0 to 19 (bits 4:0)  DATA0 is the counter (section 3.5)
====  ===============  ==================  ======================================================

A write of COMMAND with KIND 5 to 7 completes with PSLVERR and no effect.
Index bits that a kind does not use are ignored.

3.3 Map entry and descriptor
----------------------------

The population map holds 512 entries, direct-mapped. The entry of population P
is at index P[8:0], and it matches only if its tag equals P[15:9]. The entry
fields are given in the following table.

=======  ==========  =================================================
Bits     Field       Meaning
=======  ==========  =================================================
31       valid       the entry holds a population
30:24    tag         population bits 15:9
23:20    mask        slices that receive the spike, bit S for slice S
19:12    descriptor  descriptor index in every slice of the mask
11:0     reserved    written and read back, otherwise unused
=======  ==========  =================================================

A descriptor is one 64-bit word with the fields in the following table.

=======  ============  ===========================================================
Bits     Field         Meaning
=======  ============  ===========================================================
11:0     weight base   first weight of the population, a multiple of 4
21:12    neuron base   neuron of synapse 0
31:22    count         number of synapses, 0 to 1,023
36:32    stride        neuron step between synapses
40:37    delay         ticks from firing to delivery, 1 to 15
41       shared        every synapse uses the weight at the weight base
63:42    reserved      written and read back, otherwise unused
=======  ============  ===========================================================

Synapse i (0 to count - 1) of the spike goes to neuron (neuron base + i x
stride) mod 1,024, with weight W[weight base + i], or W[weight base] when
shared is set. Weight w is byte w mod 16 of weight word w div 16, bits
8(w mod 16)+7 to 8(w mod 16). Weight addresses wrap modulo 4,096. The two low
bits of the weight base are ignored. A delay of 0 makes every event late.

3.4 Link-enable register
------------------------

The link-enable register is in the ``clk`` domain and is written and read
only through the window. Its bits are n (0), e (1), s (2) and w (3). It resets
to 0, all links absent.

3.5 Counters
------------

The counters are 32 bits wide, wrap at 2\ :sup:`32`, and reset to 0. A write
command loads DATA0 into the counter. A read command with CONTROL.CLEAR_ON_READ
set returns the value and clears the counter in the same cycle, so an increment
in that cycle is kept. The counters are given in the following table.

==========  ===============  ==================================================================
Index       Name             Counts
==========  ===============  ==================================================================
0           offmesh          flits dropped at an input for dx = -8 or dy = -4
1           absent           flits dropped because they were routed to an absent link
2           map_miss         ejected spikes whose map entry was invalid or had another tag
3           map_hit          ejected spikes sent to the slices
4 + 4S      slice S late     events dropped as late
5 + 4S      slice S busy     events dropped because their slot awaits its drain
6 + 4S      slice S full     events dropped because the free list was empty
7 + 4S      slice S discard  slots discarded because their drain had not ended
==========  ===============  ==================================================================

Indices 20 to 31 read 0 and ignore writes.

4. Resets and the command handshake
===================================

Each reset is asserted asynchronously and released by a two-flop synchronizer
in its own domain, which ``test_mode`` bypasses. Each domain's reset state is
passed to the other domain as a level through a two-flop synchronizer of that
domain, gated with its reset pin ahead of the synchronizer. The path from the
pin to the first stage is bounded by one ``clk`` cycle, so the core side sees
an APB reset within three ``clk`` cycles of its assertion, and the release
follows the reset synchronizer. The command crosses from ``pclk`` to ``clk``
as a request toggle through a two-flop synchronizer, and returns as an
acknowledge toggle through a three-flop synchronizer. The third stage keeps
the acknowledge from reaching the APB side ahead of the core reset level.
TARGET, INDEX, the data words and CONTROL are held stable by the APB side
while a command is in flight, and the core side's result words are held
stable from the acknowledge until the next request. ``clk`` must be at least
three times as fast as ``pclk``.

While ``rst_n`` is asserted, no credit, ready or valid output is high, the
mesh and the slices hold no traffic, and a write of COMMAND completes at once
with PSLVERR and no effect. A command in flight when the APB side sees the
core reset level is aborted. STATUS.ERROR is set, and STATUS.BUSY stays set
until the core side has left reset and the handshake is idle. Such a command
has no effect, or has taken effect in full before the reset. The core side
holds its acknowledge toggle equal to the synchronized request while it is in
reset, so that it never runs a command that was issued before or during its
reset. The core side copies the window when a command starts and dispatches
it three cycles later. A command that meets a new APB reset within those
three cycles is dropped, and one that has been dispatched completes without
toggling the acknowledge.

While ``presetn`` is asserted, routing, expansion and delivery go on, and
the core side holds its acknowledge toggle equal to the synchronized request
and ignores the request. After ``presetn`` is released, STATUS.BUSY stays set,
and COMMAND is refused with PSLVERR, until the synchronized acknowledge equals
the request. A command is therefore never lost, run twice or built from a
window in reset.

5. Requests that meet
=====================

The outcome, or the fact that the order is free, is given in the following
table for every case in which two requests meet on one address or resource.

.. list-table:: Requests on one resource
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Command against lookup on a map SRAM
     - The command's access takes the SRAM in its cycle, and the lookup samples
       its address one cycle later. A lookup that samples after the written
       word sees the new entry. Which spikes precede a command is free, because
       the two come from asynchronous domains.
   * - Command against descriptor or weight read in a slice
     - The configuration access takes the memory in its cycle, and the slice
       pipeline holds for that cycle, so a descriptor read or step due in that
       cycle goes one cycle later. Spikes that read the memory later see the
       new word.
   * - Two slots' inserts on one bank
     - Cannot occur: the tail-update stage serves one step of one spike, and so
       one slot, in each cycle. The lanes of one step take consecutive
       positions, which lie in four different banks.
   * - Insert and drain on one bank
     - The write and read ports are separate. A row belongs to exactly one
       slot or to the free list, and the drain reads only a slot that is closed
       to inserts, so the two never meet on one row.
   * - Allocation and return on the free list
     - Both take effect in the same cycle. A row returned in a cycle can be
       allocated from the next cycle on.
   * - Tick during an insert
     - Each step is judged against the T of the cycle in which it is in the
       tail-update stage. The steps of one spike that straddle the change of T
       are judged apart.
   * - Tick while a slot is still unfinished
     - The slot of the new T is discarded and counted if it is still awaiting
       or in its drain (Qinling-SXR Specification, sections 4.5 and 4.6).
   * - Core reset during a command
     - Section 4: the command is aborted and ERROR set, or it has completed.
   * - APB reset during a command
     - The command completes on the core side or is not started. Its result is
       lost with the APB state.
   * - Counter read and increment in one cycle
     - The read returns the value before the cycle. With clear-on-read the
       increment of that cycle is kept in the cleared counter.
   * - Counter write and increment in one cycle
     - The written value is loaded and the increment of that cycle is lost.
