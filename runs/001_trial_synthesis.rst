.. ============================================================================
.. 001_trial_synthesis.rst   Lane count at the first synthesis
.. ============================================================================

==============================
Run 001: Trial synthesis lanes
==============================

The slice was synthesized at full size with both lane counts that the plan
allows, on the RTL of commit b94ac16, with the flow's synthesis stage (LVT,
ABC mapped for delay at 937.2 ps, slow corner). The four-lane count comes
from ``make slice-synth``, the two-lane count from the same script with
``SYNTH_PARAMETERS="LANES=2"``. The results are given in the following table.

======  ======  ================  =====  ===================
LANES   Cells   Cell area (um2)   Flops  Side S at 53% (um)
======  ======  ================  =====  ===================
2       10,027  1,164.8           1,343  89.9
4       10,741  1,239.1           1,410  90.7
======  ======  ================  =====  ===================

The planned size is about 22,000 cells a slice. Both counts lie far below it,
and four lanes come nearer, so ``LANES`` stays at 4. The lanes are a small
part of the slice: the ring controller's slot table, free list and next-row
links and the drain make up most of its flops. The slice is therefore about
half the estimate, as the design review's finding DR-9 expected, and its side
is derived from the measured area (section 7.1 of the specification) as
90.72 um of core, 92.88 um of die with a 1.08 um margin.

The top, with the slices as black boxes, came to 22,912 cells (3,223 um2)
against its estimate of 14,000. The event buffers (16 lanes of six entries)
and the mesh input buffers hold most of its 5,550 flops. Nothing was added
or removed to approach either estimate. The whole design therefore places
about 66,000 cells, against the planned 102,000.
