.. ============================================================================
.. 009_top_route.rst   Top from the tree to GDS
.. ============================================================================

=============================
Run 009: Top from tree to GDS
=============================

The top was taken from the balanced tree of run 007 through repair, global
and detailed routing, fill and GDS, with the slice's views written from the
routed slice, one corner a session.

Repair after the tree started from the skew that the balance leaves and met
hold at both corners with a 15 ps margin:

.. code-block:: text

   Before repair, scan_en at 0
     slow            -39.8    -3965.7      -84.4   -22478.6
     fast            229.2        0.0      -61.2   -26409.2
   After repair, scan_en at 0
     slow            -12.0     -335.3       16.4        0.0
     fast            228.8        0.0       13.5        0.0
   Cells added by hold repair           9742

Most of the hold buffers sit on shift paths, which are repaired with
``scan_en`` free, and on the port inputs, whose budgets count from the mean
arrival while the latest leaves, among them the east and north port
registers, stand about 20 ps behind it. Global routing then took 16 extra
iterations to reach no overflow, and read setup and hold worse than the
placement estimate:

.. code-block:: text

   Global routing, before repair
     slow           -180.5   -28958.2      -18.3     -107.3
     fast             74.1        0.0      -48.0    -8500.6

Its repair met setup (WNS +20.1 ps against a 20 ps margin) with 252
buffers for slew and capacitance and 54 for timing. The hold repair that
follows in the slice's stage had not ended after more than an hour on these
parasitics and was stopped. Global routing at the top therefore repairs
setup alone, and hold is left to sign-off's figures and a later ECO. A
second attempt then stopped in legalization, where two long-wire buffers
over a slice lay beyond the default search (DPL-0036), so the top widens
that search.

With both changes global routing ended without overflow, and its setup
repair left the following figures, on global-routing parasitics:

.. code-block:: text

   Global routing, after repair
     slow            -25.2     -300.9       -2.5       -6.0
     fast            148.8        0.0      -57.9    -8247.8
   Overflow                 0

Detailed routing of that database was started in a scratch folder from the
committed scripts and settings, and had reached 60% of its first pass with
8,415 violations after 32 minutes when the session's time ran out, so the
top has no routed database or GDS yet. A whole sign-off run of the top was
not made. Its function groups ran by ``--only`` on the synthesized top and
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed    (lines 99.3%, branches 98.1%)
   PASS  mutants      2 of 2 items passed    (29 of 30, control 19 of 20)
