.. ============================================================================
.. 030_top_post_route.rst   Post-route passes and sign-off of the rebuilt top
.. ============================================================================

=====================================================================
Run 030: Post-route passes and sign-off of the rebuilt top
=====================================================================

Run 029 rebuilt the top with the RTL repairs through detailed routing, and
its post-route stage left hold misses that repair could not reach. This
run changed that stage, ran it and the stages after it by make on run 029's
routed database (``10_route.odb``, unchanged), signed off the top, made the
north link ECO on the new base and signed off the ECO revision. The flow
is that of commit 9f34905, at 14 threads for both post-route passes.

Delays that hold repair cannot pay for
======================================

The capture clock delay of run 029 put up to four BUFx4 ahead of the clock
pins of registers that capture failing paths, and hold repair then left
-58.6 ps at SS on registers whose short paths come over the long nets that
the stage keeps untouched. Two changes (commit 4b16cf1):

- A register gets as many buffers as the paths that it launches allow,
  where run 029 gave it none when the full count did not fit (11 registers
  here).
- After hold repair, each register that still misses hold at any corner,
  in shift mode too, loses the delay buffer next to its clock pin, one a
  round for at most four rounds, and hold repair runs again.

On run 029's extracted routes the first pass gave the following at SS, TT
and FF (placement estimate for the nets that it changes):

.. code-block:: text

   First pass (10_eco)             Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair  SS    -78.8 ps    -17,140.8    +19.8 ps   0
                             TT    +110.2      0            +12.6      0
                             FF    +193.0      0            +9.5       0
   After capture clock delay SS    -72.6       -629.4       -71.6      -6,659.3
   After hold repair         SS    -72.6       -628.4       -58.6      -592.2
                             FF    +193.0      0            -43.1      -958.8
   After delays taken out    SS    -72.6       -4,047.1     +19.8      0
                             TT    +110.2      0            +9.8       0
                             FF    +193.0      0            +5.0       0

   route eco: 354 delay buffers ahead of 149 groups of capture registers
              (11 registers with less than their paths need), 5 failing
              registers left as they are
   route eco: 64 delay buffers taken out again for hold, in 4 rounds

Taking out 64 of the 354 buffers gave back most of the setup gain (TNS
-0.63 ns after the delay, -4.05 ns after the undo), and the worst endpoint
is one whose launched paths leave no room.

A launch-side counterpart was tried on a scratch copy of the stage: the
tree stage's balance buffer ahead of ``u_switch.grant_q[38]`` (36.5 ps at
SS), which launches the worst path, would be taken out where every
register on it keeps setup and hold slack for the buffer's delay. It was
refused, since ``u_switch.grant_q[9]`` on the same leaf keeps only 15.4 ps
of hold, and the step was not added to the flow.

Hold on the routes of the changed nets
======================================

The first attempt of this run, with hold repaired at SS and FF on the
placement estimate of the changed nets, met hold at +5.0 ps at FF in the
stage and read -11.5 ps at FF (``u_mesh_w`` to ``head_flit[155]``, a
delayed capture clock) and -2.1 ps at TT (a ``u_events2`` scan path) once
those nets were routed and extracted. Sign-off of that database failed
hold at TT and FF, 13 endpoints at FF. On the placement estimate the
launch register's clock arrived at 271.7 ps at FF, extracted at 257.9 ps;
the data path and the capture clock read within 3 ps of each other. The
stage itself times unchanged nets on their extracted parasitics, and its
view of that path was not recorded, so the cause is not isolated.

So that hold is judged on routes, the stage now runs twice (commit
f678336): the first pass (``10_eco``) on the route stage's database, the
second (``10_hold``) on the first pass's routed result, extracted again,
without new delays. Both repair hold at SS, TT and FF. The second pass's
gap fill is named after the pass (commit 9f34905).

The first pass routed 1,895 nets again in three rounds (380, 4 and 0
violations) in 2,814 s, with the 1,150 new cells among them 290 delay
buffers (354 put in, 64 taken out). The second pass then read, on the
extracted routes:

.. code-block:: text

   Second pass (10_hold)           Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair  SS    -75.3 ps    -4,446.5     +17.3 ps   0
                             TT    +125.0      0            +3.3       0
                             FF    +190.0      0            -11.3      -41.8
   After hold repair         SS    -75.3       -4,446.5     +17.6      0
                             TT    +125.0      0            +10.7      0
                             FF    +190.0      0            +5.0       0

   route eco: 0 delay buffers taken out again for hold, in 0 rounds
   route eco: _22592_ OR2x4_ASAP7_75t_L -> OR2x6_ASAP7_75t_L (output slew 375.43 ps, over the limit)
   route eco: _24498_ OR2x4_ASAP7_75t_L -> OR2x6_ASAP7_75t_L (output slew 372.61 ps, over the limit)
   route eco: port_buffer_test_mode BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L (output slew 372.01 ps, over the limit)

