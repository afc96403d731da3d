=============================================
Occlusion-Fill Unit: Integration Notes
=============================================

1 Block
=======

The occlusion-fill unit is delivered as one hardened block, ``ofu``, on
sky130hd with six 512x32 and three 256x32 SRAM macros of the kit inside. It
sits between the stereo matcher's left-right check, whose DMA feeds the
ingress stream on ``clk_pix``, and the SoC fabric, which takes the egress
stream on ``clk_fab``. The interface specification gives the stream formats
and the behaviour at the ports, and the design specification gives the
floorplan and clocking.

The die is 2,406.72 x 1,498.72 um (3,606,999 um2). The logic spine runs
along the west edge, and the nine macros form a grid of three rows east of
it. The read-capture flops of the northern macro row are placed in a strip
of 28.2 um along the north edge. The synthesized netlist has 23,479 cells,
and the routed netlist 41,521 cells besides the macros, without taps, decap
and filler.

Every figure in these notes is taken from run ``r62``, the final routed
run, and names it. Run ``r62`` keeps the placement, clock tree, pins, scan
chains and feed points of ``r61``. Its ECO stage repairs antennas to 10%
of each limit in place of 15%, because one net of ``r61`` into an SRAM
``csb1`` pin failed the antenna check. Sign-off gave SIGNOFF PASS on ``r62``, with 29 checks
passed. Two items that the project checks with its own scripts stay listed
as open on ``r62``:

- the per-net layer RC correlation, with 80.2% of the nets above 10 fF
  within 15% of OpenRCX against 90%,
- 13 gcells over the reduced capacity at the global route, after which the
  detailed route is clean.

Both concern the flow and not the routed block.

2 Views
=======

``make views`` writes the hand-off views from the ECO stage's routed
database into ``build/ofu/views/``, and ``make gds`` writes the layout, in
which the cell and SRAM layouts are merged, into ``build/ofu/eco/``. Table
2.1 lists them.

.. list-table:: Table 2.1 Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``eco/ofu.gds``
     - every layer of the block, SRAM macros included
   * - abstract
     - ``views/ofu.lef``
     - pins, and an obstruction over the die on every layer except over
       the keep-out
   * - netlist
     - ``views/ofu.v``
     - logic cells and macros, without supplies, taps, decap or filler
   * - netlist with supplies
     - ``views/ofu_power.v``
     - every cell with its ``VPWR`` and ``VGND`` connections
   * - parasitics
     - ``views/ofu_ss_100C_1v60.spef``, ``views/ofu_ff_n40C_1v95.spef``,
       ``views/ofu_tt_025C_1v80.spef``
     - extracted with the kit's max, min and nominal OpenRCX rules
   * - timing
     - ``views/ofu_ss_100C_1v60.lib``, ``views/ofu_ff_n40C_1v95.lib``
     - functional mode, port arcs counted from the clock pins
   * - constraints
     - ``views/ofu_func.sdc``, ``views/ofu_shift.sdc``
     - one file for each mode, as the block was timed

Each timing view is written in a session with only its own corner loaded,
because with several corners the fast view takes the slow clock-to-output
and hides hold misses at the parent. The port drivers of the constraints
are left out of the timing views, so that the parent's own drivers are not
counted twice. The typical corner serves the power analysis and has
parasitics only.

``make check-views`` reads every view back and compares it with the ECO
stage's routed DEF and GDS: the abstract's size, pins and obstructions, the
instances and port bits of both netlists, the clocks and case analysis of
each mode's constraints, the nets of each SPEF, the layout's cells, and the
setup and clock-to-output arcs of each timing view against the block's own
port paths at that corner, within 5 ps. On ``r62`` every item passed, as
Table 2.2 gives.

