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

The block is built in two speed grades from one layout. It is closed at
72 fps (``clk_pix`` 10.716 ns, 93.312 MHz) and signed off on the same
layout at 60 fps (``clk_pix`` 12.86 ns, 77.76 MHz). ``clk_fab`` is 11.11 ns
in both. The zero-disparity rule is part of the RTL, and ``make`` alone
builds the block.

The die is 2,406.72 x 1,501.44 um (3,613,546 um2). The logic spine runs
along the west edge, and the nine macros form a grid of three rows east of
it. The read-capture flops of the northern macro row are placed in a strip
of 30.9 um along the north edge. The synthesized netlist has 24,312 cells,
and the routed netlist of run ``r102`` 38,854 cells besides the macros,
without taps, decap and filler.

Every figure in these notes is taken from run ``r102``, the routed run of
release 1.4, and names it, unless another run is named. Run ``r102``
synthesizes and places the netlist at 10.716 ns. Its outline is derived
again from that netlist and comes out one placement row taller than that
of release 1.2, while the macro places, pin spans and feed points are
unchanged. Hold is repaired only at the ends that miss a stage's margin,
at ff_n40C_1v95 and tt_025C_1v80. Antennas are repaired to 10% of each
limit on the detailed routes, ahead of the timing-repair stage, which ends with one
pass on extracted wires. The flow also repairs port hold against least
delays 0.10 ns below those of sign-off (section 5). Sign-off gave SIGNOFF
PASS on ``r102`` at 72 fps, with 29 checks passed, and on the same layout
at 60 fps, also with 29 checks passed.

Table 1.1 gives the worst slack that sign-off found in each mode and
corner, with extracted parasitics and the 5% derate.

