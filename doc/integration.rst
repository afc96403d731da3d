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
and the routed netlist of run ``r89`` 37,272 cells besides the macros,
without taps, decap and filler.

Every figure in these notes is taken from run ``r89``, the final routed
run of release 1.2, and names it. Run ``r89`` keeps the floorplan, pins,
placement draw, scan chains and feed points of ``r62`` (release 1.1), and
its flow differs from the clock tree on. Hold is repaired only at the ends
that miss a stage's margin, at ff_n40C_1v95 and tt_025C_1v80. Antennas are
repaired to 10% of each limit on the detailed routes, ahead of the ECO,
and the ECO ends with one pass on extracted wires. The flow also repairs
port hold against least delays 0.10 ns below those of sign-off
(section 5). Sign-off gave SIGNOFF PASS on ``r89``, with 29 checks passed.
Two items that the project checks with its own scripts stay listed as open
on ``r89``:

- the per-net layer RC correlation, with 79.1% of the nets above 10 fF
  within 15% of OpenRCX against 90%,
- 9 gcells over the reduced capacity at the global route, after which the
  detailed route is clean.

Both concern the flow and not the routed block.

2 Views
=======

``make views`` writes the hand-off views from the ECO stage's routed
database into ``build/ofu/views/``, and ``make gds`` writes the layout, in
which the cell and SRAM layouts are merged, into ``build/ofu/eco/``. Table
2.1 lists them. From release 1.3 the block handed off is the one changed by
the zero-rule ECO: ``make zero-rule`` writes the same views of it into
``build/zero_rule/views/`` and its layout into ``build/zero_rule/layout/``.
Its ports, pins and outline are those of release 1.2, and the view check
passed on it with Liberty arcs within 3.3 ps (run ``r96``).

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
port paths at that corner, within 5 ps. On ``r89`` every item passed, as
Table 2.2 gives.

.. list-table:: Table 2.2 View check (run ``r89``)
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
     - 37,281 instances and 256 port bits as routed, 62,504 taps, decap and
       filler cells left out
   * - netlist with supplies
     - 99,785 instances and 258 port bits as routed
   * - constraints, ``func``
     - ``clk_pix`` 12.86 ns, ``clk_fab`` 11.11 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - constraints, ``shift``
     - both clocks 50 ns, ``scan_en`` and ``test_mode`` at 1
   * - parasitics, three corners
     - 37,327 nets, every one of the 37,315 routed nets of the DEF, total
       capacitance rising from the fast (357.12 pF) to the typical
       (404.00 pF) to the slow corner (448.34 pF)
   * - timing, ss_100C_1v60
     - 129 input setup arcs within 0.1 ps, 109 clock-to-output arcs within
       3.2 ps (``scan_out[0]``)
   * - timing, ff_n40C_1v95
     - 129 input setup arcs within 0.1 ps, 109 clock-to-output arcs within
       1.3 ps (``m_axis_tdata[52]``)
   * - layout
     - 550 cells, top cell ``ofu``, every one of the 222 masters of the DEF
       laid out

On ``r55`` and ``r57`` the check had failed by one arc of the slow view,
whose clock-to-output arc of ``s_axis_tready`` lay 7.2 ps above the routed
path against 5 ps. Views written again from the databases of ``r55`` to
``r62`` show that the late arcs lie above the routed paths by an excess in
the propagated clock part, which grows with the clk_pix tree (1.7 to
7.8 ps on clk_pix outputs, at most 2.9 ps on clk_fab outputs). The excess
is pessimistic for the parent. Its cause inside the view writer was not
found, so a later run can fail the check by a few picoseconds. The check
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
and clock gates do not. Table 3.2 gives the figures of run ``r89``.