.. list-table:: Table 2.2 View check (run ``r62``)
   :header-rows: 1

   * - Item
     - Result
   * - files
     - 16 of 16 views and inputs present
   * - abstract, size
     - 2,406.72 x 1,498.72 um, ``CLASS BLOCK``
   * - abstract, pins
     - the 256 signal and 2 supply pins of the DEF (134 met2 north, 102 met2
       south, 20 met3 east, supplies with 99 shapes)
   * - abstract, obstructions
     - met1 to met4 blocked over the die except the 250 x 250 um keep-out
   * - netlist
     - 41,530 instances and 256 port bits as routed, 60,466 taps, decap and
       filler cells left out
   * - netlist with supplies
     - 101,996 instances and 258 port bits as routed
   * - constraints, ``func``
     - ``clk_pix`` 12.86 ns, ``clk_fab`` 11.11 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - constraints, ``shift``
     - both clocks 50 ns, ``scan_en`` and ``test_mode`` at 1
   * - parasitics, three corners
     - 41,695 nets, every one of the 41,683 routed nets of the DEF, total
       capacitance rising from the fast (371.52 pF) to the typical
       (420.69 pF) to the slow corner (467.25 pF)
   * - timing, ss_100C_1v60
     - 129 input setup arcs within 0.2 ps, 109 clock-to-output arcs within
       2.7 ps (``scan_out[1]``)
   * - timing, ff_n40C_1v95
     - 129 input setup arcs within 0.2 ps, 109 clock-to-output arcs within
       1.9 ps (``scan_out[4]``)
   * - layout
     - 549 cells, top cell ``ofu``, every one of the 222 masters of the DEF
       laid out

On ``r55`` and ``r57`` the check had failed by one arc of the slow view,
whose clock-to-output arc of ``s_axis_tready`` lay 7.2 ps above the routed
path against 5 ps (pessimistic), and the cause was not analysed. The check
leaves out the 14 ports that have no setup or clock-to-output path, among
them the two resets, whose paths are bounded by a path delay.

3 Clocks
========

Table 3.1 gives the clocks that the parent must supply. Both clocks are
asynchronous to each other in every mode. Each clock port must be driven
by a cell no weaker than ``sky130_fd_sc_hd__clkbuf_4``, which the
insertion delays below assume.

.. list-table:: Table 3.1 Clocks
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_pix``
     - 77.76 MHz (12.86 ns)
     - 20 MHz (50 ns)
     - 0.39 ns
     - 0.05 ns
   * - ``clk_fab``
     - 90 MHz (11.11 ns)
     - 20 MHz (50 ns)
     - 0.33 ns
     - 0.05 ns

3.1 Insertion delay and skew
----------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the ECO stage's
database, one corner in each session with that corner's SPEF, and writes
``build/ofu/clocks/clock_report.txt``. The insertion delay of a sink is the
delay from the clock port to its clock pin, midway between the early and
late arrival under the 5% derate of the constraints. Skew is the largest
minus the least insertion delay of a set of sinks, and the offset is the
largest distance of a sink from the mean of all the clock's registers. A
register faces a port group when it captures from one of the group's inputs
or launches to one of its outputs. Synchronizer stages count as registers,
and clock gates do not. Table 3.2 gives the figures of run ``r62``.

.. list-table:: Table 3.2 Insertion delay and skew (ns, run ``r62``)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Least
     - Mean
     - Largest
     - Skew
     - Offset
   * - ``clk_pix``
     - ss_100C_1v60
     - registers
     - 9,145
     - 4.972
     - 5.220
     - 5.481
     - 0.509
     - 0.260
   * -
     -
     - SRAM clock pins
     - 18
     - 4.994
     - 5.223
     - 5.443
     - 0.449
     - 0.227
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 5.069
     - 5.116
     - 5.185
     - 0.116
     - 0.151
   * -
     -
     - scan registers
     - 16
     - 5.087
     - 5.233
     - 5.375
     - 0.288
     - 0.155
   * - ``clk_pix``
     - ff_n40C_1v95
     - registers
     - 9,145
     - 1.802
     - 1.884
     - 1.997
     - 0.195
     - 0.113
   * -
     -
     - SRAM clock pins
     - 18
     - 1.807
     - 1.888
     - 1.938
     - 0.131
     - 0.076
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 1.822
     - 1.847
     - 1.863
     - 0.042
     - 0.062
   * -
     -
     - scan registers
     - 16
     - 1.827
     - 1.896
     - 1.965
     - 0.138
     - 0.082
   * - ``clk_fab``
     - ss_100C_1v60
     - registers
     - 140
     - 1.503
     - 1.525
     - 1.551
     - 0.048
     - 0.026
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 1.503
     - 1.525
     - 1.551
     - 0.048
     - 0.026
   * -
     -
     - scan registers
     - 2
     - 1.510
     - 1.510
     - 1.510
     - 0.000
     - 0.015
   * - ``clk_fab``
     - ff_n40C_1v95
     - registers
     - 140
     - 0.564
     - 0.571
     - 0.578
     - 0.013
     - 0.007
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 0.564
     - 0.570
     - 0.578
     - 0.013
     - 0.007
   * -
     -
     - scan registers
     - 2
     - 0.569
     - 0.569
     - 0.569
     - 0.000
     - 0.002

