.. ============================================================================
.. 008_slice_mutants.rst   Slice mutant survivors and the stronger bench
.. ============================================================================

=============================
Run 008: Mutants of the slice
=============================

The mutant draw of sign-off on the slice met both bars, with 28 of 30
mutants caught over all modules and 18 of 20 in control logic, but left
four survivors:

.. code-block:: text

   survivor 15 (all): rtl/slice/sxr_ring_ctrl.sv:231: 'following_tick == 4'(slot)' stuck at 0,
     in the logic of u_ring_ctrl.slot_empty
   survivor 24 (all): rtl/slice/sxr_ring_drain.sv:222: u_ring_drain.event_weight[10] inverted in
     'if (send && lane_valid[lane]) begin', ... (Yosys's $mux, pin A, bit 2 of 8)
   survivor 98 (control): rtl/slice/sxr_expand.sv:100: 'fetch_pending && (spare_valid || !step_free)'
     stuck at 1 ..., in the logic of u_expand.spare_desc
   survivor 104 (control): rtl/slice/sxr_ring_ctrl.sv:231: '(drain_close && drain_slot == 4'(slot)) ||
     (discard && following_tick == 4'(slot))' stuck at 0, in the logic of u_ring_ctrl.slot_used

Slot table
==========

Mutants 15 and 104 sit in the unrolled slot table, and each changes one
slot. In mutant 15 a discard of slot 13 leaves the slot's entry as it was,
so the entry still names the rows that the discard has just returned to
the free list. When the drain reaches the slot's next round, it reads
those rows again, delivers their events with tick 13 and returns the rows
a second time. In mutant 104 a close or a discard of slot 11 keeps the
number of positions used in its tail row. The first step of the slot's
next round then lands in the old tail row, which is back on the free list,
takes no new row and leaves the slot empty, so its events are lost without
a count. No run discarded slot 13 while it held rows (dr4 discards slot 10
and MC-4 slot 1), and no run filled slot 11 again after a round that ended
mid-row.

A new case at the end of the mc_ring run catches both. Every slot of every
slice takes a spike of 30 events while the cores take nothing, and on the
next lap each slot is discarded as T reaches it, 16 discards a slice. Only
the 24 events that slot 1 sent before the stall may then reach each core,
six a lane with tick 1. The model takes any event of a discarded round as
one that left the ring before the discard, so the case counts these
events at the core port itself. Two laps of five events into every slot
follow, the first after the discards and the second after drains that
ended mid-row, and each core must take exactly 10 events of every tick.
Mutant 15 now fails with 30 events of tick 13 at each core, and mutant 104
with the five events of tick 11 missing:

.. code-block:: text

   ERROR: every slot discarded: core 0 lane 0 took 8 events of tick 13, 0 expected
   ERROR: core 0 lane 0: event of tick 12 while tick 11 still has 5 events (cycle 45571)

Spare descriptor
================

Mutant 98 loads the spare descriptor register from the descriptor memory's
output in every cycle. In traffic that output holds the word of the last
spike fetched, which is the spare's own, so nothing changes until a
configuration read puts another word on it while a fetched descriptor
waits (Qinling-SXR Interface, section 5). The next spike then expands with
the word that was read. No run read a descriptor in traffic.

The dr5 run now sends eight bursts of eight 40-synapse spikes to every
slice, one burst a tick, and reads descriptor 71 of one slice in each
burst. The window is set up before the burst, so that the command reaches
the slice while it expands. The word read is checked against the one
written, and the model checks every event. Mutant 98 fails at the first
burst:

.. code-block:: text

   ERROR: core 0 lane 0: event of tick 4 while tick 3 still has 40 events (cycle 36965)

Event weight
============

Mutant 24 stays. It inverts the hold path of bit 2 of the lane 1 weight
register, so the slice's ``evt_weight`` changes only in cycles in which
lane 1 of ``evt_valid`` is low. The slice ports give the weight only with
the valid pulse (Qinling-SXR Interface, section 2). In the top, the event
lane writes a buffer entry only on valid, through a clock gate that valid
enables, and loads its output register from the slice only on valid. Only
``scan_en`` opens those gates otherwise, and it is held at 0 in ``func``
(Qinling-SXR Specification, section 6). No tile pin therefore changes
under any legal input, and the bench sees only the tile's pins. The top's
draw sets aside a like change in slice 3 (the load enable of
``event_neuron`` stuck at 1) as one that shows only in scan mode. The
slice's draw keeps mutant 24, because there ``evt_weight`` is an output.

Results
=======

Both draws were run with the bench, coverage and mutant checks before and
after the change:

===========  =======  ========  ========  ======================
Level        Draw     Before    After     Survivors after
===========  =======  ========  ========  ======================
sxr_slice    all      28 of 30  29 of 30  24
sxr_slice    control  18 of 20  20 of 20  none
qinling_sxr  all      29 of 30  29 of 30  9
qinling_sxr  control  19 of 20  19 of 20  107
===========  =======  ========  ========  ======================

The top's two survivors are those of run 005 in kind. Mutant 9 changes the
core side's check of the command kind, which the APB side already
refuses. Mutant 107 ends the last row of a slot at its third group, so the
drain sends empty groups and closes the slot one or two cycles later with
no event changed. Coverage did not move. The slice stays at 100% of its
369 lines and 137 branches, and the top at 874 of 880 lines and 367 of
374 branches.

Every run of the bench passes. The new cases add 14 us of simulated time
to dr5 and 8 us to mc_ring, 311 us for all 12 runs against 289 us before.
The 12 runs take 8 to 10 s together on a loaded machine, as before. Only
the bench, coverage and mutant checks were run, and gate-level simulation
of the new cases was not.
