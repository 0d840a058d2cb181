.. ============================================================================
.. 005_mutants.rst   Mutant survivors and the stronger bench
.. ============================================================================

==========================
Run 005: Mutants of the top
==========================

The first mutant run of sign-off on the top caught 25 of 30 mutants in the
draw over all modules, one short of the bar, with eight survivors in the
control draw:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught
   survivor 2 (all): rtl/slice/sxr_ring_ctrl.sv:332: bit 3 ... bank_waddr_d
   survivor 17 (all): rtl/top/sxr_arbiter.sv:23: ... above_last[6] inverted
   survivor 19 (all): rtl/common/sxr_reset_sync.sv:17: u_core_reset.stage2 is never reset

Each survivor got a better test, written from the specification: ring rows
above 8 in every slice checked event by event, the round-robin order of
seven inputs on one output, all ports sampled within 0.4 ns of ``rst_n``
falling, counter writes and clear-on-read in traffic, an absent east link
driven with flits, and a stalled lane at the end of a tick. The second run
caught 29 of 30 and 19 of 20 and passed. Two survivors stay. One changes the
core side's check of the command kind, which the APB side already refuses,
so no input reaches it. The other closes a slot's drain one or two cycles
later with no event changed, a delay hidden by the credit wait that
follows.
