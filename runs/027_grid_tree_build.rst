.. ============================================================================
.. 027_grid_tree_build.rst   Both levels with the new grid and clock arms
.. ============================================================================

=============================================================
Run 027: Both levels with the new grid and the clock arms
=============================================================

Both levels were built by make in the build folder of run 023 at commit
0fa8263 (the fixes of run 026 and the RTL fix of run 024), every stage
of the slice and the top redone because its inputs' content had changed:
the slice at 4 threads, the top at 7, its route at 14 and its post-route
repair at 8. ``signoff run`` ran on each level with ``--record``.

Verdicts
========

The slice signs off. The top passes 26 groups and fails slack and
electrical. The groups that run 023 failed or left open and the figures
that the fixes aimed at are given below.

.. code-block:: text

   Figure                              Run 023                 Run 027
   Slice verdict                       SIGNOFF PASS            SIGNOFF PASS, 28 groups
   Top verdict                         FAIL (slack, clocks,    FAIL (slack, electrical),
                                       electrical; ir open)    26 groups passed
   Top static drop VDD / VSS           8.48% / 8.45%           1.29% / 1.25% (limit 2.0%)
   Slice static drop VDD / VSS         0.46% / 0.48%           0.36% / 0.48% (limit 1.0%)
   Top port-register skew, SS          71.6 ps                 32.4 ps (limit 46.9 ps)
   Top clock skew, latency, SS         98.4 ps, 447.7 ps       68.6 ps, 431.2 ps
   Top clock slew, TT                  45.2 ps                 34.5 ps
   Top setup, func SS / TT / FF        -19.8 / +132.8 / +195.6 -13.3 / +129.0 / +188.5 ps
   Top setup TNS, func SS              -21.5 ps, 3 endpoints   -475.9 ps, 88 endpoints
   Top hold, SS / TT / FF              +16.2 / +10.1 / +4.9    +20.6 / +11.4 / +5.6 ps
   Top shift setup, SS                 +450.0 ps               +390.3 ps
   Top slew over 0.32 ns, SS           15 pins, 0.372 ns       18 pins, 0.457 ns
   Slice setup, func SS / TT / FF      +64.9 / +219.1 / +248.4 +75.7 / +217.9 / +247.8 ps
   Slice hold, SS / TT / FF            +38.4 / +25.2 / +12.9   +39.5 / +25.2 / +8.0 ps
   Hold buffers, slice / top           2,397 / 3,594           2,318 / 3,161
   Placed cells, slice / top           12,833 / 29,140         12,798 / 28,915
   Power, slice / top (TT, workload)   42.0 / 187.5 mW         42.0 / 187.4 mW
   DRC beyond stock, LVS               0, pass (both)          0, pass (both)

Sign-off's lines for the two failed groups:

.. code-block:: text

   FAIL  slack   setup/func/SS  -0.013287 ns (at least 0), u_switch.grant_q[33]$_SDFF_PN0_/QN
                 to head_flit[92]$_DFFE_PP_/D; 88 of 11566 endpoints miss, by 0.4759 ns in all
   FAIL  electrical  slew/func/SS  18 pins over; worst _38446_/A1 0.4568 ns (at most 0.32)
   PASS  ir      drop/VDD  1.2924 % (at most 2), 9.05 mV at u_slice3 (153, 47.79)
   PASS  clocks  port_skew/func/SS/clk  0.03242 ns (at most 0.04686), 0 of 958 port
                 registers over

Flow
====

Global routing of the top ended without overflow after 46 extra
iterations (run 023: 32) and read setup +20.4 ps at SS and hold +12.0 ps at
FF after its repairs. M6 held 414,826 tracks against run 023's 512,580
and was 21.7% used, M7 12.8%. Detailed routing took 7,569 s and left 4
violations, which the post-route repair routed clean. Extraction then read
setup -92.5 ps at SS, and the repair's driver sizing brought it to
-13.3 ps.

Own checks
==========

The own scripts on this build are given below (``make checks`` and
``make check-ir-spread``).

.. code-block:: text

   Check                                   Run 023            Run 027
   Four-state reset                        PASS               PASS
   Scan shift, slice 2 chains, top 12      PASS               PASS
   SLVT share, slice / top                 0 / 2.3%           0 / 1.1% (310 of 28,895)
   Slice utilization, routed               53.8%              53.7%
   Floorplan, both routed levels           PASS               PASS
   Flat timing, func SS setup / hold       -19.8 / +16.1 ps   -13.3 / +20.6 ps (FAIL)
   Flat timing, func FF setup / hold       +204.5 / +5.5 ps   +197.0 / +5.6 ps
   Flat timing, shift SS / FF hold         +31.0 / +8.1 ps    +25.4 / +7.2 ps
   Skew through the hierarchy, SS / FF     103.6 / 65.0 ps    73.3 / 44.6 ps
   Top drop, slice loads spread, VDD/VSS   6.78 / 6.64%       0.88 / 0.85%

Remaining misses
================

Setup. All 88 failing endpoints start at the crossbar's grant registers
(``u_switch.grant_q``) at the crossing and end in the pocket
(``head_flit``, ``u_inject2``, ``u_inject3``). Their launch clock arrives at
464.5 ps and their capture clocks at 391.5 to 411.7 ps at SS with derates:
routed, the pocket's arm is about 40 ps ahead of the crossing, where the
placed tree had every register within 452 to 492 ps. The tree's targets
(Qinling-SXR Specification, section 10) hold on the placed estimate but not
after routing for this one pair of arms. Balancing the arms on the routed
clock nets, or a delay on the pocket's leaves in the post-route repair, is
the next step; it was not tried.

Slew. The 18 pins lie on nets of 80 um or more whose routes the post-route
repair keeps; it sized 63 drivers that extraction read over the limit and
left these. The 20% margin of repair after the tree and the buffers at the
slices' far-reaching outputs did not hold after routing, since the placed
estimate reads these nets well below their routed load.

Both misses stand in ``signoff/pending`` with these figures.
