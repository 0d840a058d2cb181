.. ============================================================================
.. 002_slice_placement.rst   Slice floorplan and placement
.. ============================================================================

===============================
Run 002: Slice through placement
===============================

The slice was taken from synthesis to detailed placement with ``make slice``
at four threads. The side follows from the measured cell area: A = 1,239.1
um2 and 3,043 um2 of macros give a core side of 90.72 um at 53%, and a die of
92.88 um with a 1.08 um margin. The weight SRAM stands on the west edge,
mirrored so that its pins face east, the descriptor SRAM north of the first
bank column, and the four ring banks in two back-to-back pairs. All 195
signal pins lie on the south edge in M3.

The placement report (``reports/place_summary.txt``) reads:

.. code-block:: text

   Standard cells, without taps         10214
   Standard-cell area with taps (um2)   1372.6
   Utilization                          53.7 %
   SLVT cells                           0 (0.0 %)
   Setup WNS, SS (ps)                   111.0

The worst path runs in the drain, from ``u_ring_drain.lane_valid[3]`` to
``drain_row[0]`` through 18 cells. On an earlier version of the ring
controller the tail-update loop (``step_slot`` to ``u_ring_ctrl.row_next``)
had only +19 ps. The slice RTL registers the slot entry and pending bit in
stage 10, with a write to the same slot passed straight through, which took
the loop off the critical list. The stage scripts stop on an unmatched
constraint, an unconstrained endpoint, an illegal macro or an open supply
pin, and none fired. Scan swapped 1,410 flops and stitched two chains of 705.
The layout picture is ``doc/images/sxr_slice_placed.png``.