The SRAM clock pins are the ``clk0`` and ``clk1`` pins of the nine macros.
The earliest of them (``u_side_delay.u_sram_s.u_macro/clk1``) lies 0.227 ns
before the register mean at ss_100C_1v60 in ``r62``, and that much is
taken from the half cycle in which read data reaches its capture flops. The
scan registers are the first and last flop of each chain, and the two of
chain 8 are also ``m_axis`` registers. The ECO stage's own report, in which
both corners are loaded in one session, gave the same register figures and
the same SRAM figures within 1 ps.

Sign-off extracts the block itself and measured, on ``r62``, port registers
at most 0.183 ns (``clk_pix``) and 0.027 ns (``clk_fab``) from a register
mean of 5.334 ns and 1.540 ns at ss_100C_1v60, against its limit of 0.5 ns.

3.2 Tree depth
--------------

``make clock-depth`` runs ``scripts/clock_depth.tcl`` on the ECO stage's
database, one corner a session, and gives each clock's tree level by level,
its clock gates, the root path to the register nearest the mean and the
shares of the mean insertion delay. Table 3.3 compares the clk_pix tree of
release 1.0 (``r41``) with that of ``r62`` at ss_100C_1v60.

.. list-table:: Table 3.3 clk_pix tree at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - ``r41``
     - ``r62``
   * - cells from port to register
     - 15 to 18
     - 13 to 15
   * - tree buffers, leaf buffers, registers a leaf
     - 2,358, 1,874, 4.9
     - 1,549, 1,015, 9.0
   * - root trunk, port to first branch
     - 1.038 ns
     - 1.112 ns
   * - clock gates (83)
     - 0.346 ns
     - 0.300 ns
   * - buffers that drive a single tree cell
     - 2.004 ns
     - 1.297 ns
   * - branching levels
     - 2.419 ns
     - 2.511 ns
   * - mean insertion delay
     - 5.807 ns
     - 5.220 ns

The depth that the sinks need follows from the ss Liberty and the layout.
The farthest registers are those of a FIFO entry at the east end of the
south channel, about 3,600 um from the clock pin, and 93% of the registers
lie behind the 83 clock gates. A root buffer at the pin and its wire take
0.55 ns, one 1 mm stage to the spine 0.45 ns, three branching levels of
fanout 5 to the gates and the ungated leaves 1.0 ns, the gate 0.38 ns, and
a three-cell subtree over a FIFO entry's 1.6 mm 1.07 ns. A tree of about 9
cells and 3.4 ns (26% of the period) therefore serves every sink, against
the 13 to 15 cells and 5.2 ns measured on ``r62``.

Left to itself, the tree builder divides the sinks' box, which spans the
die, down to the cluster diameter, and puts a buffer on every branch of
every division. Two thirds of the die is macro, so most divisions leave one
branch empty, and the other branch's buffer drives a single cell. Clusters
of 200 um in place of 60 um halved the leaf buffers and tree buffers and
took 1,455 hold buffers out of the block (3,689 against 5,144 on ``r57``
against ``r41``), but they did not reduce the depth.

