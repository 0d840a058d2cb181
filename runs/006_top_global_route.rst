.. ============================================================================
.. 006_top_global_route.rst   Top global routing trials
.. ============================================================================

================================
Run 006: Top global routing trials
================================

The placed top of run 003 was routed globally in scratch sessions, before the
clock tree, to find out whether its floorplan can be routed at all. Each
trial loaded ``6_place.odb`` and ran ``global_route`` with five congestion
iterations and ``-allow_congestion``, so that the overflow left after a fixed
effort could be compared. The scripts were one-off Tcl files in the build
folder, and only their result went into the flow.

The first trial held back a quarter of the tracks on every layer, as the
kit's own settings do, and left overflow in the spine's arms:

.. code-block:: text

   M2   ...  43.06%   1 / 0 /  9
   M4   ...  31.54%   1 / 0 / 12
   M6   ...  19.23%   1 / 0 /  7
   M7   ...   3.05%   0 / 0 /  0
   Total      22.19%   3 / 3 / 33
   violation type: Horizontal congestion ... capacity:19 usage:20 overflow:1
   bbox = (57.5700, 93.4800) - (58.1400, 94.0500)

Every marked gcell lay in the spine (y from 92.9 to 108.3 um), between x 52
and 67 um and between x 176 and 195 um, where the west slices' pins and the
east strip meet the spine. Each missed by one track. Without the iteration
limit the router had not converged after 48 more iterations (45 minutes),
so the run was stopped.

The floorplan at that time also closed every routing layer over the slices'
1.08 um margins, inside their outlines. Those obstructions raised the
overflow to 203, 176 of it on M6 in a row of gcells over the south-east slice
(y 53.0 um, x 103 to 135 um), so they were dropped from the floorplan. A
slice's abstract already closes each of its layers over the extent of its
own shapes.

Since M6 and M7 had most of the free capacity, the next trials lowered the
share held back on the upper layers:

===================================================  ========  ==========
Adjustment by layer                                  Overflow  Time (s)
===================================================  ========  ==========
0.25 on M2 to M7                                     33        (not converged)
0.15 on M2 to M7                                     3         69
M2 0.35, M3 0.2, M4 and M5 0.15, M6 and M7 0.05      2         80
M2 and M3 0.25, M4 and M5 0.15, M6 and M7 0.05       0         100
===================================================  ========  ==========

The last setting routed without overflow and left M2 at 41.8% and M7 at
2.3% use. It is the top's ``groute_adjustments``, and the global-route stage
reads it from the top's settings; the slice keeps a quarter on every layer.
