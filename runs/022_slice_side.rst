.. ============================================================================
.. 022_slice_side.rst   Slice side from the routed area, a scratch trial
.. ============================================================================

=====================================================
Run 022: Slice side from the routed area, a trial
=====================================================

The routed slice fills 56.4% of its core against the band of 53% plus or
minus one point (run 021). The flow derives the side from the synthesized
cell area (1,239.1 um2) at 53%, and the tree, repair and hold buffers then
add 29% to that area (1,599 um2 with taps once routed, run 010). This
trial derives the side from the routed area instead, in a scratch
checkout at commit 98c39c9 with its own build folder, and was not taken
into the flow.

Changes
=======

- ``flow/sxr_slice.tcl``: ``routed_growth`` of 1.29, by which
  ``flow/scripts/floorplan.tcl`` multiplies the synthesized cell area
  before it sizes the square at 53%.
- ``flow/scripts/floorplan.tcl``: the side rounded to the nearest multiple
  of 2.16 um (eight rows, also a multiple of the site and the M4 pitch)
  rather than up. The growth gives a core of 93.58 um, and rounding up
  would take it to 95.04 um, some 51.4%, below the band. The first build
  did that and was stopped at its route.

Slice
=====

``make slice-back slice-views`` at 4 threads gave a core of 92.88 um and
a die of 95.04 um (run 021: 90.72 and 92.88 um).

.. code-block:: text

   Figure                               Run 021 (010)        Trial
   Core side (um)                       90.720               92.880
   Utilization, placed                  53.6%                51.2%
   Utilization, routed                  56.4%                53.8%
   Hold buffers, routed                 2,484                2,397
   Setup SS / TT / FF (ps)              +95.1 / +200.2 / +235.6   +64.9 / +219.1 / +249.2
   Hold SS / TT / FF (ps)               +34.2 / +22.6 / +14.4     +38.4 / +25.2 / +12.9
   Power, IR drop                       41.9 mW, 0.55%       42.0 mW, 0.48%

``signoff run signoff/sxr_slice.toml -j 4`` in the scratch checkout, where
no lock is present to compare: 26 groups passed, and record failed, since
the figures recorded in ``runs/signoff.csv`` (die and core area, setup
slack) belong to the slice of run 021. The utilization of 53.8% lies
inside the band, 0.2 points from its edge.

Top
===

The top's floorplan follows the slice's abstract: 241.488 x 202.230 um,
W/H 1.194, keep-out 3,900.4 um2 (7.99%), spine 11.88 um and vertical
channel 10.37 um as before. Its stages ran through repair after the
tree at 7 threads:

.. code-block:: text

   After repair, scan_en at 0 (SS / FF, ps)   Run 020           Trial
   Setup WNS                                  -31.2 / +208.2    -35.6 / +196.5
   Hold WNS                                   +24.3 / +12.8     -29.5 / -29.1
   Hold violations found, then repaired       1,354, all        1,535, down to -30.4 ps

Hold repair stopped with RSZ-0064 (unable to repair all hold checks within
margin) at its first worst endpoint, ``u_mesh_s.pin_flit[24]$_DFF_P_/D``,
after adding 0.5% of area. Read on the repaired database at SS (placed
estimate), the worst hold paths run from mesh inputs to their port
registers, here on the north link:

.. code-block:: text

   mesh_n_in_flit[17] (in), input delay 0 at the mean arrival    470.9
   three hold buffers (BUFx2)                                     528.0 arrival
   u_mesh_n.pin_flit[17]$_DFF_P_/CLK, clock network delay         551.6
   library hold time, uncertainty                                  13.4
   slack                                                          -37.0

The register's clock comes 82 ps after the mean register arrival at which
the port's budget is referenced (run 020's port registers lay within
22 ps of it), so these inputs need more hold delay than in run 020.
Why repair stopped after three buffers on such a path was not read (run
020's repair put eight on the same input). The repair limit was not the
cause: the repaired top fills 84.7% of its core with the slices and
memories counted, against its limit of 87% (run 020: 85.0%). The same
hold repair, called once more on the repaired database in a scratch
session (``repair_timing -hold -hold_margin 15 -max_utilization 87
-verbose``, scan enable free), went on for some 2,000 iterations, reported
21 hold buffers inserted and ended at +15.0 ps, so a second call in the
stage is the first thing to try.

The build was stopped in global routing, since a top that misses hold
after repair is not worth routing, and a route, the ECO stage and
sign-off of a new top would not have finished in the time left.

The top was then taken on from the repaired database by ``make top-back``
in a second scratch checkout (feed points regenerated, 52 a net), since
the stage on global routing repairs hold again. Global routing took
16 min 51 s to end with no overflow (run 020: 539 s for the whole stage)
and read, before repair:

.. code-block:: text

   Corner   Setup WNS   Setup TNS   Hold WNS   Hold TNS
   SS         -47.9      -393.5      -25.3      -673.8
   FF        +210.3        0.0       -24.7     -1568.1

Its ``repair_design`` then put long-wire buffers over the slices beyond
the legalizer's reach twice (DPL-0036 on ``wire8812`` and ``wire8843``),
each legalized with the wider search and repaired again, the loop that
did not converge in run 017. The build was stopped there, some 45
minutes into the stage, since its route, ECO stage and sign-off could not
have finished in the session.

So a slice inside the band is reachable with the outline formula applied
to the routed area, at a cost of 30 ps of the slice's setup margin and
5.2 um of the top's width and 4.3 um of its height. On the larger
outline the top's hold repair after the tree and the repair on global
routing must both be made to converge before the top can be routed, and
its setup on global routing starts 19.5 ps below run 020's.