Hold repair put 31 buffers in, all on paths that it could reach, so no
delay came out. repair_design found two slew misses and one capacitance
miss on the extracted routes, resized one cell and put one buffer in, and
the slew step sized the test-mode port buffer, which the first pass had
put in after its repair_design, and two gates on its net. The pass routed 76 nets again in two rounds (7 and 0
violations) in 1,334 s. The final timing of the stage after it read setup
-75.4 ps at SS and hold +4.2 ps at worst.

The picture of the routed top, ``doc/images/qinling_sxr_route_r030.png``,
was written by ``flow/scripts/final_image.tcl`` from this database and
scaled to 1,600 pixels.

Sign-off of the top
===================

``signoff run`` on the top, on the final database after both passes,
gave the following (SS unless named):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/func/SS: nothing fails under the pending row
              qinling_sxr:electrical:slew/func/SS: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.075404 ns, u_switch.grant_q[38]$_SDFF_PN0_/QN to
              u_inject3.pin_valid$_SDFF_PN0_/D; 196 of 11566 endpoints miss, by 4.454 ns in all
   SIGNOFF FAIL qinling_sxr (not signed off): 27 passed; failed: electrical; open: slack

The slew row of ``signoff/pending`` was removed, since slew and
capacitance now pass at every corner and mode (worst slew 0.318 ns at
``_21872_/Y``).

``signoff run`` on the top ran again with the row removed (same database):

.. code-block:: text

   OPEN  slack        41 of 42 items passed
   SIGNOFF OPEN qinling_sxr (not signed off): 28 passed; open: slack


.. code-block:: text

   Top, sign-off                   Run 027                 Run 030
   Setup SS / TT / FF (func)       -13.3 / +129.0 / +188.5 -75.4 / +129.0 / +191.7 ps
   Setup TNS at SS, endpoints      -475.9 ps, 88           -4,453.5 ps, 196
   Setup SS (shift)                +390.3 ps               +429.7 ps
   Hold SS / TT / FF               +20.6 / -- / +5.6       +17.7 / +10.7 / +4.2 ps
   Output setup SS                 passes                  +15.0 ps (core1_evt_valid[2])
   Port-register skew SS           32.4 ps                 37.3 ps (0 of 958 over)
   Clock slew TT                   34.5 ps                 39.0 ps
   Slew over 0.32 ns, SS           18 pins                 0 (worst 0.318 ns)
   Static drop VDD / VSS           1.29 / 1.25%            1.29 / 1.25%
   Cells at synthesis              22,867                  22,999
   Power, TT workload              187.4 mW                188.6 mW

The worst path launches at 503.9 ps, behind a balance buffer of the tree,
and is captured at 401.3 ps on the pocket's arm, 102.6 ps apart before
the derate. Run 027's route gave -13.3 ps on the same kind of path; this
route, from the same floorplan and tree settings with the RTL repairs,
read -38.1 ps at global routing where run 027 read +20.4 ps.

Own checks (``make checks``, stopped before its floorplan check, see below):

.. code-block:: text

   reset_x: 0 unknown control bits in 582 samples                  PASS
   scan_shift qinling_sxr: 12 chains, 0 failing                     PASS
   slvt_share qinling_sxr: 1094 of 31152 cells SLVT (3.5%)           PASS
   flat_timing func SS: rst_n into pclk, slack 819.6 ps
   flat_timing func SS: presetn into clk, slack 836.5 ps
   flat_timing func SS: setup WNS -75.4 ps, hold WNS 17.7 ps        FAIL
   flat_timing func FF: rst_n into pclk 865.9 ps, presetn into clk 884.2 ps;
                        setup +190.2 ps, hold 3.4 ps                 PASS
   flat_timing shift SS / FF: hold 21.7 / 3.8 ps                     PASS
   clock_skew func SS clk: 10952 flops, 460.2 to 592.9 ps,
                           spread 132.7 ps, limit 100 ps             FAIL

