.. ============================================================================
.. 004_slice_route.rst   Slice clock tree, repair and routing
.. ============================================================================

===========================
Run 004: Slice through route
===========================

The slice was taken through clock tree, repair and detailed routing, and its
timing groups were run by ``signoff run --only`` on the routed database.

The tree was built with M5 wire estimates and the SRAM and register-file
clock pins hung on the register tree after the build. The tree report gives
157 clock buffers, 18.9 ps of clock slew at the flops at TT, and a mean
register arrival of 174.7 ps at SS and 102.7 ps at FF.

The first repair left hold misses at FF and shift: the fakeram inputs need
about 50 ps of hold, and 1,496 hold buffers were added. The first timing
run of sign-off then failed three items:

.. code-block:: text

   fail hold/func/FF: -0.000802 ns ... u_cfg.weight_addr[7] to u_expand.spare_desc[10]/SI
   fail port_skew/func/SS/clk: 0.051889 ns (at most 0.04686) ... 4 of 191 port registers over
   fail port_buffers: scan_out[0], scan_out[1] meet logic with no buffer

The repair stage then gained a buffer on every port that had none and a
15 ps hold margin, and the tree was rebuilt. The second timing run passed
every timing group
(slack 36 of 36, clocks 10 of 10, electrical 13 of 13), with 2,482 hold
buffers and 56.4% utilization of cells, taps and macros. Routing ended with
no router violation. The rest of the slice's sign-off has not yet run.

The final build of the slice at this commit reads, after the repair at
global routing:

.. code-block:: text

   Global routing, after repair
     Corner      Setup WNS  Setup TNS   Hold WNS   Hold TNS
     slow             55.1        0.0       40.2        0.0
     fast            226.0        0.0       19.8        0.0
   Overflow                 0
   Router violations        0
   Utilization, cells, taps and macros      56.4 %
