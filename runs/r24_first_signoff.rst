=====================================
r24 to r28: Sign-off of the Layout
=====================================

The first full sign-off (``r24``, on the layout of ``r23``) passed timing
in both modes at every corner (clk_pix setup +1.577 ns, hold +0.005 ns)
and failed five checks. Each was traced to its cause and fixed in the flow
before the next run.

::

    FAIL  antenna      14 nets break an antenna rule: scan_in[1] on met4 at
                       load_slew11893/A (ratio 4563.77, at most 2773.88) ...
    FAIL  electrical   capacitance: u_vtrack_v.u_sram_hi.u_macro/dout1[24]
                       120.5 fF (at most 27.56); port_buffers: 117 ports meet
                       logic with no buffer; slew: 127 pins over 0.5 ns
    FAIL  drc          hvtp.1 23, hvtp.2 23, npc.2 29
    FAIL  lvs          VPWR is in 42 pieces
    ERROR record       runs/signoff.csv has no row for ofu

Table 1 gives each cause and fix.

.. list-table:: Table 1 Sign-off misses and fixes
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - dout1 load 120 fF
     - the placer put the V row's capture flops far from the macros
     - capture flops fixed in the rows north of their pins, north band
       grown to 44 um so that those rows exist (``r25``)
   * - port buffers
     - the flow buffered no port
     - ``buffer_ports`` in placement (``r25``)
   * - npc.2
     - every marker beside an ``and2_0``
     - ``and2_0`` not used (``r25``)
   * - hvtp.1, hvtp.2, LVS
     - the ef ``decap_12`` fill cell: its implant broke the hvtp rules and
       its black-box well split VPWR
     - left out of the fill (``r25``)
   * - side-area antennas
     - long met4 runs into small gates, which the router's own check reads
       about four times lower than sign-off
     - nets over 400 um buffered, diodes on test_mode (``r26``)
   * - slew
     - repair before routing, then antenna diodes and long scan hops
     - ECO stage with ``repair_design`` on the extracted block (``r26``)

``r25`` then passed DRC and LVS, but its reset crossing failed:

::

    fail reset/rst_pix_n: rst_pix_n to u_egress_fifo.write_pointer[0]: stage 1
    of 2 (u_egress_fifo.write_pointer[0]) must feed one flip-flop of its own
    clock and nothing else

A buffer that repair had put on ``test_mode`` was suspected first, and
``r26`` to ``r28`` kept the net unbuffered, but the miss stayed and the
net's slew rose to 2.8 ns. The cause was in synthesis: with ``and2_0`` no
longer available, the clk_pix reset synchronizer's ``test_mode`` bypass was
merged into the FIFO's pointer-clear logic (an ``o21ai`` fed by the raw
reset), so the raw reset reached ``write_pointer`` through gates. ``r29``
instantiates the bypass as a kit ``mux2_1`` in the synchronizer wrapper,
which synthesis keeps as placed. A second slew round after hold repair
(``r27``) strung buffers along the FIFO's read path and took clk_fab to
-0.555 ns, so ``r28`` and ``r29`` leave it out.

Table 2 gives the figures before and after.

.. list-table:: Table 2 Before and after
   :header-rows: 1

   * - Figure
     - ``r24``
     - ``r29``
   * - antenna nets
     - 14
     - see the final sign-off
   * - pins over the slew limit at ss
     - 127
     - 15 (flow's report of ``r26``)
   * - DRC markers
     - 75
     - 0 (``r25``)
   * - LVS opens
     - VPWR in 42 pieces
     - none (``r25``)
   * - clk_pix / clk_fab WNS, extracted by the flow
     - +1.442 / +1.273 ns
     - +1.442 / +1.300 ns