The flow therefore places one clock buffer per region on the ``clk_pix``
net before the builder runs. The regions are the three bands of the spine
between the side-data macros, the south channel, the two row channels and
the north band. The builder then builds the whole tree from the port in one
call and keeps those buffers in its tree. On ``r62`` the mean insertion
delay is 5.220 ns against 6.121 ns on ``r57``, a path takes 13 to 15 cells
against 15 to 19, and the buffers that drive a single tree cell take
1.297 ns (24.8% of the mean) against 2.067 ns (33.8%). The block holds
4,517 hold buffers on ``r62``, against 5,144 on ``r41``.

The depth is now set by the 32 entry gates of the egress FIFO. They drive
registers spread over 1.6 mm of the south channel, and their subtrees of 4
to 6 levels set the depth to which the rest of the tree is balanced. The
tree therefore stays above the 3.4 ns and 9 cells derived above, and its
depth stays listed as an open item in the release notes. Over three
placement draws the tree stage took 4.54, 4.36 and 5.04 ns (runs ``r58``,
``r59`` and ``r61``, whose placement ``r62`` keeps), all within the stage's
bounds.

4 Resets
========

Each reset asserts asynchronously and is released through the block's own
synchronizer on its domain's clock, so the parent needs no synchronizer.
Table 4.1 gives the least length of each reset and the time after its
release until the port can transfer again, from the interface
specification, section 6.

.. list-table:: Table 4.1 Resets
   :header-rows: 1

   * - Port
     - Least length, both clocks running
     - Port ready again
   * - ``rst_pix_n``
     - 16 ``clk_pix`` cycles (205.8 ns in ``func``)
     - ``s_axis_tready`` high at most 24 ``clk_pix`` cycles after release
   * - ``rst_fab_n``
     - 16 ``clk_fab`` cycles (177.8 ns in ``func``)
     - ``m_axis`` can present a word at most 24 ``clk_fab`` cycles after
       release

The recovery times hold when the other reset is high. With both resets low
together, recovery starts when both are released. The path from each reset
pin to its flops is bounded at 11.1 ns and hold is not timed on it. In
``shift`` the synchronizers are bypassed, and both reset pins must be held
high.

5 Port Timing
=============

The constraints count every port delay from the clock's arrival at a
reference register, the one nearest the mean arrival of all the clock's
registers (5.220 ns for ``clk_pix`` and 1.525 ns for ``clk_fab`` at
ss_100C_1v60 in ``r62``, Table 3.2). An input delay of 5.8 ns therefore
lets the data reach the pin at most 5.8 ns after the clock edge reaches the
block's registers on average, and the parent balances its own clock to
that arrival. Every ``m_axis`` output and ``s_axis_tready`` come from flops.
Table 5.1 gives the budgets of mode ``func``.

.. list-table:: Table 5.1 Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - ``clk_pix``
     - 5.8 ns
     -
     - ``buf_4``
     -
   * - ``s_axis_tready``
     - ``clk_pix``
     -
     - 5.8 ns
     -
     - 10 fF
   * - ``m_axis_tready``
     - ``clk_fab``
     - 5.5 ns
     -
     - ``buf_4``
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - ``clk_fab``
     -
     - 5.5 ns
     -
     - 20 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_pix``
     - 5.144 ns (40%)
     - 5.144 ns (40%)
     - ``buf_4``
     - 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fab``
     - 4.444 ns (40%)
     - 4.444 ns (40%)
     - ``buf_4``
     - 10 fF

In ``shift`` every input and output delay is 40% of the 50 ns period
(20 ns), with the same clocks, drivers and loads. The least input and
output delay is 0 in both modes. ``scan_en`` and ``test_mode`` are held
constant in each mode (0 in ``func``, 1 in ``shift``), so no path from them
is timed. The reset pins have no input delay (section 4).

Table 5.2 gives the worst slack that the budgets leave in run ``r62``,
timed with the ECO stage's SPEF, setup at ss_100C_1v60 and hold at
ff_n40C_1v95, as ``make port-slack`` reports it (one mode and one corner a
session, ``build/ofu/ports/port_slack.txt``).

