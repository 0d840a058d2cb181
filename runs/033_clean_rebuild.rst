.. ============================================================================
.. 033_clean_rebuild.rst   The whole flow from an empty build folder
.. ============================================================================

=====================================================================
Run 033: The whole flow from an empty build folder
=====================================================================

Run 033 builds both levels by make in an empty build folder, at commit
2356fc6, to take ``make signoff`` from a clean checkout to its end. The
slice was built at 4 threads, the top at 7, its detailed route and its
post-route passes at 14. Commit 2356fc6 changes only the post-route stage's
routing rounds and hand-over (below) and the ``signoff`` target against
commit a13d5ef; every stage up to the top's detailed route has the inputs
of run 029.

Changes
=======

- The post-route stage's routing rounds (``route_eco_route.tcl``): from
  the third round, the signal nets other than clock nets with a wire
  within 0.5 um of a violation that the round before left, on its layer
  or the next one up or down, get fresh guides along with the nets that
  the violation names. On the slice's routed database one M2 marker
  opened 20 nets, read in some 5 s.
- The first two post-route passes hand the violations that their last
  round leaves to the next pass, which routes those nets again; the
  third still fails on any. The stage reads the route stage's report as
  the rounds read the router's (escaped brackets kept), and stops on a
  net that is not in the design, where it dropped it before.
- ``make signoff`` signs off each level once it is built. A build that
  fails is written to ``build/signoff/make_signoff.log`` with the
  sign-offs and own checks that it leaves out, is not tried again by the
  checks, and fails the target.

Slice
=====

Every stage of the slice ran again (detailed route 1,975 s, no
violation). ``signoff run`` on it, into a folder of its own and without
``--record``, ended in SIGNOFF PASS (29 passed), with the figures that
``runs/signoff.csv`` holds from run 029:

.. code-block:: text

   synth_cells=10521 die_area_um2=9032.6 core_area_um2=8626.7
   cell_area_um2=1530.8 wire_length_um=77069 power_mw=41.936
   period_ns=0.9372 setup_slack_ns=0.069121 hold_slack_ns=0.01267
   timed_endpoints=7372 exceptions=4 excepted_endpoints=0

Top
===

The top's repair after the tree gave run 029's figures to the tenth of a
picosecond (setup at SS -120.2 ps before repair, TNS -31,429.3 ps; -90.1
ps and -17,658.2 ps after it; hold +27.0 ps). Its detailed route reported
29 passes in 14,658 s; the violations after each pass match run 029's
record as far as it goes (pass 15):

.. code-block:: text

   Pass         0       1      2      3      4    5    6    7    8    9
   Violations   20,125  5,712  5,133  1,055  668  433  329  178  103  78
   Pass         10  11  12  13  14  15  16  17  18  19  20  21  22  23 to 28
   Violations   66  64  64  22  22  22  8   8   4   4   4   2   2   1

The route hands one violation to the post-route stage:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:core1_evt_neuron[20] inst:u_slice1
     bbox = (1.0370, 82.6080) - (1.0800, 82.6320) on Layer M4

The output port ``core1_evt_neuron[20]`` has its pin on M6 at the die's
west edge, at y = 82.18 um, over slice 1, which stands at the die's west
edge; its driver, ``_21885_`` (INVx1), stands at (0.92, 95.85) um, north
of the slice. The slice's abstract obstructs M1 to M5 from x = 1.08 to
93.96 um only, so the strip of 1.08 um between the slice's edge and its
obstruction is open to the top's router, and the net's M4 wire there ends
43 nm from the obstruction. This is a reading of the marker, the pin and
the abstract; it has not been checked whether the reported failure of the
first post-route pass was at this net.

The first post-route pass (``10_eco``) started on this database; its
repairs read as run 032's first pass (446 registers given SLVT, 10 launch
clocks advanced, 2 left as they are). Its routing rounds, the other two
passes, the ECO revision, the sign-offs of the top and the ECO revision,
and the own checks had not ended when this record was written.

What failed or went unchecked
=============================

- ``make signoff`` has not run to its end in this run; the top's
  post-route passes were still running.
- Whether the wider rip-up of the third round and the hand-over to the
  next pass clear a violation against a block's obstruction, such as the
  one above, is not known: neither has yet run on the top.
- The slice's sign-off above was run without ``--record``; its figures
  were compared with ``runs/signoff.csv`` by reading.
