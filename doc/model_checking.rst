.. ============================================================================
.. model_checking.rst   Murphi models of the mesh link and delay ring
.. ============================================================================

==========================
Qinling-SXR Model Checking
==========================

Two protocols of Qinling-SXR are model-checked with rumur before their RTL is
written. ``model/murphi/credit_link.m`` holds the credit loop of one mesh link
between two tiles, with the link-enable register and the core reset.
``model/murphi/slice_ring.m`` holds the insert and drain pipeline of the slice
delay ring cycle by cycle, with its tables, the tick advance and the event
credits toward the core. Both models are cut to the smallest size at which
requests still collide, and both pass with the decisions of section 4. Most
of these decisions were found as counterexamples with the rule set the other
way, and each such variant is kept and must still fail (section 6).

1. Models
=========

1.1 Sizes
---------

The models are reduced from the design as given in the following table.

========================  ========  ======  ===============  ====================
Item                      Design    Model   Constant         Model
========================  ========  ======  ===============  ====================
Link input buffer         8 flits   2       ``CAPACITY``     ``credit_link.m``
Tick slots                16        4       ``SLOTS``        ``slice_ring.m``
Ring rows                 64        4       ``ROWS``         ``slice_ring.m``
Events in a row           12        2       ``ROW_EVENTS``   ``slice_ring.m``
Lanes                     4         2       ``LANES``        ``slice_ring.m``
Groups in a row           3         1       ``GROUPS``       ``slice_ring.m``
Event credits a lane      6         2       ``CREDITS``      ``slice_ring.m``
Cycles between advances   32 min.   2 min.  ``TICK_GAP``     ``slice_ring.m``
Slot offset of a step     1 to 15   1 to 3  ``STEP_KINDS``   ``slice_ring.m``
Ticks to take an event    15        3       ``TAKE_WITHIN``  ``slice_ring.m``
========================  ========  ======  ===============  ====================

The slot offset of a step is its delay less the spike's age, which is all
that the tail update uses. The rows are a rumur scalarset, so states that
differ only in the naming of rows are explored once.

A smaller tick gap admits every trace that the specified gap admits, so it
checks a superset. With four slots a full ring is four ticks, and "16 ticks"
in the specification reads as four ticks in the model. The interface's limit
of 15 ticks for a core to take an event is one tick short of a full ring, and
reads as three ticks.

1.2 Results
-----------

The runs of ``make model`` are given in the following table, with rumur
2025.02.02 on four threads.

===============  ==========  ========  ===========  ========  ======
Model            State bits  States    Rules fired  Run time  Result
===============  ==========  ========  ===========  ========  ======
``credit_link``  51          45        115          < 1 s     pass
``slice_ring``   180         225,300   6,089,258    38 s      pass
===============  ==========  ========  ===========  ========  ======

A cover that is never reached counts as an error in rumur, so every cover
named in sections 2.3 and 3.5 was reached in these runs.

2. Mesh link model
==================

2.1 Behaviour
-------------

The sending tile holds a credit counter and sends a flit while it holds a
credit. The receiving tile keeps the flits in its buffer and frees the head,
forwarded, ejected or dropped alike, with one credit pulse back. Flits and
credit pulses travel in order on two wires, and every action interleaves
freely with every other, so any latency of the pin registers is covered.

The link-enable bit of each end resets to absent. While the sender's bit is
absent, flits routed to the link are dropped before they reach it and its
credit input is ignored. While the receiver's bit is absent, arriving flits
are ignored and no credit is returned. After a core reset both bits are
written and traffic starts once both ends agree, present or absent.

The core reset of both tiles can occur at any point and clears both ends and
both wires in one step. Each tile releases its reset through its own
synchronizer, one or two cycles apart, but every link stays absent until its
register is written through the window, which takes far longer, so one step
stands for the whole reset.

2.2 Checks
----------

The model checks the following properties.

======================  ======================================================
Property                Check
======================  ======================================================
Overflow                a flit that arrives at a full buffer, or a credit that
                        arrives at a full counter, is an error