.. list-table:: Table 3.2 Insertion delay and skew (ns, run ``r89``)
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
     - 5.029
     - 5.235
     - 5.428
     - 0.399
     - 0.206
   * -
     -
     - SRAM clock pins
     - 18
     - 5.050
     - 5.258
     - 5.435
     - 0.385
     - 0.200
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 5.111
     - 5.145
     - 5.227
     - 0.115
     - 0.124
   * -
     -
     - scan registers
     - 16
     - 5.130
     - 5.247
     - 5.348
     - 0.219
     - 0.113
   * - ``clk_pix``
     - ff_n40C_1v95
     - registers
     - 9,145
     - 1.821
     - 1.891
     - 1.979
     - 0.158
     - 0.088
   * -
     -
     - SRAM clock pins
     - 18
     - 1.826
     - 1.901
     - 1.954
     - 0.128
     - 0.065
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 1.837
     - 1.859
     - 1.881
     - 0.045
     - 0.054
   * -
     -
     - scan registers
     - 16
     - 1.843
     - 1.904
     - 1.959
     - 0.116
     - 0.068
   * - ``clk_fab``
     - ss_100C_1v60
     - registers
     - 140
     - 1.429
     - 1.450
     - 1.467
     - 0.037
     - 0.020
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 1.429
     - 1.451
     - 1.467
     - 0.037
     - 0.020
   * -
     -
     - scan registers
     - 2
     - 1.453
     - 1.454
     - 1.454
     - 0.000
     - 0.004
   * - ``clk_fab``
     - ff_n40C_1v95
     - registers
     - 140
     - 0.538
     - 0.546
     - 0.551
     - 0.014
     - 0.008
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 0.538
     - 0.546
     - 0.551
     - 0.014
     - 0.008
   * -
     -
     - scan registers
     - 2
     - 0.548
     - 0.549
     - 0.549
     - 0.000
     - 0.003

The SRAM clock pins are the ``clk0`` and ``clk1`` pins of the nine macros.
The earliest of them (``u_side_delay.u_sram_s.u_macro/clk1``) lies 0.185 ns
before the register mean at ss_100C_1v60 in ``r89``, and that much is
taken from the half cycle in which read data reaches its capture flops. The
scan registers are the first and last flop of each chain, and the two of
chain 8 are also ``m_axis`` registers. The ECO stage's own report, in which
all three corners are loaded in one session, gave the same register and
SRAM figures.

Sign-off extracts the block itself and measured, on ``r89``, port registers
at most 0.150 ns (``clk_pix``) and 0.019 ns (``clk_fab``) from a register
mean of 5.379 ns and 1.474 ns at ss_100C_1v60, against its limit of 0.5 ns.
The worst register clock slew that it read at tt_025C_1v80 is 116 ps,
against its limit of 150 ps.

3.2 Tree depth
--------------

``make clock-depth`` runs ``scripts/clock_depth.tcl`` on the ECO stage's
database, one corner a session, and gives each clock's tree level by level,
its clock gates, the root path to the register nearest the mean and the
shares of the mean insertion delay. Table 3.3 gives both trees of ``r89``
at ss_100C_1v60 beside the clk_pix tree of release 1.1 (``r62``). The
database of ``r62`` is no longer kept, so its level count cannot be
measured and is not given.

.. list-table:: Table 3.3 Clock trees at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - clk_pix, ``r62``
     - clk_pix, ``r89``
     - clk_fab, ``r89``
   * - tree levels
     -
     - 16
     - 4
   * - cells from port to register
     - 13 to 15
     - 13 to 15
     - 4
   * - tree buffers, leaf buffers, registers a leaf
     - 1,549, 1,015, 9.0
     - 1,549, 1,015, 9.0
     - 21, 14, 10.0
   * - root trunk, port to first branch
     - 1.112 ns (21.3%)
     - 1.131 ns (21.6%)
     - 0.405 ns (27.9%)
   * - clock gates (83 on clk_pix, none on clk_fab)
     - 0.300 ns (5.7%)
     - 0.299 ns (5.7%)
     - 0 ns
   * - buffers that drive a single tree cell
     - 1.297 ns (24.8%)
     - 1.312 ns (25.1%)
     - 0 ns
   * - branching levels
     - 2.511 ns (48.1%)
     - 2.493 ns (47.6%)
     - 1.045 ns (72.1%)
   * - mean insertion delay
     - 5.220 ns
     - 5.235 ns
     - 1.450 ns

The last level of the clk_pix tree of ``r89`` is a single buffer in front
of one SRAM clock pin (``u_vtrack_dr.u_sram_hi.u_macro/clk0``), so no
register lies more than 15 cells from the port. Every level of the clk_fab
tree branches.

