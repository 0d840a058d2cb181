.. ============================================================================
.. design_review.rst   Review findings and their covering tests
.. ============================================================================

=========================
Qinling-SXR Design Review
=========================

The architecture plan was reviewed before design work against the
requirements alone, and reviewed a second time by reading the plan and the
requirements. Each finding is kept below with its failing case, its severity,
the fix in the specification, and the test or run that covers it. A finding
is closed when its covering test or run has passed on the current design.

1. Findings of the first review
===============================

The findings are given in the following table, most serious first.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - high
     - Fixed slots of 48 events lose 52 events of every spike with a count of
       100, and two same-tick spikes of 30 lose 12.
     - The 64 rows of the four banks are one pool, and each slot is a linked
       list of rows with a free list (specification 4.3).
     - Bench run ``test=dr1`` (fan-outs of 100 to 700 into one slot, mixed slots, free list exhausted); ``test=workload`` prints ``events_per_cycle``
     - closed
   * - DR-2
     - high
     - Charging every slice at the local grant leaks credits on single-slice
       spikes and misses, and a 4-entry queue limits the rate to half a spike
       a cycle.
     - Credits are taken after the map read from the slices of the mask only,
       and each slice queue holds 8 (specification 3.3).
     - Bench run ``test=dr2`` (one-hot, multicast and missing entries, a slow slice, bursts needing all eight credits after idle); RTL assertions on the credit counters
     - closed
   * - DR-3
     - high
     - The drain opens a slot while its last write is still in the bank write
       register, and reads a stale word.
     - Lateness is judged in the tail-update stage, and the drain opens slot T
       two edges after T advanced (specification 4.6).
     - Bench run ``test=dr3`` (tail update in each of the last three cycles before T advances); RTL assertion ``read_write_apart``; Murphi counterexample MC-1 in bench run ``test=mc_ring``
     - closed
   * - DR-4
     - high
     - A delay-15 event enters the slot that a lagging drain still holds, and
       a spike delayed past its delay is delivered 16 ticks late.
     - Late test (T - t) mod 16 >= delay, busy and discard rules, every drop
       counted, events labelled with their slot's tick (specification 4.4 to
       4.6).
     - Bench run ``test=dr4`` (ready held low across ticks, delay-14 and delay-15 spikes, late spikes, a discarded slot), checked against the model and the counters; Murphi counterexamples MC-2 to MC-4 in bench run ``test=mc_ring``
     - closed
   * - DR-5
     - high
     - The command toggles are not reset-safe: a command after a core reset
       can complete without effect or run twice, and an APB reset alone makes
       the core run a command built from reset values.
     - Reset levels cross as synchronized levels, the core side follows the
       synchronized request while either reset is seen, and the APB side
       waits for an idle handshake (interface section 4).
     - Bench runs ``test=dr5`` (core reset alone during a command, APB reset alone after odd and even command counts, access in the first cycle after each reset) and ``test=resets``
     - closed
   * - DR-6
     - high
     - At an edge tile, flits aimed off the mesh use up credits that never
       return and block the input buffer.
     - A link-enable register, reset to all absent, drops and counts flits
       routed to an absent link and ignores its credit input (interface 1.1).
     - Bench run ``test=dr6`` (absent links in mid-traffic, deadlock watchdog, drop counter); Murphi counterexamples MC-6 to MC-8 in bench run ``test=mc_link``
     - closed
   * - DR-7
     - high
     - The ECO would move the north port registers far along frozen clock
       leaves, past the skew limit.
     - The north port registers stay at the top of the north channel, and the
       base layout is timed with the ECO pin positions at 52%.
     - Timing run of the routed base with the ECO pin positions
       (``make top-eco-pins``). On the flow's routed top (run 023), with
       the pins moved and routed globally again and 52% budgets, the north
       outputs read setup +100.0 ps at SS at their base pins and +61.4 ps
       at the ECO pins (x 121.9 to 197.7 um); the north inputs +138.3 and
       +103.2 ps, and hold stays at +13.9 ps or more at both corners. Run
       021 had read +48.2 and +29.0 ps, run 020 +51.6 and +25.2 ps, run
       019 +56.7 and +38.3 ps, run
       017 +56.9 and +64.5 ps, and run 016's routed top -18.0 and -14.0 ps
       with its setup miss.
     - closed
   * - DR-8
     - high
     - A 24 um spine is a channel twice the limit, and its mouth has too few
       pin places.
     - 12 um spine, pins along slice edges on M6 and M7, map SRAMs in the
       pocket (specification 7.2).
     - Floorplan check in CI
     - closed
   * - DR-9
     - medium
     - A macro turned by 90 degrees puts its supply stripes along the straps,
       and the slice may be far smaller than 22,000 cells.
     - Macros unrotated or mirrored, the weight SRAM as a wall, the outline
       derived from the measured area (specification 7.1).
     - Cell count at first synthesis in the run records, floorplan check
     - closed
   * - DR-10
     - medium
     - With three lanes a step can span two weight words.
     - Two or four lanes only.
     - Lane count and cell counts in the run records
     - closed

