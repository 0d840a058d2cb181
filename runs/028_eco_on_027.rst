.. ============================================================================
.. 028_eco_on_027.rst   North link ECO on run 027's routed top
.. ============================================================================

==============================================
Run 028: The north link ECO on run 027's top
==============================================

``make eco eco-count`` ran the north link ECO of run 025 on run 027's final
database at 8 threads (``ECO_THREADS``), then ``signoff run
signoff/qinling_sxr_eco.toml --record`` and the own checks of the ECO
revision (``make checks-eco``).

Result
======

The 68 pins moved to the east half of the north edge in the order of the
Qinling-SXR Interface, section 1.1, from x 122.256 um. The ECO script found
two outputs below its setup threshold on the placement estimate and drove
them through the spare BUFx8 cells at the top of the north channel. No cell
was added, removed, resized or moved; four were rewired (``place513``,
``place555`` and two spares), 0.01% of the base's cells against the 3%
limit. The router left 6 violations in its first round and none in the
second.

The margins on the north link at SS are given in the following table, with
the base revision timed at both budgets.

.. code-block:: text

   North link, SS, mode func         Inputs setup   Outputs setup   Hold (FF)
   Base pins, 40% budget (sign-off)  passes         passes          +5.6 ps (all)
   Base pins, 52% budget             +165.4 ps      -30.5 ps        +18.7 / +59.9 ps
   ECO pins, 52% budget              +128.8 ps      -80.9 ps        +32.1 / +62.3 ps
   ECO pins, run 025 on run 023      +102.5 ps      +69.1 ps        +35.1 ps or more

Two outputs miss, ``mesh_n_out_valid`` worst and ``mesh_n_in_credit`` by
42.8 ps on the same kind of path. The valid's path starts at the core reset
synchronizer's last stage (``u_core_reset.stage2``), runs through the reset's
fan-out buffers and a NOR gate that clears the valid, and ends at the pin
through a spare BUFx8: 485 ps inside the top, where the 52% budget leaves
449 ps. In run 023's base the same path had met the budget with 69 ps to
spare. The output is gated after its register, so its timing depends on the
reset tree. Registering the gated valid in the RTL would serve without a
cycle more on the link; it was not done in this run.

Sign-off
========

``signoff run`` on the ECO revision passed 28 groups, frozen among them
(ports, logic, clock tree, placement and outline as in the base), and left
slack and electrical open on their rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack   setup/func/SS  -0.013294 ns, u_switch.grant_q[33] to head_flit[92];
                 88 of 11566 endpoints miss (the base revision's miss)
   OPEN  slack   output_setup/func/SS  -0.078298 ns, u_core_reset.stage2/QN to
                 mesh_n_out_valid; 2 of 506 endpoints miss, by 0.1211 ns in all
   OPEN  electrical  slew/func/SS  24 pins over; worst _38446_/A1 0.4568 ns (the base's 18
                 and six more, at most 8.5 ps over)
   PASS  ir      drop/VDD 1.2924 %, drop/VSS 1.2496 % (at most 2)
   SIGNOFF OPEN qinling_sxr_eco (not signed off): 28 passed; open: slack, electrical

Both revisions of run 027 and 028 are given side by side below.

.. code-block:: text

   Figure                          Base (run 027)          ECO (run 028)
   Setup, func SS                  -13.3 ps                -78.3 ps (north output, sign-off)
   Hold, func FF                   +5.6 ps                 +5.6 ps
   North link budget               40% (375 ps)            52% (488 ps)
   Slew over 0.32 ns, SS           18 pins                 24 pins
   Static drop VDD / VSS           1.29% / 1.25%           1.29% / 1.25%
   Cells changed                   --                      4 rewired, 0.01%

Own checks
==========

``make checks-eco`` on the ECO revision: the cell count passes (4 of
28,915 changed, 0.01%), the scan shift passes on all 12 chains, the
floorplan check passes with the north link judged on the east half of the
north edge (161 pins on the north edge, none misplaced), and the SLVT
share is 1.1%. Flat timing at SS in mode func fails at -68.2 ps (TNS
-576.2 ps) with the ECO's constraints; hold passes in both modes (+20.6 ps
at SS, +5.6 ps at FF), and shift setup is +542.7 ps at SS. The skew
through the hierarchy is 73.3 ps at SS and 44.6 ps at FF, as in the base,
since the tree is unchanged.