.. list-table:: Table 5.2 Port slack (ns, run ``r62``)
   :header-rows: 1

   * - Ports
     - Setup, ``func``
     - Setup, ``shift``
     - Hold, both modes
   * - ``s_axis`` inputs
     - 1.766
     - 24.706
     - 0.292
   * - ``s_axis_tready``
     - 4.956
     - 27.896
     - 0.082
   * - ``m_axis_tready``
     - 1.290
     - 25.680
     - 0.254
   * - ``m_axis`` outputs
     - 3.388
     - 27.778
     - 0.222
   * - ``scan_in``
     - 3.023
     - 25.307
     - 0.371
   * - ``scan_out``
     - 3.210
     - 25.494
     - 0.052
   * - ``rst_pix_n``, ``rst_fab_n`` (11.1 ns bound)
     - 9.573
     - 3.118
     -

6 Pins
======

Signal pins are placed by edge from the data flow: ingress over the logic
spine on the north edge, egress on the south edge east of the keep-out
under the first two macro columns, and the test pins on the east edge
between the northern and middle macro rows.
Within its span the pin placer orders the pins by the logic that they
connect to, so bits are not in index order, and the abstract gives each
pin's place. Table 6.1 gives the spans of run ``r62``. The north and south
pins are 0.14 x 0.485 um on met2, and the east pins 0.8 x 0.3 um on met3.

.. list-table:: Table 6.1 Pin map by edge (run ``r62``, um)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
     - Least pitch
   * - north, y = 1,498.72
     - ``clk_pix``, ``rst_pix_n``, ``s_axis_*`` (134 pins)
     - met2
     - x = 40.71 to 409.63
     - 0.92
   * - south, y = 0
     - ``clk_fab``, ``rst_fab_n``, ``m_axis_*`` (102 pins)
     - met2
     - x = 280.83 to 1,642.43
     - 0.92
   * - east, x = 2,406.72
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
       (20 pins)
     - met3
     - y = 1,005.38 to 1,042.10
     - 1.36
   * - west, x = 0
     - none
     -
     -
     -

The unused bits ``s_axis_tdata[127:116]`` are the twelve pins at the west
end of the north span (x = 40.71 to 50.83). ``clk_pix`` is at x = 191.59 on
the north edge and ``clk_fab`` at x = 911.95 on the south edge. The supply
pins are listed in section 9.

7 Keep-out
==========

The keep-out for the chip's process and temperature monitor is the
250 x 250 um square at the south-west corner of the block, from (0, 0) to
(250, 250). The block puts nothing in it: no cell, no signal wire, no
supply strap and no pin. The database holds a placement blockage and a
routing obstruction on every routing layer (li1 to met5) over the square,
and placement rows stop 10 um short of it. The abstract leaves the square
out of every layer's obstruction, so the chip can place the monitor there
and route to it. Only the monitor and the chip's own wires may use the
square. They can reach it over the west and south die edges, where the
block has no pins next to it: the nearest south pin is at x = 280.83, and
the nearest west feed point at y = 273.08.

8 Test
======

Scan shift runs with ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at
20 MHz and both reset pins held high. Every flip-flop is scanned except the
synchronizer stages. Chains 0 to 7 hold the ``clk_pix`` flops and chain 8
the ``clk_fab`` flops, so no chain changes clock and no lockup latch is
needed. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Placement
stitches each chain through 40 um columns within a horizontal band of the
die, which keeps its hops short. Table 8.1 gives the chain lengths of run
``r62``, which the project's scan shift test passed a pattern through.