The depth that the sinks need follows from the ss Liberty and the layout.
The farthest registers are those of a FIFO entry at the east end of the
south channel, about 3,600 um from the clock pin, and 93% of the registers
lie behind the 83 clock gates. A root buffer at the pin and its wire take
0.55 ns, one 1 mm stage to the spine 0.45 ns, three branching levels of
fanout 5 to the gates and the ungated leaves 1.0 ns, the gate 0.38 ns, and
a three-cell subtree over a FIFO entry's 1.6 mm 1.07 ns. A tree of about 9
cells and 3.4 ns (26% of the period) therefore serves every sink, against
the 13 to 15 cells and 5.2 ns measured on ``r89``.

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
call and keeps those buffers in its tree. On ``r89`` the mean insertion
delay is 5.235 ns against 6.121 ns on ``r57``, a path takes 13 to 15 cells
against 15 to 19, and the buffers that drive a single tree cell take
1.312 ns (25.1% of the mean) against 2.067 ns (33.8%).

On ``r62`` the depth was put down to the 32 entry gates of the egress FIFO,
which drive registers spread over 1.6 mm of the south channel. A gate per
14-bit slice of each entry in the RTL, and copies of every gate whose
registers span more than 300 um, cut those subtrees to one leaf level. Over
three draws and five settings the tree stage then took 3.80 to 6.15 ns,
and no setting lowered it on every draw (runs ``r64`` and ``r65``). The
builder's own upper levels set the depth, and neither change was kept.

A trunk built by script in place of the builder's upper levels was tried
in run ``r87`` and not kept. It gave each of the seven region buffers a
clkbuf_16 at the ``clk_pix`` pin, with a repeater every 1.5 mm, and split
the registers behind each wide clock gate into sections of at most 24
registers within 300 um, each behind a clkbuf_16. The builder then built
only the subtrees, and clkbuf_4 pads balanced the registers on placement
parasitics. Table 3.4 gives the three draws of ``r87`` against the
builder's tree on draw 3.

.. list-table:: Table 3.4 Scripted trunk, run ``r87`` (ns at ss_100C_1v60)
   :header-rows: 1

   * - Draw
     - Mean insertion delay, tree stage to ECO
     - Spread after the ECO
     - Cells a path
     - clk_pix WNS after the ECO
     - Gcells over at global route
     - Clock pins over 150 ps at tt_025C_1v80
   * - 3, builder's tree
     - 5.041 to 5.180
     - 0.477
     - 13 to 15
     - +1.914
     - 6
     - 0
   * - 1
     - 3.391 to 3.496
     - 0.519
     - 7 to 11
     - -0.872
     - 7
     - 649
   * - 2
     - 3.537 to 3.600
     - 0.536
     - 7 to 11
     - +1.791
     - 1
     - 669
   * - 3
     - 3.402 to 3.500
     - 0.664
     - 7 to 11
     - +2.120
     - 2
     - 569

The trunk came close to the 3.4 ns and 9 cells derived above on every
draw. Its sections of 300 um, however, left 569 to 669 register clock pins
over the 150 ps clock slew that sign-off allows at tt_025C_1v80 (read with
the typical Liberty on the slow extraction, so pessimistically), while
sections of 200 um or less kept the slew but overflowed draw 1 beside the
keep-out by 138 to 385 gcells. The balance was made on placement
parasitics, so routing widened the spread to 0.52 to 0.66 ns, and on
draw 1 a path between the sections of two gates missed setup by 0.872 ns.
Sign-off did not run on ``r87``.

The flow keeps the builder's tree, and its depth stays listed as an open
item in the release notes. The tree stage's bound on the mean insertion
delay is now 5.5 ns in place of 6.0 ns (``flow/settings_back.tcl``), above
the 4.36 to 5.04 ns that the tree stage took over the five draws of the
final flow (run ``r90``). On ``r89`` it took 5.040 ns.

The block holds 242 hold buffers on ``r89`` against 4,517 on ``r62``,
because the flow now repairs hold only at the ends under a stage's margin
(0 at the tree stage, 0.08 ns at global route and 0.06 ns in the ECO).
Table 3.5 gives them by the class of the ends that they serve, as ``make
hold-classes`` reports them at ff_n40C_1v95.

.. list-table:: Table 3.5 Hold buffers by class
   :header-rows: 1

   * - Class
     - ``r62``
     - ``r89``
   * - scan hop
     - 3,775
     - 125
   * - FIFO entry
     - 160
     - 16
   * - synchronizer
     - 7
     - 2
   * - port path
     - 14
     - 79
   * - SRAM pin
     - 10
     - 0
   * - functional
     - 551
     - 20
   * - all
     - 4,517
     - 242