Credit leak             on an idle present link (no flit or credit in flight,
                        buffer empty) the sender holds every credit
Order                   flits leave the buffer in the order they were sent
Dead link               a present link in traffic never holds no credit with
                        nothing in flight
Deadlock                rumur's stuttering deadlock check
======================  ======================================================

2.3 Results
-----------

The model passes with 45 states. The covers reached a full buffer, a flit and
a credit crossing on the wires, a sender out of credits and an edge link
absent at both ends in traffic. A reset of one tile alone and a link-enable
write in traffic both fail (MC-6 to MC-8).

3. Delay ring model
===================

3.1 Behaviour
-------------

One rule is one rising edge of ``clk``. Its inputs are chosen freely in every
cycle: a step in the tail-update stage (none, or a slot offset of 1 to 3 with
1 or 2 valid lanes), a tick advance once the gap allows it, and for each lane
whether the core takes the event that the top presents. The edge then does
the following, every decision being taken on the state before the edge.

1. The bank write register loaded at the previous edge is written to its row.
2. Each lane whose event the core takes returns one credit.
3. The tail update judges the step against T. A step into a pending slot is
   dropped as busy. Otherwise its lanes take positions n to n + m - 1, a new
   row is taken from the free list and linked after the tail when a lane
   spills past the tail row, the lanes that need a row are dropped as full
   when the free list is empty, and the bank write register is loaded.
4. The drain closes an empty slot, opens the next slot, sends a group or
   reads the next row (section 3.2).
5. At a tick advance the pending bit of the new T is set. A slot still
   pending is discarded first, its rows go back to the free list in one
   splice and the drain moves on to the next slot.

A late step changes no state other than a counter and is left out.

3.2 Drain
---------

The drain opens slot d when its pending bit is set and, for d = T, no earlier
than the second edge after T advanced. It reads the head row at the opening
edge, returns it to the free list at that edge and moves the slot's head and
row count on. A group is sent when every lane that carries an event has a
credit, and the first group of a slot waits until every lane holds all its
credits. The next row is read at the edge at which the current row's last
group is sent. When the last group of a slot is sent, its pending bit clears
and the drain moves to the next slot. An empty slot is closed at the edge
after it is opened.

The top's lane buffers are part of the model. A lane buffer holds up to its
credits of events, and the core takes them in order. Nothing is flushed from
the buffers at a tick advance (``STALE_FLUSH`` false). The core is held to
the rule of Qinling-SXR Interface, section 1.4, scaled to four slots. It can
stall a lane for any number of edges, but takes an event at once when the
event is three ticks old (``TAKE_WITHIN``). The rule itself lets such an
event wait until T next advances. T can advance at any edge once the gap
allows, so the model's core does not wait.

3.3 Checks
----------

An event is held as the number of ticks until it is due, which names its slot
and its round. The model checks the following properties.

==========  ==================================================================
Property    Check
==========  ==================================================================
Ownership   every row lies in exactly one list (a slot or the free list), every
            list reaches its tail in its own count of rows, and a bank write
            lands only in a row that its slot owns
Data        no write lands on a live event, no read and write meet on one row
            at one edge, the read register is reloaded only when every event
            in it has been sent, and every event sent was written for the
            drain slot and its current round
Order       the top's buffers hold events of one tick only, credits and
            buffered events add up to the credit count, and the core takes
            no event early or a full ring late
Drain       the pending slots run from the drain slot to T, and the drain
            works only on a pending slot
Progress    while T holds, no step arrives and the core takes every event,
            each edge lowers a work measure (section 3.4)
==========  ==================================================================

3.4 Progress measure
--------------------

The liveness pass of rumur took about four minutes on this model alone, so
progress is checked as an assertion instead. The measure is

   W = 4 p + 2 E + B + (2 while waiting, else 1) + (1 - s)

