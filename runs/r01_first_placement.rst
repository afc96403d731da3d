=================================
r01: First Placement of the Block
=================================

Netlist of commit 4b6f204 at ``REACH`` = 64 (22,302 cells, 0.292 mm2), the
compact 3 x 3 macro grid and default settings. The outline came out at
2,389.24 x 1,493.28 um with 45.0% of the free area in use.

The plan's west column of side-data macros could not reach 45% at 3:2 with
this cell area (about 2,055 x 1,616 um, aspect 1.27), so the macros were
arranged in one row per tracker with the side macros next to a west spine.
Placement met the 5% rule in both clocks, but the worst clk_pix path was a
refiner product and its slack moved from -1.38 to 0.00 ns over five seeds.

::

    Setup at ss_100C_1v60, placement parasitics, derates of the SDC
      clock        WNS (ns)     TNS (ns)  endpoints      limit   result
      clk_pix        -0.394       -1.255          5      -0.64      met
      clk_fab         1.391        0.000          0      -0.56      met
    Startpoint: u_refine.weighted_2[13]
    Endpoint:   u_refine.product_low_3[26]      slack -0.394

The seed spread showed that the refiner stage had no margin of its own,
which led to run ``r03``.