The port paths are the one class that grew, because the flow repairs port
hold against lower least delays than the constraints give (section 5).
Sign-off met hold on ``r89`` in both modes, with a worst slack of
+0.035 ns at ff_n40C_1v95 and +0.064 ns at tt_025C_1v80.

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
registers (5.235 ns for ``clk_pix`` and 1.450 ns for ``clk_fab`` at
ss_100C_1v60 in ``r89``, Table 3.2). An input delay of 5.8 ns therefore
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

The flow repairs port hold against least delays of -0.10 ns, which only its
own constraints carry, and the views' constraints keep 0. Sign-off picks
each budget's reference register at each corner alone and the flow over all
of its corners at once, so the two can pick registers some tens of
picoseconds apart.

Table 5.2 gives the worst slack that the budgets leave in run ``r89``,
timed with the ECO stage's SPEF, setup at ss_100C_1v60 and hold at
ff_n40C_1v95, as ``make port-slack`` reports it (one mode and one corner a
session, ``build/ofu/ports/port_slack.txt``).

.. list-table:: Table 5.2 Port slack (ns, run ``r89``)
   :header-rows: 1

   * - Ports
     - Setup, ``func``
     - Setup, ``shift``
     - Hold, both modes
   * - ``s_axis`` inputs
     - 2.008
     - 24.948
     - 0.202
   * - ``s_axis_tready``
     - 4.878
     - 27.818
     - 0.232
   * - ``m_axis_tready``
     - 1.323
     - 25.713
     - 0.235
   * - ``m_axis`` outputs
     - 3.307
     - 27.697
     - 0.236
   * - ``scan_in``
     - 3.255
     - 25.539
     - 0.191
   * - ``scan_out``
     - 2.748
     - 25.032
     - 0.207
   * - ``rst_pix_n``, ``rst_fab_n`` (11.1 ns bound)
     - 10.017
     - 1.243
     -

6 Pins
======

Signal pins are placed by edge from the data flow: ingress over the logic
spine on the north edge, egress on the south edge east of the keep-out
under the first two macro columns, and the test pins on the east edge
between the northern and middle macro rows.
Within its span the pin placer orders the pins by the logic that they
connect to, so bits are not in index order, and the abstract gives each
pin's place. Table 6.1 gives the spans of run ``r89``. The north and south
pins are 0.14 x 0.485 um on met2, and the east pins 0.8 x 0.3 um on met3.

.. list-table:: Table 6.1 Pin map by edge (run ``r89``, um)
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
``r89``, which the project's scan shift test passed a pattern through.

.. list-table:: Table 8.1 Scan chains (run ``r89``)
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

In the changed block of release 1.3 the zero-rule register stands in
chain 5 ahead of ``u_ingress.pass``, so chain 5 holds 1,142 flops (run
``r96``), and ``build/zero_rule/layout/chains.txt`` gives its order. A
full load therefore takes 1,142 ``clk_pix`` cycles and 122 ``clk_fab``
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
run ``r89``, which are also the sources of the block's own IR-drop analysis.

.. list-table:: Table 9.1 Feed points (met5 pin centres, run ``r89``, um)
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
leaves of it. Sign-off analysed ``r89`` at the power of section 9.3
(129.6 mW, about 72 mA per rail), with every feed point held at an ideal
supply. Table 9.2 gives the block's drop and the part of the 54 mV left to
the chip between its supply and the feed points. These figures are
estimates, because the power rests on the specification's SRAM figures and
a typical-only SRAM view.

.. list-table:: Table 9.2 Static IR drop (run ``r89``, estimate)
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

Sign-off took the power of ``r89`` at tt_025C_1v80 on the testbench's
workload run (161.6 us of both passes at full rate), with extracted
parasitics. Each SRAM's figure is what its typical view gives on that
activity plus the specification's figure for the macro, which sign-off adds
to every instance (8 mW for each 512x32 and 5 mW for each 256x32 macro).
Table 9.3 gives the figures, and every row that holds the SRAMs is an
estimate.

.. list-table:: Table 9.3 Power (run ``r89``, tt_025C_1v80)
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
     - 13.1 mW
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