where p is the number of pending slots, E the events they still hold, B the
events in the top's buffers and s the saturated count of edges since the last
advance. Every edge in which T holds, no step arrives and the core takes every
presented event must lower W while work remains. W cannot fall below zero, so
the drain then finishes every pending slot and the core receives every event.
The check fails at once if the first group is made to wait for a credit that
never returns.

3.5 Results
-----------

The model passes with 225,300 states. The covers reached a busy drop into a
slot that waits behind a stalled drain (Qinling-SXR Design Review, SR-1, at
four slots), lanes dropped on an empty free list, slot T opened at the
earliest allowed edge, and a slot discarded while in its drain.

4. Decisions
============

The rules that the models had to fix are given in the following table. The
first column names the counterexample that shows the rule is needed.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Decision
     - Specification text today
   * - MC-1
     - The first read of slot T is at the second edge after T advanced, no
       earlier. At the first edge it meets the last write of the old T.
     - Stated (Qinling-SXR Specification, section 4.6).
   * - MC-2
     - A step into any pending slot is dropped as busy, including a slot that
       waits unopened behind the drain.
     - Stated (Qinling-SXR Specification, section 4.4). The wording of the
       Qinling-SXR Architecture Plan, section 5, a slot "still being
       drained", is narrower and fails.
   * - MC-3
     - The read data of a row is held in a drain register until its last
       group is sent, and the next row is read at the edge at which that group
       is sent. A read in a fixed cycle of the row loses stalled groups.
     - Stated (Qinling-SXR Specification, section 4.6).
   * - MC-4
     - The drain moves the slot's head row and row count as it returns each
       row, so that a discard returns exactly the rows the slot still owns.
     - Stated (Qinling-SXR Specification, section 4.6).
   * - MC-5
     - The top's lane buffers are not flushed when T comes round to the slot
       of the events they hold. A core must instead take every event within
       15 ticks of its tick. A core that stalls longer takes the event a full
       ring late with a tick that looks current. The model's core keeps to
       the rule at three ticks, and the model passes without a flush.
     - Stated (Qinling-SXR Interface, section 1.4).
   * - none
     - The free list is linked through the next-row table, with a head, a
       tail and a count, so a discard returns a whole slot in one cycle
       together with one drain return and one allocation. An allocation sees
       the list as it was before the cycle.
     - Stated (Qinling-SXR Specification, section 4.3).
   * - none
     - At an edge that discards the drain's own slot the drain neither sends
       nor reads.
     - Stated (Qinling-SXR Specification, section 4.6).
   * - MC-6, MC-7
     - The core reset is applied to both ends of every link at once.
     - Stated (Qinling-SXR Interface, section 1.1).
   * - MC-8
     - Link-enable bits are written after the core reset and before any core
       injects, with the same value at both ends of a link, and are not
       changed in traffic. Changing a link needs a core reset of the mesh.
     - Stated (Qinling-SXR Interface, section 1.1).

5. Counterexamples
==================

Each case gives the model's trace edge by edge, taken with one thread, and a
scenario that a top-level bench runs at full size. Slot numbers in a trace
are absolute ticks modulo 4. In the bench scenarios edge 1 is the edge that
captures the first spike in a mesh input register, a tick pulse sampled at
edge p makes T advance at edge p + 2, and a spike's tail-update cycle is the
cycle between edges 10 and 11, so its bank write lands at edge 12. The map
sends every spike of a scenario to slice 0 only, and the slice and core
counters are read through the window afterwards.

5.1 MC-1, drain opens slot T one edge after T advanced
------------------------------------------------------

The trace with ``OPEN_DELAY`` set to 1 is given in the following table.

====  =============================================  ===========================================
Edge  Inputs                                         State after the edge
====  =============================================  ===========================================
1     step for slot 1, one lane, T advances to 1     slot 1 pending with one event, bank write
                                                     register holds row a position 0
2     none                                           drain opens slot 1 and reads row a while
                                                     the bank writes row a
====  =============================================  ===========================================

