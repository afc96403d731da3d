=============================================
Occlusion-Fill Unit: Integration Notes
=============================================

1 Block
=======

The occlusion-fill unit is delivered as one hardened block, ``ofu``, on
sky130hd with nine SRAM macros of the kit inside. It sits between the
stereo matcher's left-right check and the SoC's DMA and fabric. The
interface specification gives the stream formats and the behaviour at the
ports, and the design specification gives the floorplan and clocking.

2 Views
=======

``make views`` writes the hand-off views from the routed database of the
ECO stage into ``build/ofu/views/``, and ``make gds`` the layout into
``build/ofu/eco/``. Table 2.1 lists them.

.. list-table:: Table 2.1 Hand-off views
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``eco/ofu.gds``
   * - abstract
     - ``views/ofu.lef``
   * - timing, one file per corner
     - ``views/ofu_ss_100C_1v60.lib``, ``views/ofu_ff_n40C_1v95.lib``
   * - netlist
     - ``views/ofu.v``
   * - parasitics, one file per corner
     - ``views/ofu_ss_100C_1v60.spef``, ``views/ofu_ff_n40C_1v95.spef``
   * - constraints
     - ``views/ofu.sdc``

Each timing view is written in a session with one corner loaded, because
with several corners the fast view takes the slow clock-to-output and hides
hold misses at the parent.

3 Clocks and Resets
===================

Table 3.1 gives what the parent must supply.

.. list-table:: Table 3.1 Clocks and resets at the block
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_pix``
     - 77.76 MHz in ``func``, 20 MHz in ``shift``, driven by a cell no
       weaker than ``clkbuf_4``
   * - ``clk_fab``
     - 90 MHz in ``func``, 20 MHz in ``shift``, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - asynchronous, low for at least 16 ``clk_pix`` cycles, with both
       clocks running
   * - ``rst_fab_n``
     - asynchronous, low for at least 16 ``clk_fab`` cycles, with both
       clocks running

The block has its own reset synchronizers. The parent's reset paths to
``rst_pix_n`` and ``rst_fab_n`` are bounded at 11.1 ns and need no
synchronizer of their own.

4 Port Timing
=============

The budgets below are counted from the mean clock arrival at the block's
registers. Table 4.1 lists them.

.. list-table:: Table 4.1 Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``s_axis_*``
     - 5.8 ns
     - 5.8 ns
     - ``buf_4``
     - 10 fF
   * - ``m_axis_*``
     - 5.5 ns
     - 5.5 ns
     - ``buf_4``
     - 20 fF
   * - ``scan_*``, ``test_mode``
     - 40% of the period
     - 40% of the period
     - ``buf_4``
     - 10 fF

Every ``m_axis`` output and ``s_axis_tready`` come from flops.

5 Power
=======

The supply nets are ``VPWR`` and ``VGND`` (the macros' ``vccd1`` and
``vssd1`` are joined to them). The block's grid ends in met5 strap ends on
the east and west die edges, and the parent feeds it there. Table 5.1 gives
the feed points, which are also the sources of the block's own IR-drop
analysis. The straps south of the keep-out reach only the east edge.

.. list-table:: Table 5.1 Feed points (met5, um)
   :header-rows: 1

   * - Net
     - East edge, x = 2,415.24
     - West edge, x = 1.60
   * - ``VPWR``
     - y = 24.68 + 55.2 n, n = 0 to 26
     - y = 300.68 + 55.2 n, n = 0 to 21
   * - ``VGND``
     - y = 52.28 + 55.2 n, n = 0 to 26
     - y = 273.08 + 55.2 n, n = 0 to 22

The limit of 3% static drop is the block's share. A parent that adds its
own drop must allot the total between the levels, since the drops add.

6 Floorplan
===========

The die is 2,416.84 x 1,523.20 um. The keep-out for the process and
temperature monitor is the 250 x 250 um square at the south-west corner,
with no cells, signal routing or grid. Ingress pins are on the north edge,
egress pins on the south edge east of the keep-out, and the test pins on
the east edge. Signals use met1 to met4, and met5 carries only the grid.

7 Test
======

Scan shift runs at 20 MHz with ``scan_en`` = 1 and ``test_mode`` = 1.
Chains 0 to 7 hold the ``clk_pix`` flops and chain 8 the ``clk_fab`` flops,
so no chain changes clock. The synchronizer stages are not scanned.
``test_mode`` bypasses the reset synchronizers, so the reset pins must be
held high during shift.

8 Estimates
===========

The SRAM macros have typical-corner timing views only. Their timing at the
slow and fast corners is taken from the typical view with a 10% derate, so
every figure that depends on a macro's timing is an estimate. The macros'
power in the IR-drop analysis is the specification's 8 mW and 5 mW, not a
measured figure.
