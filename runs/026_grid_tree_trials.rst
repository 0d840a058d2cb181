.. ============================================================================
.. 026_grid_tree_trials.rst   Top grid, clock arms and hold buffers, trials
.. ============================================================================

================================================================
Run 026: Trials of the top's grid, its clock arms and hold cells
================================================================

Run 023 left the top's static drop at 8.48%, its port registers 71.6 ps
apart at SS, and the slice with 2,397 hold buffers. This run tried each
fix on run 023's databases or in scratch checkouts before the full build
of run 027, which takes the fixes marked as kept.

Grid solves
===========

Sign-off's own solve was repeated on run 023's routed top with the grid
built again from changed settings (``runs/021_ir_grid.tcl``, in a scratch
checkout with the slices' M5 resistance scaled for wider pins). With the
routed grid it reproduced sign-off's figure to the third digit (8.477%
against 8.48%). The VDD figures are given in the following table, each
with the slices' load drawn as sign-off draws it, on the centre row of
their M5 pins.

.. code-block:: text

   Slice M5   Top M6           Top M7           Feed rows   VDD drop
   0.12 um    0.288 / 10.8     0.544 / 21.6     43.2 um     8.48%   (run 023)
   0.12 um    0.288 / 10.8     1.088 / 10.8     21.6 um     3.65%
   0.24 um    0.288 / 10.8     1.088 / 10.8     21.6 um     2.37%
   0.24 um    0.576 /  5.4     1.088 / 10.8     21.6 um     2.09%
   0.24 um    0.576 /  5.4     1.6   / 10.8     21.6 um     1.78%
   0.36 um    0.576 / 10.8     1.088 / 10.8     21.6 um     1.62%
   0.312 um   0.544 /  5.4     0.544 / 10.8     21.6 um     3.00%
   0.312 um   0.544 / 10.8     0.544 / 10.8     21.6 um     3.27%
   0.312 um   0.544 / 10.8     0.544 /  5.4     21.6 um     2.42%
   0.312 um   0.544 / 10.8     0.544 / 10.8     10.8 um     1.72%
   0.312 um   0.544 /  5.4     0.544 / 10.8     10.8 um     1.38%   kept (VSS 1.36%)
   same, the slices' power left out                           0.39%

The wider straps of the first rows are not in the kit's width table,
which ends at 0.544 um on M6 and M7 and offers 0.216, 0.312 and 0.408 um
on M5. The kept grid stays within it: 0.312 um pins in the slice, M6 every
5.4 um and M7 every 10.8 um at 0.544 um, fed along rows 10.8 um apart
(commits fd23ff1 and fbe8729; 391 feed points a net).

The denser straps took free tracks from the pins: the floorplan stopped
with "161 pins need more than the 152 free tracks on the north edge" and
"304 pins need more than the 293 free tracks on the west edge". The pins
now stand on every third free track instead of every fourth.

Clock arms
==========

The skew check of run 023 put the late registers at the spine's west end.
Their clock path showed why: the balance step had put delay buffers ahead
of ``clkbuf_1_0_0_clknet_channel_2_regs``, a buffer that fed both registers
and a further leaf buffer, and that leaf had its own delay buffer too, so
its registers were delayed twice (556.3 ps at ``u_inject1.skid_flit[2]``,
against a mean of 478 ps in the east). The spine was also one region 241 um
long under one subtree, and the register root stood at the centroid of all
sinks (162.6, 95.6 um), east of the crossing, so the trunk ran east and back.

The fix (commit fd23ff1, ``flow/scripts/cts.tcl``): the balance delay goes
ahead of a leaf's registers alone, the register root stands where the spine
and the channel cross, and each region is cut there into arms. A first
trial put the root at (100.2, 52.4 um), since the memories counted among
the blocks that locate the crossing; the slices alone now do. The arrivals
of the top's registers at SS on the placed tree, with each slice at its
pin plus 195 ps, are given below.

.. code-block:: text

   Region             Registers   Min     Mean    Max    (ps)
   all                5,318       452.4   471.9   492.3
   spine, west          993       461.9   474.5   488.1
   spine, east          439       453.6   476.6   490.2
   north-west           498       454.7   479.6   488.0
   pocket             2,047       452.4   464.7   492.3
   run 023, all                   406.8           560.5

Long nets and block outputs
===========================

A split of every net at 60 um after the tree added 2,070 buffers and took
setup at SS after repair from -35.2 to -71.3 ps in the trial; the split
stays at 90 um, and slew and capacitance are repaired with a 20% margin
first. The 162 slice outputs that reach farther than 40 um now get a BUFx4
beside the pin (commit fbe8729).

Hold buffers
============

The slice's hold buffers were classed by what they drive on run 023's
routed slice (``runs/014_hold_buffers.tcl``). The figures before and after
the scan chains were put in order by clock leaf (commit fd23ff1) are given
below.

.. code-block:: text

   Sink of a hold buffer            Run 023     Run 027
   scan input (SI)                  1,015       890
   memory data, address, mask       392         397
   scan enable (SE)                 159         156
   flop data (D)                    64          64
   logic                            484         485
   Hold buffers in all              2,397       2,318   (169.0 um2, all BUFx2)

Within one leaf the skew is small, so most shift paths need buffers for
the margin alone: a scan flop's QN drives the next one's SI through a
short wire, the fast corner's clock to output is about 20 ps, and repair
asks for 15 ps of slack after the tree and 20 ps after global routing, on
top of the 8 ps of uncertainty. A scratch build of the slice's repair and
global routing with the kit's HB delay cells freed for hold repair gave
1,379 hold cells (1,368 HB4xp67), 140.4 um2, for 10 ps of setup at SS
after global routing (+49.0 against +59.4 ps). That needs a rebuild of the
slice and the top, so it was not taken into run 027.

What was not checked
====================

The grid solves use run 023's instance powers and layout, so they predict
run 027's figure and do not replace it. The trial of the denser grid with
the run-023 slice views ran global routing for 100 extra iterations
without ending and was stopped, and a second trial with M6 every 10.8 um
was stopped at placement, once run 027's global routing had ended without
overflow after 46 extra iterations. No congestion map of either trial was
read.