At T = 0 the bench runs a spike of tick 0, delay 1 and count 1, with the tick
pulse sampled at edge 9, so that T advances to 1 at edge 11, the edge that
ends the tail-update cycle. One event must reach core 0 lane 0 with
``coreC_evt_tick`` 1. The same run with the pulse at edge 10 also delivers
it, and with the pulse at edge 8 the step sees T = 1 and the event is dropped
as late (slice 0 late counter 1). An assertion in the bench holds that no
ring bank is read and written at one row in one cycle.

5.2 MC-2, step into a slot that waits for its drain
---------------------------------------------------

The trace with ``BUSY_WAITING`` false, where only the opened slot refuses
steps, is given in the following table.

====  =============================================  ===========================================
Edge  Inputs                                         State after the edge
====  =============================================  ===========================================
1     step for slot 1, one lane                      slot 1 holds one event in row a
2     step for slot 1, two lanes, T advances to 1    slot 1 holds three events in rows a and b
4     step for slot 2, one lane, T advances to 2     drain opens slot 1, slot 2 holds one event
                                                     in row c
5     none                                           two events sent, row b read
6     T advances to 3                                last event of slot 1 sent, lane 0 buffer
                                                     full, drain moves to slot 2
7     step for slot 6 (offset 3, slot 2), one lane   step appended to row c position 1 while
                                                     the drain opens slot 2 and returns row c
8     none                                           write lands in row c, which slot 2 no
                                                     longer owns
====  =============================================  ===========================================

Two bench runs cover this rule. In the first, a spike of tick 2, delay 1 and
count 48 arrives at T = 2 and fills slot 3, and core 0 holds every ready low
from the first event of tick 3. T advances to 4, 5 and 6, so slots 4 to 6
wait unopened. At T = 6 a spike of tick 6, delay 14 and count 4 targets
slot 4 and must be dropped as busy (slice 0 busy counter 4). When ready
returns high later in tick 6, all 48 events arrive with tick 3, and no event
of the second spike is ever presented. In the
second, the core stalls so that at T = 3 the drain still waits to open
slot 2, and a spike of tick 3, delay 15 and count 4 targets slot 2. It must
be dropped as busy as well.

5.3 MC-3, next row read while a group is stalled
------------------------------------------------

The trace with ``READ_ON_SEND`` false, where the next row is read in the last
group cycle whether that group is sent or not, is given in the following
table.

====  =============================================  ===========================================
Edge  Inputs                                         State after the edge
====  =============================================  ===========================================
1     step for slot 1, one lane, T advances to 1     slot 1 holds one event
2     step for slot 2, one lane                      slot 2 holds one event
3     step for slot 2, two lanes, T advances to 2    slot 2 holds three events in two rows,
                                                     drain opens slot 1
4     none, core takes nothing                       slot 1's event sent on lane 0, drain moves
                                                     to slot 2
5     none                                           drain opens slot 2 and reads its first
                                                     row, first group waits for lane 0's credit
6     none                                           second row read over the unsent first group
====  =============================================  ===========================================

The bench runs a spike of tick 0, delay 1 and count 1 and a spike of tick 0,
delay 2 and count 24, so slot 2 holds two rows. Core 0 holds lane 0 ready low
from T = 1 until 40 cycles after T advances to 2, with lanes 1 to 3 ready,
and the next tick pulse comes at least 64 cycles later. The event of tick 1
must arrive first, then all 24 events of tick 2, six on each lane, none lost
or repeated.

5.4 MC-4, discard of a slot that the drain has partly read
----------------------------------------------------------

The trace with ``HEAD_FOLLOWS`` false, where the drain walks the rows with
its own pointer and leaves the slot's head as it was, is given in the
following table.

====  =============================================  ===========================================
Edge  Inputs                                         State after the edge
====  =============================================  ===========================================
1-3   steps for slot 1 of one, two and two lanes,    slot 1 holds five events in rows a, b
      T advances to 1 at edge 3                      and c
5     T advances to 2                                drain opens slot 1, row a read and returned
6     none                                           two events sent, row b read and returned
7     T advances to 3                                two events sent, row c read and returned,
                                                     every credit spent