2. Findings of the second review
================================

The second review found two further cases that held against the plan. They
are given in the following table.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - SR-1
     - high
     - The core holds ready low while slot 3 drains and T reaches 6, so slots
       4 to 6 wait unopened. A spike of tick 6 with delay 14 is not late and
       does not hit the slot being drained, so it is appended to slot 4 and
       delivered with tick 4's old events, 16 ticks early and uncounted.
     - A pending bit for each slot, set when T reaches the slot and cleared
       when its drain ends. An insert into a pending slot is dropped and
       counted as busy (specification 4.4).
     - Bench run ``test=dr4`` (the slot-4 case at full size); Murphi model ``slice_ring`` cover of the same case
     - closed
   * - SR-2
     - high
     - After an odd number of commands both toggles are 1. An APB reset alone
       clears the request, and the core side, which kept its copy at 1, runs a
       command from the reset window once the APB reset level clears. A
       command issued before the false acknowledge returns is reported done
       before it has run.
     - While the APB reset level is set, the core side loads its acknowledge
       from the synchronized request and ignores it. After its reset the APB
       side refuses commands until the synchronized acknowledge equals its
       request (interface section 4).
     - Bench run ``test=dr5`` (APB reset alone after an odd and an even number of commands)
     - closed

3. Findings of the model checking
=================================

The Murphi models raised one case that the design answers by a rule of use
rather than by logic. It is given in the following table.

.. list-table:: Model checking
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - MC-5
     - medium
     - A core that holds ready low for 16 ticks takes the events already in
       the port's lane buffers with a tick label that looks current.
     - None in the logic. A core must take every event within 15 ticks
       (interface section 1.4). The ring model has no flush of the lane
       buffers, and its core is held to the rule, scaled to three ticks at
       four slots.
     - Murphi model ``slice_ring`` passes with the core held to the rule, and
       counterexample MC-5 (``ring_core_stall``, a core that stalls past the
       limit) fails; bench run ``test=mc_ring`` checks the design's behaviour
       and a 15-tick stall within the rule
     - closed

4. Findings of the sign-off runs
================================

Reading the top's crossings and its gate-level runs for sign-off raised two
cases. Neither has a fix in the frozen RTL, and both are given in the
following table.

.. list-table:: Sign-off runs
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - SO-1
     - low
     - A core reset during a command. The acknowledge is loaded from the
       request one clk edge after the core reset asserts, and it reaches
       pclk through a synchronizer of its own, apart from the core reset
       level's. Both paths are bounded only at one clk period, so the APB
       side can see the acknowledge a pclk cycle before the core reset
       level. The command then completes instead of aborting, ERROR stays
       clear and a read returns stale result words.
     - A third pclk stage on the acknowledge alone. The level is gated
       with the ``rst_n`` pin ahead of its pclk synchronizer, a data path
       that the constraints bound to one clk period and sign-off times, so
       it is taken at most one pclk edge after the acknowledge, and the
       abort wins at the edge that sees both. Commands take one pclk cycle
       longer.
     - Bench run ``test=so1`` (also at the end of ``test=resets``), 36
       reset phases across a weights read. With the level delayed 0.3 to
       0.9 ns by the testbench ``qinling_sxr_skew_tb``, it fails on the
       frozen RTL (13 errors at 0.9 ns) and passes after the fix (run 024).
     - closed
   * - SO-2
     - low
     - The slice registers its reset at the pin with no reset of its own,
       and every slice assertion is disabled on that register. A
       gate-level run of the top that starts its registers at random or at
       one values checks a slice that is not yet reset at the first clk
       edge, and the assertions fire (``free_empty_matches``,
       ``rows_conserved``). The logic is reset at the next edge, while the
       top is still in reset.
     - None in the logic. The top's gate-level runs take the slice's routed
       netlist as its model, which holds no assertion.
     - ``signoff run`` group gatesim of the routed top (runs 016, 017, 019, 020, 021 and 023), 24 of 24
       runs on both netlists
     - closed

5. Findings of the closure runs
===============================

Run 023 left the top short of sign-off in four groups and one own check,
and left the slice with a large share of hold buffers. Each was traced to a
cause in the layout or the flow, fixed there and rebuilt in run 027. The
findings are given in the following table.

