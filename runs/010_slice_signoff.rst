.. ============================================================================
.. 010_slice_signoff.rst   Whole sign-off of the slice
.. ============================================================================

==============================
Run 010: Whole slice sign-off
==============================

``signoff run signoff/sxr_slice.toml`` ran every group of the slice, in both
modes and at SS, TT and FF, on the routed slice of commit c80eff9, and ended
with the verdict below. The run before it, with the bench of commit 499d7e8,
passed the same 28 checks and wrote the record in ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sxr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Three earlier misses were closed on the way. The gate-level runs failed at
time 0 from random and all-ones starts, because the bench checked the ports
before any reset and a configuration assertion saw the core reset
synchronizer's random state. Both resets now fall before the first clock
edge. Coverage (86.9% of branches) and mutants (76.7%) had run the workload
case alone, and the slice's design entry now runs all 12 bench cases.
``test_mode``, a scan-only port with no load in the slice, is an allowed
unread input.

The main figures are given in the following table.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Setup slack, func, SS / TT / FF             +95.1 / +200.2 / +235.6 ps
Hold slack, func, SS / TT / FF              +34.2 / +22.6 / +14.4 ps
Setup slack, shift, SS                      +5,757 ps
Clock latency and skew, SS                  194.9 ps, 22.4 ps
Port-register skew, SS                      12.1 ps
Clock slew at TT                            17.6 ps
Power (workload, TT)                        41.9 mW
Static IR drop                              0.55%
DRC, beyond the kit's stock markers         0 (12,451 stock)
Router violations                           0
Coverage, lines and branches                100%, 100%
Mutants, all and control                    96.7%, 100%
Placed cells, utilization                   12,947, 56.4%
==========================================  ==================

Utilization counts cells, taps and macros over the core. The outline was
sized at 53% from the synthesized cell area (53.6% at placement). Tree,
repair and 2,484 hold buffers raised it to 56.4%, outside the project's
own band of 53% plus or minus one point, which is listed as open.