9     T advances to 4                                core still takes nothing, the four
                                                     buffered events are three ticks old
10    core takes lanes 0 and 1                       two events taken
11    T advances to 5, slot 1 comes round, core      discard returns rows a, b and c, which are
      takes lanes 0 and 1                            already free
====  =============================================  ===========================================

The bench runs a spike of tick 0, delay 1 and count 48, so slot 1 takes four
rows. Core 0 holds every ready low from T = 1 to T = 18. The drain sends 24
events, six on each lane, and has read the first three rows. At T = 17
slot 1 is discarded (slice 0 discard counter 1). The 24 events already in
the top's lane buffers are not withdrawn, since the design has no flush
(decision MC-5): they are taken with tick 1 once ready returns, and the late
counter stays 0. After
ready returns high, a spike of delay 15 and count 768 with no tick pulse for
250 cycles must be delivered whole with no event dropped as full, which shows
that the free list again holds 64 distinct rows.

5.5 MC-5, event taken a full ring late
--------------------------------------

The trace with ``TAKE_WITHIN`` 4, where the core can hold an event for a full
ring, is given in the following table.

====  =============================================  ===========================================
Edge  Inputs                                         State after the edge
====  =============================================  ===========================================
1     step for slot 1, one lane, T advances to 1     slot 1 holds one event
3     T advances to 2                                drain opens slot 1
4     none                                           event sent on lane 0, core holds ready low
5, 7  T advances to 3 and 4                          event still in the lane 0 buffer, three
                                                     ticks old at T = 4
8     none, core takes nothing                       event held past the limit of the rule
9     T advances to 5 (slot 1 again)                 event a full ring old
10    core takes lane 0                              event taken with tick 1 at T = 5, a full
                                                     ring late
====  =============================================  ===========================================

With ``TAKE_WITHIN`` 3 the core takes the event at edge 8, and the model
passes. The bench runs a spike of tick 0, delay 1 and count 1. Core 0 holds
lane 0 ready low from T = 1 until ten cycles after T advances to 17. Such a
core breaks the 15-tick rule, and the bench checks that the design still
delivers the event once with tick 1 and leaves the late counter at 0. A
second run releases ready after T advances to 16, within the rule, and the
event must be delivered once with its own tick.

5.6 MC-6, sending tile reset alone
----------------------------------

The trace with ``RESET_ALONE`` 1 is given in the following table.

====  =============================================  ===========================================
Step  Action                                         State after the step
====  =============================================  ===========================================
1-3   both ends enabled, traffic starts              sender holds 2 credits
4     flit 0 sent                                    1 credit, flit 0 on the wire
5     sending tile reset alone                       sender absent with 2 credits
6     sender's link enabled again                    sender present with 2 credits
7     flit 0 arrives                                 buffer holds flit 0
8     flit 0 leaves the buffer                       credit on the wire
9     credit arrives                                 counter already full, error
====  =============================================  ===========================================

In a bench where the design is the sender and the bench plays its east
neighbor, the bench keeps one flit and holds back its credit, resets the
design alone and enables link e again, then returns the credit, which would
take the counter past 8. The bench test of the rule resets its neighbor
models with the design. With three flits held in the neighbor at the reset,
the design must send exactly 8 flits after the link is enabled and hold 8
credits once the neighbor has freed them.

5.7 MC-7, receiving tile reset alone
------------------------------------

The trace with ``RESET_ALONE`` 2 is given in the following table.

====  =============================================  ===========================================
Step  Action                                         State after the step
====  =============================================  ===========================================
1-3   both ends enabled, traffic starts              sender holds 2 credits
4     receiving tile reset alone                     receiver absent, buffer empty
5     flit 0 sent                                    1 credit
6     flit 0 arrives and is ignored                  no credit returns
7     receiver's link enabled again                  idle link with 1 credit, error
====  =============================================  ===========================================

