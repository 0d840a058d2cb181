.. ============================================================================
.. 003_top_placement.rst   Top floorplan and placement
.. ============================================================================

=============================
Run 003: Top through placement
=============================

The top was floorplanned from the slice's die side S = 92.88 um read from
its abstract: H = 2S + 11.88 um of spine, W = 2S + 10.37 um of vertical
channel + e, with e x S = 0.08 x W x H. The floorplan report reads:

.. code-block:: text

   Spine height (um)                11.880
   Vertical channel width (um)      10.368
   East strip width e (um)          40.176
   Die W x H (um)                   236.304 x 197.910
   W/H                              1.194
   Keep-out area (um2)              3731.5 (7.98 %)

The slices are placed R0 in the north row and MX in the south row, so that
every slice's pins face the spine. The two map SRAMs stand in the pocket.
The top's 23,094 cells (3,807 um2 with taps) fill 48.7% of the area left
between the slices, the keep-out and the SRAMs. The placement report reads
a setup WNS of -2.9 ps and a TNS of -37.7 ps at SS, against the aim of
-47 ps; the paths are timed with the slice's Liberty view written from its
placed database. The floorplan check passes on every channel, the keep-out,
the 863 pins on their edges and the four top chains (3 x 1,770 flops on
``clk``, 236 on ``pclk``). The layout picture is
``doc/images/qinling_sxr_placed.png``.

The floorplan check was seen to fail on bad inputs made for the purpose:

.. code-block:: text

   FAIL  settings/channel               14.0 um, limit 12.0 um
   FAIL  macros/orientation             6 macros, rotated: 1 (u_map.g_bank\[1\].u_sram.g_256x32.u_macro R90)
