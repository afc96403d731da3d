====================================================
r03 and r04: Refiner Split and the Synthesis Margin
====================================================

Synthesis spends any spare time on area until its own layout estimate
reads zero slack. Its estimate has no derate and reads 1.5 to 2.5 ns better
than placement, so the refiner's 19 x 8 products were rebuilt slower until
they filled the cycle. Two changes followed. The refiner's reciprocal
product was split into four 19 x 4 digit products with each wide sum in a
stage of its own (commit 18db680, latency 76 to 79 cycles), and synthesis
now aims at 85% of the period with the 5% derate (commit fa8e3be).

Table 1 gives the figures before and after.

.. list-table:: Table 1 Before and after (ns)
   :header-rows: 1

   * - Figure
     - ``r01``
     - ``r03``
   * - cells, cell area at the floorplan
     - 22,302, 344,612 um2
     - 23,724, 378,303 um2
   * - clk_pix WNS at placement
     - -0.394
     - -0.080
   * - clk_pix WNS after the tree and repair
     - +1.226
     - +1.670
   * - overflowed gcells at global route (``r02``, ``r04``)
     - 3,874
     - 2,901

The worst path at placement moved to the vertical-tracker update
(``u_window.exit_row0`` to ``u_vtrack_dr.write_data``), which crosses from
the spine to the tracker row and is mostly wire. Repair after the tree
closes it.