The reset levels' assertion paths, which run 029 could time only on the
synthesized netlist and the hold-stage database, are now timed on the
layout with the sign-off parasitics: 819.6 ps (``rst_n`` into ``pclk``)
and 836.5 ps (``presetn`` into ``clk``) of slack at SS against the bound
of 937.2 ps.

The spread of clock arrivals through the hierarchy broke the 100 ps of the
requirements: the latest registers are the delayed captures
(``u_inject2.skid_flit[17]`` at 592.9 ps, ``head_flit[58]`` at 590.0 ps,
``head_route[9]`` at 587.7 ps). A BUFx4 at the end of a chain that drives
a whole group delays more than the 22 ps step that the stage counts. The
stage now bounds each delay by the earliest register of ``clk`` plus 85 ps
and takes out buffers past that bound again (commit 1555613); that build
had not ended when this record was written.

The ECO revision
================

``make eco`` made the north link ECO on this base: 68 pins moved to the
east half of the north edge, two spare BUFx8 put ahead of
``mesh_n_out_valid`` and ``mesh_n_in_credit``, 70 nets routed again in two
rounds (6 and 0 violations). Its own timing of the shift mode and of the
base at the ECO's budgets did not run: the session that ran it was
stopped with the own checks (see below). ``signoff run`` on the ECO
revision:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/func/SS: nothing fails under the pending row
              qinling_sxr_eco:electrical:slew/func/SS: remove the row
   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.075404 ns, the base revision's crossbar path
         fail output_setup/func/SS: -0.064886 ns, u_core_reset.stage2$_DFF_PN0_/QN to
              mesh_n_out_valid; 2 of 506 endpoints miss, by 0.1073 ns in all
   PASS  frozen       5 of 5 items passed

The slew row of the ECO revision was removed from ``signoff/pending`` as
well. The north output's path, from the ECO's own timing at SS:

.. code-block:: text

      487.4  487.4 ^ u_core_reset.stage2$_DFF_PN0_/CLK
       76.7  564.1 ^ u_core_reset.stage2$_DFF_PN0_/QN
       31.9  596.0 ^ _22592_/Y (OR2x6)
       42.4  638.4 ^ _22593_/Y (AND2x4)
       47.0  685.4 ^ place2500/Y (BUFx10, 11 loads)
       97.7  783.1 ^ place2499/Y (BUFx2, 6 loads)
      102.6  885.8 v _22670_/Y (NOR2x1)
       45.1  930.9 v place618/Y (BUFx6f)
       36.8  967.7 v spare_BUFx8_ASAP7_75t_L_4/Y
             980.5   data arrival time
             915.8   data required time (52% budget)
             -64.7   slack

The ECO's placement estimate had read +20.9 ps for this output before the
spare went in; the extracted routes of the reset fan-out read some 85 ps
more. Run 028 gave -78.3 ps on the same path. The first pass sized up
``_22593_`` and ``place2500``, which took those two stages from 170.1 ps
(run 029's routed database) to 89.4 ps; the BUFx2 and the NOR2x1 near the
pin now carry most of the delay (Qinling-SXR Design Review, CL-6).

What failed or went unchecked
=============================

- Setup at SS in mode func on the top and the ECO revision: -75.4 ps on
  196 endpoints, from the crossbar's grant registers to the pocket.
- The ECO revision's ``mesh_n_out_valid``, -64.9 ps at the 52% budget,
  and ``mesh_n_in_credit``; both are gated with the core reset level after
  their registers.
- Skew through the hierarchy, 132.7 ps at SS against 100 ps (own check),
  from the post-route stage's delays. The flow now bounds them (commit
  1555613); the build with the bound had not ended when this record was
  written, so no figure of it is given here.
- Own checks stopped: ``make checks`` reached its floorplan check, which
  needs the top's final database as a make prerequisite. Since
  ``route_eco.tcl`` had changed (commit 1555613), make started the
  post-route stage again in that session, beside the build already
  running it, and both sessions were stopped; the first write to the
  shared files was a second copy of the stage's summary. The floorplan
  check, the ECO revision's own checks (``make checks-eco``, including
  flat timing and skew of the ECO revision), the ECO's shift-mode timing
  and the base's timing at the ECO's budgets, and ``make eco-count`` did
  not run on run 030. The floorplan is that of run 027.
- The sign-off runs of the top and of the ECO revision read the slew rows
  of ``signoff/pending`` as stale and failed the electrical group on them;
  the rows were removed after the runs. The top's sign-off ran again
  and reads SIGNOFF OPEN; the ECO revision's did not run again.
- No hand-off views were written from run 030.
