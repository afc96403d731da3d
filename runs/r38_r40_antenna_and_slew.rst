=========================================
Runs r38 to r40: Antennas and Slew
=========================================

1 Run r38
=========

The committed floorplan went through the whole flow and sign-off. Setup and
hold, DRC, LVS, crossings and IR passed. Two checks failed::

   OPEN  antenna      fail nets: 2 nets break an antenna rule: net15130 on met4
         at load_slew15140/A (ratio 3866.97, at most 3843.08), net6294 on met4
         at u_refine.partial_6[18]$_DFF_PN0_/D (ratio 3355.78, at most 3308.48)
   OPEN  electrical   fail slew/func/ss_100C_1v60: 75 pins over; worst
         u_vtrack_dl.u_sram_lo.u_macro/din0[15] 0.9308 ns (at most 0.5),
         _18998_/A1 0.7446 ns (at most 0.5)

2 Antennas
==========

The router's own check read net15130 at 1,035.62 where sign-off read
3,866.97, and its gate-area ratio was lower by the same factor of 3.7. The
router divides a wire's area by the gate area of every gate on the net,
and sign-off by that of each pin. The router's repair also adds load gates,
which raise the net's gate area but not a pin's. Run ``r39`` therefore set
the repair margin to 75%, so that repairs work to a quarter of each limit.
At global route alone one net remained (3,969 against 3,843). A second
repair on the routed ECO with bridges and diodes left none. With diodes only
at global route, five nets remained.

3 Slew
======

The 75 pins over the limit lay behind long functional nets (an SRAM data
input, FIFO entry outputs that feed the read multiplexer and the next scan
input) and behind hold buffers on scan hops. The chains of ``r36`` already
had the shortest hops that the order by column allows. The ECO's first slew
round runs before hold repair, and a second whole round in ``r27`` cost
clk_fab 1.2 ns. Run ``r40`` added a round on the extracted wires after
the routed ECO, which repairs slew, load and setup and takes back a round
that worsens timing. It cleared every pin, and clk_fab lost 0.01 ns.

4 Results
=========

Table 4.1 gives the figures before and after.

.. list-table:: Table 4.1 Antennas and slew
   :header-rows: 1

   * - Figure
     - ``r38``
     - ``r40``
   * - antenna nets (sign-off)
     - 2
     - 0
   * - pins over 0.5 ns at ss_100C_1v60 (sign-off)
     - 75
     - 0
   * - clk_pix / clk_fab WNS after the ECO (flow, extracted)
     - +1.281 / +0.644 ns
     - +1.265 / +0.634 ns
   * - sign-off setup WNS at ss_100C_1v60
     - +0.967 ns
     - +0.961 ns

Run ``r40`` started from ``r38``'s route, whose global-route antenna repair
still worked at the old margin. Run ``r41`` built the whole committed flow.
