.. ============================================================================
.. 024_so1_core_reset.rst   Core reset during a read command (SO-1)
.. ============================================================================

=============================================
Run 024: Core reset during a read command
=============================================

The Qinling-SXR Interface, section 4, aborts a command that is in flight
when the APB side sees the core reset level, with STATUS.ERROR set, and
otherwise the command has completed in full. The design review's finding
SO-1 holds that the acknowledge can overtake the core reset level on the
way to pclk. In reset the core side loads its acknowledge toggle from the
synchronized request at the next clk edge, and the toggle reaches the APB
side through its own two-flop synchronizer. The core reset level takes
another synchronizer, and the functional constraints bound both paths only
at one core cycle (937.2 ps). When the level reaches its first stage just
after a rising edge of pclk that already took the acknowledge, or resolves
one edge later from a metastable sample, the APB side completes the command
with ERROR clear and loads result words that the command has not returned.

Test
====

Bench run ``test=so1`` issues weights reads of slice 0, which are in flight
on the core side for more than 10 ns, and asserts ``rst_n`` at 36 delays
after the pclk edge that toggles the request. Coarse steps of 4.4 ns span
the command, and steps of 80 ps lie in the last nanosecond before the next
two edges of pclk. The reset is held 40 ns. Before each read, a write
command to another row leaves the inverted row in the core side's result
words. Each read must end with STATUS.ERROR set, or with DATA0 to DATA3
equal to the row, and the sweep must reach both outcomes. Run
``test=resets`` ends with the same sweep, so the sign-off bench keeps its
twelve runs.

In the RTL without delays, the level always reaches the APB side at the
same pclk edge as the acknowledge or before it, and the bench passes. The
testbench ``qinling_sxr_skew_tb`` (``make -f tb/tb.mk sim-skew``) wraps the
bench and delays the core reset level into the first stage of its pclk
synchronizer by ``skew_ns``, inside the one-cycle bound, while the
acknowledge arrives with no delay.

Frozen RTL
==========

Bench ``test=so1 +seed=1``, RTL as frozen (commit eb46ebd):

.. code-block:: text

   core reset during a weights read: 0 refused, 31 aborted, 5 completed
   BENCH PASS

The skewed testbench at 0.9 ns:

.. code-block:: text

   12348.300 ns: acknowledge reaches the APB side, core reset seen there 0
   ERROR: weights row 2 read through a core reset 9.16 ns after the request completed
          without ERROR: 00000000000000000000000000000000, row 2db83d266981ed28952f7cbad0bc207a
   ERROR: weights row 2 read through a core reset 19.16 ns after the request completed
          without ERROR: 000000000000000014153fa6550d433e, row cfd56c962ab42b1514153fa6550d433e
   core reset during a weights read: 0 refused, 18 aborted, 18 completed
   run so1: 13 errors
   BENCH FAIL

A reset that lands before the first beat returns the words that the start
of the read cleared, and one that lands between beats returns the first
beats and zeros. The request toggle starts the command within three clk
edges, far from a pclk edge, so the sweep never catches the acknowledge
before the start, where the previous command's words would be returned.
Smaller skews fail as well:

.. code-block:: text

   skew_ns   Refused   Aborted   Completed   Errors
   0         0         31        5           0
   0.3       0         29        7           2
   0.5       0         27        9           4
   0.7       0         24        12          7
   0.9       0         18        18          13

The twelve bench runs of ``make -f tb/tb.mk sim`` pass on the frozen RTL,
``test=resets`` with the sweep included. Under the skewed testbench at
0.9 ns, ``test=resets`` fails with 14 errors.

Fix
===

The synchronized acknowledge in ``sxr_config`` takes a third pclk stage
after ``u_acknowledge_sync``, and the core reset level keeps its two. The
level reaches the first stage of its synchronizer at most 937.2 ps after
``rst_n`` falls, and the acknowledge can only move from a clk edge after
that fall. A pclk edge that takes the acknowledge ahead of the level is
therefore followed, 10 ns later, by one that takes the level with no
metastable sample. The extra stage moves the acknowledge by that one edge,
so the level reaches the APB side at the same edge or before it, and the
abort takes priority at the same edge. No constraint changes, because both
crossings keep their one-cycle bound and the new stage is a pclk to pclk
path. Every command takes one pclk cycle longer to complete.

The level is not used earlier instead, because its first stage can be
metastable. Holding the acknowledge in the core side for part of a reset
would need a counter of more than ten clk cycles and would change the
behaviour that the Qinling-SXR Interface, section 4, gives for a core side
in reset.

Results
=======

The runs after the fix, with the figures of the frozen RTL, are given in
the following table.

.. code-block:: text

   Run                                  Frozen RTL                Fixed RTL
   test=so1, no skew                    31 aborted, 5 completed   33 aborted, 3 completed, PASS
   test=so1, skew 0.3 ns                2 errors, FAIL            PASS
   test=so1, skew 0.5 ns                4 errors, FAIL            PASS
   test=so1, skew 0.7 ns                7 errors, FAIL            PASS
   test=so1, skew 0.9 ns                13 errors, FAIL           PASS
   test=so1, skew 0.937 ns              --                        PASS
   test=resets, skew 0.9 ns             14 errors, FAIL           PASS
   make -f tb/tb.mk sim, 12 runs        12 PASS                   12 PASS

At 0.9 ns skew on the fixed RTL, 34 of the 37 acknowledges that moved
while ``rst_n`` was low reached the APB side after the core reset level,
and the other three belonged to commands that had completed.

``signoff run signoff/qinling_sxr.toml -D
slice_model=build/flow/sxr_slice/1_synth.v --only lock,design,bench,coverage
-j 3`` on the fixed RTL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 83 s
   SIGNOFF PARTIAL qinling_sxr (not signed off): 4 passed

``--only mutants -j 3`` on the fixed RTL passed in 308 s, with 29 of 30
mutants caught over all modules and 19 of 20 in control logic. The two
survivors lie outside the crossing: bit 1 of ``KIND_COUNTER`` inverted in
the engine's ``kind > KIND_COUNTER``, which only kinds that the APB side
refuses can reach, and a stuck term of ``row_end`` in slice 2's drain.

Not checked
===========

The crossing and gate-level groups of sign-off need a top synthesized from
the fixed RTL, which was not built in this run. The crossing entries keep
their names (``u_config.acknowledge`` as the source, ``stage1`` in the
first stage). The skewed testbench models the bounded delay of the level,
and a metastable first stage that resolves to the old value gives the same
order, but the simulation holds no metastability of its own.
``qinling_sxr_skew_tb`` is not part of the sign-off bench, which may not
reach inside the design, so only ``make -f tb/tb.mk sim-skew`` shows the
failing order.