.. list-table:: Table 8.1 Scan chains (run ``r62``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0
     - ``clk_pix``
     - 1,140
   * - 1 to 7
     - ``clk_pix``
     - 1,141
   * - 8
     - ``clk_fab``
     - 122

A full load therefore takes 1,141 ``clk_pix`` cycles and 122 ``clk_fab``
cycles. Placement writes the order of every chain, from the flop next to
``scan_in`` onwards, to ``build/ofu/place/chains.txt``. Timing covers the
modes ``func`` and ``shift``.

9 Power
=======

9.1 Supplies and feed points
----------------------------

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V nominal. The
macros' ``vccd1`` and ``vssd1`` and the cells' wells are joined to them
inside the block. The grid has met1 rails, met4 straps and met5 straps, and
it ends in 3.2 x 3.2 um met5 pins at the strap ends on the east and west
die edges. The parent feeds the block at those pins only. The straps south
of the keep-out reach only the east edge. Table 9.1 gives the feed points of
run ``r62``, which are also the sources of the block's own IR-drop analysis.

.. list-table:: Table 9.1 Feed points (met5 pin centres, run ``r62``, um)
   :header-rows: 1

   * - Net
     - East edge, x = 2,405.12
     - West edge, x = 1.60
     - Points
   * - ``VPWR``
     - y = 24.68 + 55.2 n, n = 0 to 26
     - y = 300.68 + 55.2 n, n = 0 to 21
     - 49
   * - ``VGND``
     - y = 52.28 + 55.2 n, n = 0 to 26
     - y = 273.08 + 55.2 n, n = 0 to 22
     - 50

9.2 IR drop
-----------

The specification's limit is 3% static drop per rail (54 mV at 1.8 V).
The drops of the block and the chip add, so the chip may use what the block
leaves of it. Sign-off analysed ``r62`` at the power of section 9.3
(129.6 mW, about 72 mA per rail), with every feed point held at an ideal
supply. Table 9.2 gives the block's drop and the part of the 54 mV left to
the chip between its supply and the feed points. These figures are
estimates, because the power rests on the specification's SRAM figures and
a typical-only SRAM view.

.. list-table:: Table 9.2 Static IR drop (run ``r62``, estimate)
   :header-rows: 1

   * - Rail
     - Block drop
     - Share of the 3%
     - Worst point
     - Left to the chip
   * - ``VPWR``
     - 7.28 mV (0.405%)
     - 13.5%
     - ``u_vtrack_dr.u_sram_lo`` at (1,301.57, 316.93)
     - 46.7 mV
   * - ``VGND``
     - 6.67 mV (0.371%)
     - 12.4%
     - ``u_vtrack_dr.u_sram_lo`` at (1,301.57, 316.93)
     - 47.3 mV

The block's drop holds only if the chip feeds every point of Table 9.1 at
one voltage. A strap fed at one end alone drops about three times as much
as one fed at both ends (design specification, section 6).

9.3 Power figures
-----------------

Sign-off took the power of ``r62`` at tt_025C_1v80 on the testbench's
workload run (161.6 us of both passes at full rate), with extracted
parasitics. Each SRAM's figure is what its typical view gives on that
activity plus the specification's figure for the macro, which sign-off adds
to every instance (8 mW for each 512x32 and 5 mW for each 256x32 macro).
Table 9.3 gives the figures, and every row that holds the SRAMs is an
estimate.

.. list-table:: Table 9.3 Power (run ``r62``, tt_025C_1v80)
   :header-rows: 1

   * - Part
     - Count
     - Typical view
     - Specification
     - Total
   * - 512x32 macro, each (estimate)
     - 6
     - 4.32 mW
     - 8.0 mW
     - 12.32 mW
   * - 256x32 macro, each (estimate)
     - 3
     - 3.00 mW
     - 5.0 mW
     - 8.00 mW
   * - all macros (estimate)
     - 9
     - 34.9 mW
     - 63.0 mW
     - 97.9 mW
   * - clock network
     -
     -
     -
     - 13.2 mW
   * - flip-flops
     -
     -
     -
     - 14.9 mW
   * - combinational logic
     -
     -
     -
     - 3.6 mW
   * - block (estimate)
     -
     -
     -
     - 129.6 mW

Leakage is 0.14 mW of the total. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

10 Estimates
============

The SRAM macros have a typical-corner view only (TT, 1.8 V, 25 C), which
serves every corner. The following figures rest on it and are estimates:

- timing of every path that starts or ends at an SRAM, at ss_100C_1v60 and
  ff_n40C_1v95, where the constraints double the derate on the SRAM cells
  to 10%,
- the insertion delay of the SRAM clock pins in Table 3.2, whose pin load
  is the typical view's at every corner,
- the SRAM and block power of Table 9.3, which add the specification's
  macro figures to the typical view's,
- the IR drop of Table 9.2, which follows from that power.

The timing views, the port budgets and the port slack of Table 5.2 do not
pass through an SRAM, because every port meets a flop.