.. list-table:: Closure runs
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - CL-1
     - high
     - Static drop at the top, 8.48% on VDD and 8.45% on VSS against the
       top's 2.0%. Each slice's 60 mA reached its 0.12 um M5 pins through
       M6 straps 10.8 um apart, and M7 straps 21.6 um apart were fed every
       43.2 um.
     - The grid is sized from the current (Qinling-SXR Specification,
       section 8): 0.312 um M5 pins in the slice, M6 every 5.4 um and M7
       every 10.8 um at 0.544 um, fed along rows 10.8 um apart.
     - ``signoff run`` group ir of both levels (run 027); own check
       ``make check-ir-spread`` with the slices' load spread over their
       cells; grid solves of run 026
     - closed (run 027: 1.29% and 1.25% at the top, 0.36% and 0.48% in the slice)
   * - CL-2
     - high
     - Port-register skew of 71.6 ps at SS against 46.9 ps, and 103.6 ps
       between registers of the hierarchy against 100 ps. The balance step
       delayed a buffer that fed both registers and a further leaf, so
       that leaf's registers at the spine's west end were delayed twice,
       and the spine was one subtree 241 um long under a root east of the
       crossing.
     - The balance delay goes ahead of a leaf's registers alone, the root
       stands where the spine and the channel cross, and each region is
       cut there into arms (Qinling-SXR Specification, section 10).
     - ``signoff run`` group clocks of the top, own check ``make
       check-skew`` at SS and FF (runs 027, 031 and 032); arrivals by region in run 026
     - closed (run 032: port skew 31.9 ps; skew through the hierarchy 79.1 ps at SS and 46.3 ps at FF, with the post-route stage's clock changes bounded by it)
   * - CL-3
     - high
     - Setup at SS in mode func, -19.8 ps from ``u_mesh_s.link_enable`` to
       ``inc_absent[2:3]``, captured 79 ps ahead of its launch clock.
     - The tree of CL-2, which takes the adverse skew out of the path. No
       RTL change and no multicycle path.
     - ``signoff run`` group slack of the top, own check ``make
       check-flat-timing`` (runs 027, 031, 032 and 034)
     - open (run 034: -5.6 ps on 31 endpoints; run 032: -4.7 ps on 24 endpoints, from ``u_mesh_w.link_enable`` and ``u_switch.grant_q[35]`` to the pocket, after the post-route stage moved the grant registers' launch clocks off the tree's balance buffers and gave the registers of the failing paths their SLVT twin; run 031: -75.4 ps; run 027: -13.3 ps)
   * - CL-4
     - medium
     - Slew of 0.372 ns at SS against 0.32 ns on a 93 um net from a BUFx2,
       and 0.362 ns on a 78 um net driven straight by a slice's output.
     - Slew and capacitance are repaired after the tree with a 20% margin,
       and a slice output that reaches over 40 um gets a BUFx4 beside the
       pin (Qinling-SXR Specification, section 9). The slice's output drive
       is given in the Qinling-SXR Interface, section 2.
     - ``signoff run`` group electrical of the top (runs 027, 031 and 032)
     - closed (run 032: no pin over 0.32 ns; the post-route stage sizes the driver of a net whose load pin is over the limit)
   * - CL-5
     - low
     - 2,397 hold buffers in the slice, 19% of its cells, and 3,594 at the
       top.
     - Scan chains in order by clock leaf after the tree in the slice, as
       at the top. Most shift-path buffers come from the hold margin on
       short QN to SI paths, not from skew.
     - Hold buffers counted by sink (runs 026 and 027): slice 2,397 to 2,318 (890 feeding a scan input, against 1,015), top 3,594 to 3,161; the kit's delay cells gave 1,379 in a slice trial (run 026)
     - open, reduced
   * - CL-6
     - medium
     - The north link's outputs at the ECO revision's 52% budget. The
       crossbar gates each link's valid with the core reset level after
       its register (``out_valid = valid_q & rst_n``), so
       ``mesh_n_out_valid`` (and likewise ``mesh_n_in_credit``) is timed
       from the reset synchronizer through the reset's fan-out (run 034:
       ``mesh_n_in_credit`` -35.0 ps at SS, its last fan-out buffer a
       BUFx2 with ten loads and its gate a NOR2x1 four buffers from the
       pin; ``mesh_n_out_valid`` -2.8 ps; run 032: -38.3 and -6.2 ps). The Qinling-SXR Interface,
       section 1.1, has every output come from a register.
     - None yet. The outputs must be low from the assertion of ``rst_n``
       (Qinling-SXR Interface, section 4), so the gate after the register
       stays, and a register cleared at the next edge would not meet that.
       A copy of the reset level from a spare buffer near each gate is
       slower than the fan-out buffer that it skips (run 031). A copy
       driven from near the reset fan-out's root, or a larger gate,
       remains to be tried.
     - ``signoff run`` group slack of ``signoff/qinling_sxr_eco.toml``
       (run 028: -78.3 ps; run 031: -61.9 ps; run 032: -38.3 ps; run 034: -35.0 ps at SS)
     - open
