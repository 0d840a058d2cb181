.. ============================================================================
.. 031_skew_bound.rst   Post-route delays bounded by the skew limit
.. ============================================================================

=====================================================================
Run 031: Post-route delays bounded by the skew limit
=====================================================================

Run 030's capture clock delays spread the arrivals of ``clk`` through the
hierarchy over 132.7 ps at SS, against the 100 ps of the requirements.
This run bounded them (commit 1555613) and ran the top's two post-route
passes and everything after them again by make on run 029's routed
database, with the north link ECO of commit eecb796, which copies the core
reset level for each gated output from a spare buffer.

Post-route passes
=================

A register now gets a delay only while it would arrive within 85 ps of
the earliest register of ``clk`` at SS (100 ps less 15 ps for the routes
and the slices' own spread), and a register past that bound once the
buffers are in loses the buffer next to its clock pin again. On run 029's
extracted routes:

.. code-block:: text

   First pass (10_eco)             Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair  SS    -78.8 ps    -17,140.8    +19.8 ps   0
   After capture clock delay SS    -73.9       -4,025.8     -47.9      -1,320.3
                             FF    +193.0      0            -35.0      -1,852.0
   After hold repair         SS    -73.9       -4,019.7     +18.1      0
                             TT    +110.2      0            +9.8       0
                             FF    +193.0      0            +5.0       0

   route eco: 236 delay buffers ahead of 126 groups of capture registers
              (167 registers with less than their paths need), 5 failing
              registers left as they are
   route eco: earliest register of clk at 459.7 ps (SS), bound 544.7 ps;
              41 delay buffers taken out again past it
   route eco: 0 delay buffers taken out again for hold, in 0 rounds

With 195 buffers left against run 030's 290, setup TNS came out at
-4.02 ns, against -4.05 ns in run 030, and hold repair reached every
endpoint, so no delay came out for hold. The first pass took 4,242 s,
slower than run 030's 2,814 s since the sign-off runs and CI of run 030
shared the machine with it. The second pass read, on the first pass's
extracted routes:

.. code-block:: text

   Second pass (10_hold)           Setup WNS   Setup TNS    Hold WNS   Hold TNS
   Extracted, before repair  SS    -75.1 ps    -4,374.1     +18.8 ps   0
                             TT    +114.4      0            +8.8       0
                             FF    +181.6      0            +1.4       0
   After hold repair         FF    +181.6      0            +5.0       0

Hold repair put the second pass's endpoints at +5.0 ps at FF, sized eight
cells over the slew limit and four on failing paths, and routed 83 nets
again in two rounds (4 and 0 violations) in 1,489 s. The final timing of
the stage after it read setup -75.4 ps at SS and hold +5.0 ps at worst.

Sign-off of the top
===================

``signoff run`` on the top (``--record``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _22591_/A 0.3266 ns (at most 0.32),
              _22592_/B 0.3258 ns (at most 0.32)
         fail slew/shift/SS: the same two pins
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.075382 ns, u_switch.grant_q[38]$_SDFF_PN0_/QN to
              u_inject3.pin_valid$_SDFF_PN0_/D; 243 of 11566 endpoints miss, by 4.428 ns in all
   SIGNOFF FAIL qinling_sxr (not signed off): 27 passed; failed: electrical; open: slack

The two slew pins are on the test-mode net, behind the port buffer that
the first pass puts in after its repair_design. Run 030's second pass sized
that buffer and two gates on the net; this one read the net under the
limit on the routes it changed, and the new routes came out 6.6 ps over.
Both slew items were listed in ``signoff/pending``, and ``signoff run``
ran again on the same database (without ``--record``, into a folder of its
own):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        41 of 42 items passed
   SIGNOFF OPEN qinling_sxr (not signed off): 28 passed; open: slack, electrical

.. code-block:: text

   Top, sign-off                   Run 030                 Run 031
   Setup SS / TT / FF (func)       -75.4 / +129.0 / +191.7 -75.4 / +124.3 / +187.1 ps
   Setup TNS at SS, endpoints      -4,453.5 ps, 196        -4,428 ps, 243
   Hold SS / TT / FF               +17.7 / +10.7 / +4.2    +18.8 / +10.8 / +5.0 ps
   Port-register skew SS           37.3 ps                 31.5 ps
   Clock skew (sign-off figure)    123.6 ps                88.6 ps
   Clock slew TT                   39.0 ps                 39.5 ps
   Slew over 0.32 ns, SS           0                       2 pins (0.3266 ns)
   Static drop VDD / VSS           1.29 / 1.25%            1.29 / 1.25%
   Placed cells (sign-off)         31,172                  30,731
   Power, TT workload              188.6 mW                188.3 mW

The worst path launches at 504.1 ps and is captured at 401.1 ps.

Own checks (``make checks``):

.. code-block:: text

   reset_x: 0 unknown control bits in 582 samples                  PASS
   scan_shift: slice 2 chains, top 12 chains, 0 failing             PASS
   slvt_share qinling_sxr: 1094 of 30711 cells SLVT (3.6%)           PASS
   utilization (slice): 53.6%                                       PASS
   flat_timing func SS: rst_n into pclk 819.5 ps, presetn into clk 836.5 ps;
                        setup -75.4 ps, hold 18.8 ps                FAIL
   flat_timing func FF: setup +186.3 ps, hold 5.0 ps                PASS
   flat_timing shift SS / FF: hold 20.0 / 5.0 ps                    PASS
   clock_skew func SS clk: 460.5 to 554.9 ps, spread 94.4 ps         PASS
   clock_skew func FF clk: 277.7 to 337.5 ps, spread 59.8 ps         PASS
   floorplan (final): keep-out 7.99%, spine 11.88 um, channels
                      10.368 um, pins on their sides                PASS

The bound brought the spread of clock arrivals from 132.7 to 94.4 ps at
SS, with setup where it was. The picture of the routed top,
``doc/images/qinling_sxr_route_r031.png``, was written by
``flow/scripts/final_image.tcl`` (``make top-final-image``) and scaled to
1,600 pixels.

The ECO revision
================

``make eco`` on this base, with the script of commit eecb796, gave each of
the two reset-gated outputs a spare BUFx8 fed from the net ahead of the
fan-out buffer that had served its gate:

.. code-block:: text

   Reset level copies
     Port                   Gate input         Buffer skipped Spare
     mesh_n_out_valid       _22670_/B          place2499      spare_BUFx8_ASAP7_75t_L_15
     mesh_n_in_credit       _38910_/B          place2492      spare_BUFx8_ASAP7_75t_L_9
   Cells changed                       8  0.03 % of the base, limit 3 %  PASS

Its own timing at SS on the extracted routes (the 52% budget):

.. code-block:: text

     486.8 ^ u_core_reset.stage2$_DFF_PN0_/CLK
      48.9  693.4 v place2500/Y (BUFx10, 13 loads, 51.9 fF)
     144.8  838.2 v spare_BUFx8_ASAP7_75t_L_9/Y
      ... three buffers to the pin ...
            1040.9   data arrival time, mesh_n_in_credit
            -124.8   slack
     138.0  831.4 v spare_BUFx8_ASAP7_75t_L_15/Y
            -58.7    slack, mesh_n_out_valid

The spares stand near the gates, far from ``place2500``, and the wire to
them cost more than the BUFx2 that they skip: the valid gained 6.0 ps
over run 030, and the credit, whose gate sits three buffers from its pin,
went from -42.4 ps (run 030) to -124.8 ps. The change was taken out again (commit b22891e), the
ECO revision's sign-off of that build was stopped, and the ECO was made
again on this base with the script of run 030 (commit b22891e):

.. code-block:: text

   Cells changed                       4  0.01 % of the base, limit 3 %  PASS
   OPEN  electrical   11 of 13 items passed (the base's two slew pins)
   OPEN  slack        40 of 42 items passed
         fail setup/func/SS: -0.075382 ns, the base revision's crossbar path
         fail output_setup/func/SS: -0.06188 ns, u_core_reset.stage2$_DFF_PN0_/QN to
              mesh_n_out_valid; 2 of 506 endpoints miss, by 0.09856 ns in all
   PASS  frozen       5 of 5 items passed
   SIGNOFF OPEN qinling_sxr_eco (not signed off): 28 passed; open: slack, electrical

The ECO revision's own checks (``make checks-eco``): cells changed 4
(0.01%, limit 3%), 12 scan chains shift, SLVT 3.6%, skew through the
hierarchy 94.4 ps at SS and 59.8 ps at FF, the floorplan check passes; flat
timing in mode func at SS fails on the base's setup paths (-75.4 ps, TNS
-4,541.3 ps with the ECO's constraints) and keeps 819.2 ps and 836.5 ps on
the reset levels; FF and the shift mode pass. Its hand-off views were not
written.


What failed or went unchecked
=============================

- Setup at SS in mode func on the top, -75.4 ps on 243 endpoints.
- Slew at SS on two pins of the test-mode net, 6.6 ps over, in both modes.
- The reset level copies of the ECO, worse than without them, and taken
  out again.
- No hand-off views were written from run 030 or 031.
- Flat timing of the ECO revision in mode func at SS: the base's setup
  miss.
