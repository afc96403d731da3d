==================================
r02: First Clock Tree and Routing
==================================

The clock tree and global route of ``r01``. The tree met its bounds
(clk_pix spread 0.170 ns at ss, every SRAM clock pin within -0.038 to
+0.117 ns of the register mean) and timing closed after repair, but global
route overflowed.

::

    global route gate failed: 3874 overflowed gcells, worst setup slack 1.009 ns

The overflow lay in the row channels at y = 400 and 800 um and in the
south strip between the keep-out and the tracker macros, where the egress
leaves. A run with ``repair_design`` after global route buffered 2,178 nets
and overflowed on 30% of the die, so slew and load repair stays in the
clock-tree stage.

Table 1 gives the stages of this run.

.. list-table:: Table 1 Timing by stage (ns)
   :header-rows: 1

   * - Stage
     - clk_pix WNS
     - clk_pix hold (ff)
     - clk_fab WNS
   * - placement
     - -0.394
     -
     - +1.391
   * - tree, before repair
     - -0.772
     - -0.142
     - +1.283
   * - tree, after repair
     - +1.226
     - +0.100
     - +2.062
   * - global route, after repair
     - +1.009
     - +0.072
     - +1.725

Detailed routing was not started.