.. list-table:: Table 1.1 Sign-off slack (ns, run ``r102``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 72 fps
     - Hold, 72 fps
     - Setup, 60 fps
     - Hold, 60 fps
   * - ``func``
     - ss_100C_1v60
     - +1.093
     - +0.201
     - +1.093
     - +0.201
   * - ``func``
     - tt_025C_1v80
     - +3.083
     - +0.089
     - +3.083
     - +0.089
   * - ``func``
     - ff_n40C_1v95
     - +3.898
     - +0.034
     - +3.898
     - +0.034
   * - ``shift``
     - ss_100C_1v60
     - +1.397
     - +0.201
     - +2.197
     - +0.201
   * - ``shift``
     - tt_025C_1v80
     - +5.633
     - +0.089
     - +6.433
     - +0.089
   * - ``shift``
     - ff_n40C_1v95
     - +7.295
     - +0.034
     - +8.095
     - +0.034

The worst setup path in ``func`` runs on ``clk_fab``, from
``m_axis_tready`` to the FIFO's output register, so it is the same at both
grades. At 72 fps the worst ``clk_pix`` port group is the ``s_axis``
inputs at +1.124 ns (Table 5.2). In ``shift`` the worst path is that from
``rst_pix_n`` to the FIFO's write pointer, whose bound is 10.3 ns at 72 fps
and 11.1 ns at 60 fps. Paths that start or end at an SRAM are estimates
(section 10).

Two items that the project checks with its own scripts stay listed as open:

- the per-net layer RC correlation, with 79.1% of the nets above 10 fF
  within 15% of OpenRCX against 90% (run ``r102``; the total capacitance,
  +3.5%, holds),
- 6 gcells over the reduced capacity at the global route of ``r102``
  (against the flow's gate of 20), after which the detailed route is clean,
- the proof of mutant 113, whose FIFO tasks ran out of time.

The first two concern the flow and the third the verification, not the
routed block.

2 Views
=======

``make views`` writes the hand-off views from the timing-repair stage's routed
database into ``build/ofu/views/``, and ``make gds`` writes the layout, in
which the cell and SRAM layouts are merged, into ``build/ofu/eco/``. Table
2.1 lists them.

The views are written at the 72 fps grade, so their constraints give
``clk_pix`` 10.716 ns, the 72 fps ingress budget and the 10.3 ns bound on
the crossings and resets. A 60 fps integration uses the same LEF, Liberty
and netlists with its own clock period of 12.86 ns, and takes the 60 fps
budgets of Table 5.1 and the 11.1 ns bound of section 4 into its own
constraints. The Liberty arcs are counted from the clock pins and do not
depend on the period.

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
     - one file for each mode, as the block was timed at 72 fps

Each timing view is written in a session with only its own corner loaded,
because with several corners the fast view takes the slow clock-to-output
and hides hold misses at the parent. The port drivers of the constraints
are left out of the timing views, so that the parent's own drivers are not
counted twice. The typical corner serves the power analysis and has
parasitics only.

``make check-views`` reads every view back and compares it with the timing-repair
stage's routed DEF and GDS: the abstract's size, pins and obstructions, the
instances and port bits of both netlists, the clocks and case analysis of
each mode's constraints, the nets of each SPEF, the layout's cells, and the
setup and clock-to-output arcs of each timing view against the block's own
port paths at that corner, within 5 ps. On ``r102`` every item passed, as
Table 2.2 gives.

.. list-table:: Table 2.2 View check (run ``r102``)
   :header-rows: 1

   * - Item
     - Result
   * - files
     - 16 of 16 views and inputs present
   * - abstract, size
     - 2,406.72 x 1,501.44 um, ``CLASS BLOCK``
   * - abstract, pins
     - the 256 signal and 2 supply pins of the DEF (134 met2 north, 102 met2
       south, 20 met3 east, supplies with 99 shapes)
   * - abstract, obstructions
     - met1 to met4 blocked over the die except the 250 x 250 um keep-out
   * - netlist
     - 38,863 instances and 256 port bits as routed, 61,532 taps, decap and
       filler cells left out
   * - netlist with supplies
     - 100,395 instances and 258 port bits as routed
   * - constraints, ``func``
     - ``clk_pix`` 10.716 ns, ``clk_fab`` 11.11 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - constraints, ``shift``
     - both clocks 50 ns, ``scan_en`` and ``test_mode`` at 1
   * - parasitics, three corners
     - 38,395 nets, every one of the 38,383 routed nets of the DEF, total
       capacitance rising from the fast (358.93 pF) to the typical
       (406.18 pF) to the slow corner (450.54 pF)
   * - timing, ss_100C_1v60
     - 129 input setup arcs within 0.1 ps, 109 clock-to-output arcs within
       3.2 ps (``scan_out[0]``)
   * - timing, ff_n40C_1v95
     - 129 input setup arcs within 0.2 ps, 109 clock-to-output arcs within
       1.6 ps (``m_axis_tdata[15]``)
   * - layout
     - 560 cells, top cell ``ofu``, every one of the 233 masters of the DEF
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
     - ``func``, 72 fps
     - ``func``, 60 fps
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_pix``
     - 93.312 MHz (10.716 ns)
     - 77.76 MHz (12.86 ns)
     - 20 MHz (50 ns)
     - 0.39 ns
     - 0.05 ns
   * - ``clk_fab``
     - 90 MHz (11.11 ns)
     - 90 MHz (11.11 ns)
     - 20 MHz (50 ns)
     - 0.33 ns
     - 0.05 ns

At 72 fps ``clk_pix`` is faster than ``clk_fab``, and the egress rate
bounds a row. The 1,080-cycle row slot then holds only while ``clk_fab``
runs at 90 MHz with no down-spread, at 89.1 MHz or more (design
specification, section 2.1, run ``r100``). The workload run measures
``FIGURE row_cycles`` at 1,070 cycles at 72 fps and 1,042 at 60 fps.

3.1 Insertion delay and skew
----------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the timing-repair stage's
database, one corner in each session with that corner's SPEF, and writes
``build/ofu/clocks/clock_report.txt``. The insertion delay of a sink is the
delay from the clock port to its clock pin, midway between the early and
late arrival under the 5% derate of the constraints. Skew is the largest
minus the least insertion delay of a set of sinks, and the offset is the
largest distance of a sink from the mean of all the clock's registers. A
register faces a port group when it captures from one of the group's inputs
or launches to one of its outputs. Synchronizer stages count as registers,
and clock gates do not. The tree does not depend on the grade. Table 3.2
gives the figures of run ``r102``.

.. list-table:: Table 3.2 Insertion delay and skew (ns, run ``r102``)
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
     - 9,146
     - 4.974
     - 5.233
     - 5.496
     - 0.522
     - 0.263
   * -
     -
     - SRAM clock pins
     - 18
     - 4.966
     - 5.222
     - 5.338
     - 0.372
     - 0.267
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 5.102
     - 5.134
     - 5.149
     - 0.047
     - 0.131
   * -
     -
     - scan registers
     - 16
     - 5.004
     - 5.226
     - 5.448
     - 0.443
     - 0.228
   * - ``clk_pix``
     - ff_n40C_1v95
     - registers
     - 9,146
     - 1.806
     - 1.894
     - 1.999
     - 0.193
     - 0.105
   * -
     -
     - SRAM clock pins
     - 18
     - 1.803
     - 1.881
     - 1.928
     - 0.125
     - 0.091
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 1.836
     - 1.846
     - 1.852
     - 0.015
     - 0.057
   * -
     -
     - scan registers
     - 16
     - 1.815
     - 1.891
     - 1.985
     - 0.170
     - 0.091
   * - ``clk_fab``
     - ss_100C_1v60
     - registers
     - 140
     - 1.668
     - 1.698
     - 1.754
     - 0.086
     - 0.056
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 1.674
     - 1.699
     - 1.754
     - 0.079
     - 0.056
   * -
     -
     - scan registers
     - 2
     - 1.682
     - 1.709
     - 1.737
     - 0.056
     - 0.040
   * - ``clk_fab``
     - ff_n40C_1v95
     - registers
     - 140
     - 0.610
     - 0.618
     - 0.632
     - 0.022
     - 0.013
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 0.610
     - 0.618
     - 0.632
     - 0.021
     - 0.013
   * -
     -
     - scan registers
     - 2
     - 0.612
     - 0.621
     - 0.629
     - 0.017
     - 0.011

The SRAM clock pins are the ``clk0`` and ``clk1`` pins of the nine macros.
The earliest of them (``u_side_delay.u_sram_s.u_macro/clk1``) lies 0.267 ns
before the register mean at ss_100C_1v60 in ``r102``, and that much is
taken from the half cycle (5.358 ns at 72 fps) in which read data reaches
its capture flops. The scan registers are the first and last flop of each
chain. The timing-repair stage's own report, in which all three corners are loaded
in one session, gave the same register and SRAM figures.

Sign-off extracts the block itself and measured, on ``r102`` at 72 fps,
port registers at most 0.277 ns (``clk_pix``) and 0.056 ns (``clk_fab``)
from a register mean of 5.397 ns and 1.719 ns at ss_100C_1v60, against its
limit of 0.5 ns. The worst register clock slew that it read at
tt_025C_1v80 is 124 ps, against its limit of 150 ps.

3.2 Tree depth
--------------

``make clock-depth`` runs ``scripts/clock_depth.tcl`` on the timing-repair stage's
database, one corner a session, and gives each clock's tree level by level,
its clock gates, the root path to the register nearest the mean and the
shares of the mean insertion delay. Table 3.3 gives both trees of ``r102``
at ss_100C_1v60 beside the clk_pix tree of release 1.2 (``r89``).

.. list-table:: Table 3.3 Clock trees at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - clk_pix, ``r89``
     - clk_pix, ``r102``
     - clk_fab, ``r102``
   * - tree levels
     - 16
     - 15
     - 4
   * - cells from port to register
     - 13 to 15
     - 12 to 15
     - 4
   * - tree buffers, leaf buffers, sinks a leaf
     - 1,549, 1,015, 9.0
     - 1,529, 1,011, 9.1
     - 28, 21, 6.7
   * - root trunk, port to first branch
     - 1.131 ns (21.6%)
     - 1.122 ns (21.4%)
     - 0.494 ns (29.1%)
   * - clock gates (83 on clk_pix, none on clk_fab)
     - 0.299 ns (5.7%)
     - 0.312 ns (6.0%)
     - 0 ns
   * - buffers that drive a single tree cell
     - 1.312 ns (25.1%)
     - 1.071 ns (20.5%)
     - 0 ns
   * - branching levels
     - 2.493 ns (47.6%)
     - 2.728 ns (52.1%)
     - 1.204 ns (70.9%)
   * - mean insertion delay
     - 5.235 ns
     - 5.233 ns
     - 1.698 ns

Every level of the clk_fab tree branches. The clk_pix tree of ``r102`` is
5.233 ns deep at ss_100C_1v60 against the 3.8 ns that the 72 fps grade
asks for (design specification, section 4.4). The sinks share only the
root trunk, so with the 5% derates a path between two leaves pays about
0.05 x 2 x (5.233 - 1.122) = 0.41 ns, 3.8% of the 10.716 ns period.
Sign-off met setup at 72 fps with that cost included (Table 1.1).

The depth that the sinks need follows from the ss Liberty and the layout
of ``r89``. The farthest registers are those of a FIFO entry at the east
end of the south channel, about 3,600 um from the clock pin, and 93% of
the registers lie behind the 83 clock gates. A root buffer at the pin and
its wire take 0.55 ns, one 1 mm stage to the spine 0.45 ns, three
branching levels of fanout 5 to the gates and the ungated leaves 1.0 ns,
the gate 0.38 ns, and a three-cell subtree over a FIFO entry's 1.6 mm
1.07 ns. A tree of about 9 cells and 3.4 ns (32% of the 72 fps period)
therefore serves every sink, against the 12 to 15 cells and 5.233 ns
measured on ``r102``.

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
call and keeps those buffers in its tree. On ``r102`` the mean insertion
delay is 5.233 ns against 6.121 ns on ``r57``, a path takes 12 to 15 cells
against 15 to 19, and the buffers that drive a single tree cell take
1.071 ns (20.5% of the mean) against 2.067 ns (33.8%). After the tree is
built, the flow sizes up the chain of single-fanout cells in front of any
SRAM clock pin that lies more than 0.25 ns after the register mean, because
on ``r101`` such a chain left ``u_vtrack_dr.u_sram_hi.u_macro/clk0``
0.27 ns late.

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
builder's tree on draw 3, all timed at 12.86 ns.

.. list-table:: Table 3.4 Scripted trunk, run ``r87`` (ns at ss_100C_1v60)
   :header-rows: 1

   * - Draw
     - Mean insertion delay, tree stage to timing-repair stage
     - Spread after the timing-repair stage
     - Cells a path
     - clk_pix WNS after the timing-repair stage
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
Sign-off did not run on ``r87``. The builder's upper levels, and for a
scripted trunk the clock slew and congestion of its sections, are what
keep the tree above the 3.8 ns target.

The flow keeps the builder's tree, and its depth stays an open item. The
tree stage's bound on the mean insertion delay is 5.5 ns
(``flow/settings_back.tcl``), above the 4.36 to 5.04 ns that the tree
stage took over the five draws of the release 1.2 flow (run ``r90``). On
``r102`` it took 5.052 ns.

The block holds 709 hold buffers on ``r102``, against 242 on ``r89`` and
4,517 on ``r62``. The flow repairs hold only at the ends under a stage's
margin (0 at the tree stage, 0.08 ns at global route and 0.06 ns in the
timing-repair stage). Of the 709, 219 were placed at the tree stage on port paths, which
the flow times against lower least delays than the constraints give
(section 5), 281 at global route and 209 in the timing-repair stage. Table 3.5 gives them
by the class of the ends that they serve, as ``make hold-classes`` reports
them at ff_n40C_1v95.

.. list-table:: Table 3.5 Hold buffers by class
   :header-rows: 1

   * - Class
     - ``r62``
     - ``r89``
     - ``r102``
   * - scan hop
     - 3,775
     - 125
     - 450
   * - FIFO entry
     - 160
     - 16
     - 1
   * - synchronizer
     - 7
     - 2
     - 0
   * - port path
     - 14
     - 79
     - 223
   * - SRAM pin
     - 10
     - 0
     - 2
   * - functional
     - 551
     - 20
     - 33
   * - all
     - 4,517
     - 242
     - 709

The growth against ``r89`` lies in the scan hops and the port paths. The
clk_pix register skew at ff_n40C_1v95 is 0.193 ns on ``r102`` against
0.158 ns on ``r89``. Sign-off met hold on ``r102`` in both modes, with a
worst slack of +0.034 ns at ff_n40C_1v95 and +0.089 ns at tt_025C_1v80
at both grades.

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
     - 16 ``clk_pix`` cycles (171.5 ns at 72 fps, 205.8 ns at 60 fps, in
       ``func``)
     - ``s_axis_tready`` high at most 24 ``clk_pix`` cycles after release
   * - ``rst_fab_n``
     - 16 ``clk_fab`` cycles (177.8 ns in ``func``)
     - ``m_axis`` can present a word at most 24 ``clk_fab`` cycles after
       release

The recovery times hold when the other reset is high. With both resets low
together, recovery starts when both are released. The path from each reset
pin to its flops is bounded at 10.3 ns at 72 fps and at 11.1 ns at 60 fps,
the same bound as the crossings, and hold is not timed on it. In ``shift``
the synchronizers are bypassed, and both reset pins must be held high.

5 Port Timing
=============

The constraints count every port delay from the clock's arrival at a
reference register, the one nearest the mean arrival of all the clock's
registers (5.233 ns for ``clk_pix`` and 1.698 ns for ``clk_fab`` at
ss_100C_1v60 in ``r102``, Table 3.2). An input delay of 4.823 ns therefore
lets the data reach the pin at most 4.823 ns after the clock edge reaches
the block's registers on average, and the parent balances its own clock to
that arrival. Every ``m_axis`` output and ``s_axis_tready`` come from flops.
Table 5.1 gives the budgets of mode ``func`` at both grades.

.. list-table:: Table 5.1 Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, 72 fps
     - Output delay, 72 fps
     - Input delay, 60 fps
     - Output delay, 60 fps
     - Driver
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - ``clk_pix``
     - 4.823 ns (45%)
     -
     - 5.8 ns
     -
     - ``buf_4``
     -
   * - ``s_axis_tready``
     - ``clk_pix``
     -
     - 4.823 ns (45%)
     -
     - 5.8 ns
     -
     - 10 fF
   * - ``m_axis_tready``
     - ``clk_fab``
     - 5.5 ns
     -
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
     - 5.5 ns
     -
     - 20 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_pix``
     - 4.286 ns (40%)
     - 4.286 ns (40%)
     - 5.144 ns (40%)
     - 5.144 ns (40%)
     - ``buf_4``
     - 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fab``
     - 4.444 ns (40%)
     - 4.444 ns (40%)
     - 4.444 ns (40%)
     - 4.444 ns (40%)
     - ``buf_4``
     - 10 fF

At 72 fps the ingress budget is 45% of the period, 4.822 ns, and that is
the budget that the adjacent DMA must meet on its side of the ``s_axis``
pins, because it runs on the same ``clk_pix``. It is 0.98 ns less than the
5.8 ns of the 60 fps grade (design review, Table 3.1, row 3). The
constraints carry the share rounded up to the picosecond, 4.823 ns, so a
DMA that meets 4.822 ns is covered.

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

Table 5.2 gives the worst slack that the 72 fps budgets leave in run
``r102``, timed with the timing-repair stage's SPEF, setup at ss_100C_1v60 and hold
at ff_n40C_1v95, as ``make port-slack`` reports it (one mode and one
corner a session, ``build/ofu/ports/port_slack.txt``). The report was not
run with the 60 fps constraints.

.. list-table:: Table 5.2 Port slack at 72 fps (ns, run ``r102``)
   :header-rows: 1

   * - Ports
     - Setup, ``func``
     - Setup, ``shift``
     - Hold, both modes
   * - ``s_axis`` inputs
     - 1.124
     - 25.231
     - 0.251
   * - ``s_axis_tready``
     - 3.714
     - 27.821
     - 0.159
   * - ``m_axis_tready``
     - 1.077
     - 25.467
     - 0.241
   * - ``m_axis`` outputs
     - 3.255
     - 27.645
     - 0.226
   * - ``scan_in``
     - 2.050
     - 25.620
     - 0.240
   * - ``scan_out``
     - 2.389
     - 25.959
     - 0.180
   * - ``rst_pix_n``, ``rst_fab_n`` (10.3 ns bound)
     - 8.955
     - 1.284
     -

6 Pins
======

Signal pins are placed by edge from the data flow: ingress over the logic
spine on the north edge, egress on the south edge east of the keep-out
under the first two macro columns, and the test pins on the east edge
between the northern and middle macro rows.
Within its span the pin placer orders the pins by the logic that they
connect to, so bits are not in index order, and the abstract gives each
pin's place. Table 6.1 gives the spans of run ``r102``. The north and south
pins are 0.14 x 0.485 um on met2, and the east pins 0.8 x 0.3 um on met3.

.. list-table:: Table 6.1 Pin map by edge (run ``r102``, um)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
     - Least pitch
   * - north, y = 1,501.44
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
end of the north span (x = 40.71 to 50.83). ``clk_pix`` is at x = 221.03 on
the north edge and ``clk_fab`` at x = 888.95 on the south edge. The supply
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
``r102``, which the project's scan shift test passed a pattern through.

.. list-table:: Table 8.1 Scan chains (run ``r102``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 7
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
run ``r102``, which are also the sources of the block's own IR-drop
analysis.

.. list-table:: Table 9.1 Feed points (met5 pin centres, run ``r102``, um)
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
leaves of it. Sign-off analysed ``r102`` at the power of each grade
(section 9.3), with every feed point held at an ideal supply. At 72 fps
(154.9 mW, about 86 mA per rail) the analysis takes 9.6 mW for each 512x32
macro and 6.0 mW for each 256x32 macro, the 60 fps figures of the
specification scaled with the pixel clock. At 60 fps (130.0 mW, about
72 mA per rail) it takes 8 mW and 5 mW. Table 9.2 gives the block's drop
and the part of the 54 mV left to the chip between its supply and the feed
points. The worst point of both rails at both grades is
``u_vtrack_dr.u_sram_lo`` at (1,301.57, 316.93). These figures are
estimates, because the power rests on the specification's SRAM figures and
a typical-only SRAM view.

.. list-table:: Table 9.2 Static IR drop (run ``r102``, estimate)
   :header-rows: 1

   * - Rail
     - Grade
     - Block drop
     - Share of the 3%
     - Left to the chip
   * - ``VPWR``
     - 72 fps
     - 8.75 mV (0.486%)
     - 16.2%
     - 45.3 mV
   * - ``VGND``
     - 72 fps
     - 8.01 mV (0.445%)
     - 14.8%
     - 46.0 mV
   * - ``VPWR``
     - 60 fps
     - 7.34 mV (0.408%)
     - 13.6%
     - 46.7 mV
   * - ``VGND``
     - 60 fps
     - 6.72 mV (0.374%)
     - 12.5%
     - 47.3 mV

The block's drop holds only if the chip feeds every point of Table 9.1 at
one voltage. A strap fed at one end alone drops about three times as much
as one fed at both ends (design specification, section 6).

9.3 Power figures
-----------------

Sign-off took the power of ``r102`` at tt_025C_1v80 on the testbench's
workload run at 72 fps (138.3 us of both passes at full rate, ``clk_pix``
at 10.716 ns), with extracted parasitics. Each SRAM's figure is what its
typical view gives on that activity plus the specification's figure for
the macro at the grade, which sign-off adds to every instance (9.6 mW for
each 512x32 and 6.0 mW for each 256x32 macro). Table 9.3 gives the
figures, and every row that holds the SRAMs is an estimate.

.. list-table:: Table 9.3 Power at 72 fps (run ``r102``, tt_025C_1v80)
   :header-rows: 1

   * - Part
     - Count
     - Typical view
     - Specification
     - Total
   * - 512x32 macro, each (estimate)
     - 6
     - 5.18 mW
     - 9.6 mW
     - 14.78 mW
   * - 256x32 macro, each (estimate)
     - 3
     - 3.60 mW
     - 6.0 mW
     - 9.60 mW
   * - all macros (estimate)
     - 9
     - 41.9 mW
     - 75.6 mW
     - 117.5 mW
   * - clock network
     -
     -
     -
     - 15.8 mW
   * - flip-flops
     -
     -
     -
     - 17.5 mW
   * - combinational logic
     -
     -
     -
     - 4.2 mW
   * - block (estimate)
     -
     -
     -
     - 154.9 mW

Leakage is 0.14 mW of the total. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

At 60 fps sign-off took the power on the same workload with ``clk_pix`` at
12.86 ns (161.6 us), adding 8 mW for each 512x32 and 5 mW for each 256x32
macro. Table 9.4 gives the figures, with the same estimates as Table 9.3.

.. list-table:: Table 9.4 Power at 60 fps (run ``r102``, tt_025C_1v80)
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
     - 13.5 mW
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
     - 130.0 mW

10 Estimates
============

The SRAM macros have a typical-corner view only (TT, 1.8 V, 25 C), which
serves every corner. The following figures rest on it and are estimates:

- timing of every path that starts or ends at an SRAM, at ss_100C_1v60 and
  ff_n40C_1v95, where the constraints double the derate on the SRAM cells
  to 10%,
- the insertion delay of the SRAM clock pins in Table 3.2, whose pin load
  is the typical view's at every corner,
- the SRAM and block power of Tables 9.3 and 9.4, which add the specification's
  macro figures to the typical view's,
- the IR drop of Table 9.2, which follows from that power.

The timing views, the port budgets and the port slack of Table 5.2 do not
pass through an SRAM, because every port meets a flop.
