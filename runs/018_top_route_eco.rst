.. ============================================================================
.. 018_top_route_eco.rst   Repairs on the routed top, by a scripted stage
.. ============================================================================

====================================================
Run 018: Repairs on the routed top, by a scripted stage
====================================================

Run 017's routed top failed sign-off on slack (setup -109.1 ps at SS),
electrical (slew over 0.32 ns on 26 pins, 9 input ports meeting logic with
no buffer), routing (one M4 spacing that the router left) and IR drop. The
worst path lost some 240 ps on one 150 um net from the spine to the pocket,
which the placed and global-routing estimates had not shown. A new top
route would take another three hours and give the same nets the same
chance. This run turns the ECO stage after the route (``10_eco``, which
only swapped LVT cells for SLVT) into a repair of the routed database that
routes only the nets it changes.

Stage 10_eco, as it now stands
==============================

``flow/scripts/route_eco.tcl`` on the route stage's database:

1. Fill and decap come out, and every other cell is locked.
2. The route stage's database is extracted in a session of its own
   (``flow/scripts/extract.tcl``); unchanged nets take that SPEF, and a net
   that repair changes takes the placement estimate.
3. ``repair_design``, then ``repair_timing -setup`` (margin 10 ps, every
   move: SLVT swap, sizing, pin swap, buffering, cloning), then
   ``repair_timing -hold`` (margin 5 ps, scan enable released).
4. Each input port whose net reaches a logic cell gets a buffer beside its
   loads' centre.
5. Sized and new cells are legalized; nothing else moves.
6. Nets to route again: every net whose pins changed, every net on a new,
   sized or moved cell, and the nets that the route stage left with a
   violation. They lose their wires; global routing gives them guides;
   every other net keeps its wire and loses its guides.
7. Fill goes back, and the detailed router runs. Where it stops on a pin
   without an access point (DRT-1231), that pin's net loses its wire, gets
   its stored guides back, and the router runs again (at most 8 times).
8. Any violation left fails the stage.

The route stage now hands the top's ECO stage up to 20 violations
(``ROUTE_VIOLATIONS_TO_ECO``, set in ``flow/flow.mk`` for the top only);
the slice's route stage still fails on any.

What the trials showed
======================

Each point below was met on the way, on the top's routed database of run
017 in a scratch folder, or on the slice's routed database:

- The detailed router keeps the wires of a routed database and routes the
  nets that have none. On the slice's routed database, 20 nets without
  wires, every other net with its wire and without guides: 122 violations
  after the first pass, 43 after the second. With every other net's guides
  kept as well: 92 and 43. Either way, the third pass stopped on a pin
  without an access point (DRT-1231), the scan enable pin of a flop on an
  untouched net of 29 pins; running ``pin_access`` first, or the router
  with ``-no_pin_access`` after it, changed nothing. With that net's wire
  taken out and its guides back, the second attempt routed on (166
  violations after its first pass, 49 after its fourth, where the trial
  stopped).
- Extraction rewrites the wires of the database that it reads. On the
  slice, the same 20-net trial after ``extract_parasitics`` in the session
  gave 403,071 violations after the first pass; on the top, 507,718 at 40%
  of it. Hence the extraction in a session of its own. Run 011's reading,
  that the router lays every net again beside its wire once the guides
  are kept (212,857 violations at 60% of its first pass), came from the
  same cause: that trial had extracted in its session.
- A cell removed or made through the database once parasitics are loaded
  stops the estimator at the next repair (EST-0104, "inconsistent
  parasitics state"): fill comes out before the parasitics, and port
  buffers go in after the last repair. The resizer's own ``insert_buffer``
  crashed in the legalizer (signal 8 in ``dpl::Opendp::pointOffMacro``).
- With the global router's estimate, ``repair_design`` stopped on one net
  whose stored guides reach 4 of its 5 pins (RSZ-0074, net ``_10481_``),
  so changed nets take the placement estimate.
- A cell that repair sizes up stays where it stood, locked, and overlaps a
  neighbour (DPL-0033): such cells are released to the legalizer.

Trials on the top
=================

Each trial ran the stage on the route stage's database of run 017 (the
route stage rebuilt by make at commit c606ddb gave that database byte for
byte: SHA-256 9a2440e9..., 10,789 s at 14 threads, 1 violation handed on).

.. code-block:: text

   Trial (commit)        Repair on extracted parasitics, setup SS     Router
   c606ddb, 8 threads    -109.0 -> -36.4 ps (TNS -9,404.6 -> -2,410.9)  see below
                         11 buffers, 53 sized (17 up, 36 to SLVT),
                         62 pin swaps, 9 hold buffers (hold FF +3.2 -> +5.1)
   93a01e2, 8 threads    -109.0 -> -38.1 ps (TNS -1,899.2), no pin swaps  stopped:
                                                                      DPL-0033
   8f73158, 8 threads    as 93a01e2                                    see below

Router passes of the first trial (c606ddb), under a second 14-thread route
on the machine, about 15 to 20 minutes a pass:

.. code-block:: text

   Attempt   Pass 0   Pass 1   Pass 2
   1         3,380    1,681    stopped at DRT-1231 on two untouched nets
                                (a scan enable net of 30 pins, and
                                u_mesh_n.pin_flit[23])
   2         5,004    3,320    3,223 (stopped by hand: too slow to converge)

The count barely fell from pass 1 to pass 2 of the second attempt. Two
causes were found by reading the stage: the fill that the stage put back
with the legalizer's filler set decaps, with M1 shapes of their own, into
gaps beside wires that are not routed again; and each pin swap routed two
nets again. Commit 93a01e2 puts the route stage's fill back where no
changed cell stands and fills changed gaps with plain fill only, and
leaves pin swaps out; its run stopped because the legalizer's filler takes
fill cells for empty space and filled over the fill put back (DPL-0033).
Commit 8f73158 fills the changed gaps row by row in the script; its fill
step passed. Made by ``make top-back`` (the flow's stage, other nets'
guides cleared, 8 threads) and, beside it in a scratch folder, a variant
that keeps every other net's guides so that the router may route again an
untouched net that meets a new wire (7 threads; not part of the flow):

.. code-block:: text

   Trial            Pass 0   Pass 1   Then
   flow, 8f73158    3,045    1,678    DRT-1231 in pass 2 on the same two
                                      nets as the first trial; second
                                      attempt at 70% of its pass 0 (3,315)
                                      when the session ended
   keep guides      2,803    DRT-1231 in pass 1 on the same two nets;
                             second attempt at 30% of its pass 0 (2,623)

Both stopped with the session. The fill change took some 300 to 600
violations off the first passes, and keeping the guides changed neither
the counts much nor the DRT-1231 stops. The two nets are now known; they
stop every trial at the same place, so the next step is to find such nets
before the router runs (pins of untouched nets beside changed cells), and
to read the violation report of a pass to see what holds the count up.

Not done in this run
====================

- No trial of the stage has finished its detailed route, so there is no
  routed, repaired top, no sign-off run and no own-check run of it. Every
  top figure in the README stays run 017's.
- The port-buffer item of sign-off names 9 ports; the stage buffers the 7
  inputs whose nets reach a logic cell in the timing reports of run 017.
  Which 2 more the check counts (perhaps inputs that meet a slice's pin
  directly) was not settled.
- The run time of a router pass over the whole top (10 to 20 minutes)
  makes each retry after DRT-1231 cost the whole route again; finding the
  nets at risk before the router runs would save it.