In a bench where the design is the receiver, the bench's west neighbor sends
eight flits while the design alone is in reset or before its link w is
enabled again. None is taken and no credit returns, so the neighbor's counter
stays at 0 and the link is dead until a core reset of both.

5.8 MC-8, link-enable written in traffic
----------------------------------------

The trace with ``LIVE_ENABLE`` true is given in the following table.

====  =============================================  ===========================================
Step  Action                                         State after the step
====  =============================================  ===========================================
1     traffic starts with both ends absent           sender holds 2 credits
2     sender's bit written present                   sender present, receiver absent
3     flit 0 sent                                    1 credit
4     flit 0 arrives and is ignored                  no credit returns
5     receiver's bit written present                 idle link with 1 credit, error
====  =============================================  ===========================================

In the bench, a core injects a flit routed east on a tile whose link e is
present while the neighbor's link w is still absent. The flit is lost without
a count and one credit is gone for good. The bench test of the rule enables
both ends before the first injection and then checks that the credit count
returns to 8 whenever the link is idle.

6. Running
==========

``make model`` builds and runs both models and fails if either reports an
error, an unreached cover or a deadlock. ``make model-counterexamples`` builds
each variant of section 5 into ``build/murphi/``, runs it and fails unless it
fails with its expected message. Both use at most four threads (``THREADS``).
The variants are given in the following table.

======  ============================  ======================  ================================================
Case    Variant                       Setting                 Expected failure
======  ============================  ======================  ================================================
MC-1    ``ring_open_early``           ``OPEN_DELAY`` 1        bank read and write meet on one row
MC-2    ``ring_busy_drain_only``      ``BUSY_WAITING`` false  write lands in a row that its slot does not own,
                                                              or bank read and write meet on one row
MC-3    ``ring_read_ahead``           ``READ_ON_SEND`` false  read register reloaded while it holds unsent
                                                              events
MC-4    ``ring_head_fixed``           ``HEAD_FOLLOWS`` false  discard returns rows that are already free, or
                                                              every row has exactly one owner
MC-5    ``ring_core_stall``           ``TAKE_WITHIN`` 4       core accepts an event early or a full ring late
MC-6    ``link_sender_reset``         ``RESET_ALONE`` 1       credit arrives at a full credit counter
MC-7    ``link_receiver_reset``       ``RESET_ALONE`` 2       no credit leak on an idle present link
MC-8    ``link_enable_in_traffic``    ``LIVE_ENABLE`` true    no credit leak on an idle present link
======  ============================  ======================  ================================================

The counterexample runs take about 70 s in all, the longest variant
(``ring_head_fixed``) taking 22 s. With more than one thread the search order
varies, so a variant can stop at another state of the same fault than the
trace shown here. ``THREADS=1`` gives the traces above in about seven
minutes, the longest variant taking 231 s.
The rumur package is installed by hand and the models are not part of CI.

7. What the models leave out
============================

The link model leaves out the following:

- the reverse direction of the link, which is the same loop
- the flit fields, the routing and the crossbar (a flit is its sequence
  number)
- the counters, and the drop of a flit at the sender, which changes no
  link state
- the reset's duration and release skew (section 2.1)
- more than one link, so deadlock freedom of the mesh itself rests on
  dimension-ordered routing and is not checked here

The ring model leaves out the following:

- the spike queue, the descriptor and weight reads and the expansion, so a
  step arrives with any slot offset and lane count in any cycle
- neuron and weight values, the lane-to-bank steering and the bank and field
  of a position (an event is its due tick)
- the counters, and late steps, which change nothing else
- more than one group in a row, so the order of groups within a row and the
  next-row read are checked only at a row's last group
- configuration accesses, which take a cycle from the pipeline like an idle
  step
- the tick pipeline from the pin, the credit return delay from the core pins
  and any reset after the first
- spikes more than 3 ticks old, which alias like spikes more than 15 ticks
  old in the design
- a core that holds an event three ticks old for part of that tick, which
  the rule allows (section 3.2)
- sizes past those of section 1.1
