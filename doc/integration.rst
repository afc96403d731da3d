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
builds the block. Since release 1.5 the RTL gates the clock of each SRAM
port with its use (section 3.3), which changes nothing at the ports.

The die is 2,406.72 x 1,501.44 um (3,613,546 um2). The logic spine runs
along the west edge, and the nine macros form a grid of three rows east of
it. The read-capture flops of the northern macro row are placed in a strip
of 30.9 um along the north edge. The synthesized netlist has 24,749 cells,
and the routed netlist of run ``r108`` 38,954 cells besides the macros,
without taps, decap and filler (24,312 and 38,854 on ``r102``). The RTL of
release 1.5 adds 18 clock gates and 18 hold registers, and the rest of the
growth was not traced.

Every figure in these notes is taken from run ``r108``, the routed run of
release 1.5, and names it, unless another run is named. Figures of release
1.4 are those of run ``r102``. Run ``r108`` is the committed flow on
placement draw 1, where ``r102`` was draw 3. It synthesizes and places the
netlist at 10.716 ns, and its die, macro places, pin spans and feed points
are those of ``r102``. Placement fixes each SRAM port's clock gate on the
free site nearest its macro's clock pin. With the gates fixed, draws 3, 1,
2 and 4 left 35, 2, 10 and 13 gcells over the reduced capacity at global
route (run ``r106``), so draw 1 became the committed draw. Hold is repaired
only at the ends that miss a stage's margin, at ff_n40C_1v95 and
tt_025C_1v80. Antennas are repaired to 10% of each limit on the detailed
routes, ahead of the timing-repair stage, which ends with one pass on
extracted wires. Until release 1.8 the flow also repaired port hold
against least delays 0.10 ns below those of sign-off (section 5).

The timing-repair stage also sizes each clock leaf buffer whose registers
read a clock slew over 135 ps at tt_025C_1v80 to ``clkbuf_16``. The first
sign-off of this layout (run ``r107``) failed only its clock slew check,
with 7 FIFO entry registers at 165.77 ps against 150 ps behind a
``clkbuf_8`` leaf that carried 21 antenna diodes on 190 um of wire. On
``r108`` the stage sized 5 leaves. Sign-off then gave SIGNOFF PASS on
``r108`` at 72 fps, with 29 checks passed, and on the same layout at
60 fps, also with 29 checks passed.

Table 1.1 gives the worst slack that sign-off found in each mode and
corner, with extracted parasitics and the 5% derate.

.. list-table:: Table 1.1 Sign-off slack (ns, run ``r108``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 72 fps
     - Hold, 72 fps
     - Setup, 60 fps
     - Hold, 60 fps
   * - ``func``
     - ss_100C_1v60
     - +0.993
     - +0.366
     - +0.993
     - +0.366
   * - ``func``
     - tt_025C_1v80
     - +3.003
     - +0.149
     - +3.003
     - +0.149
   * - ``func``
     - ff_n40C_1v95
     - +3.781
     - +0.064
     - +3.781
     - +0.064
   * - ``shift``
     - ss_100C_1v60
     - +2.566
     - +0.396
     - +3.366
     - +0.396
   * - ``shift``
     - tt_025C_1v80
     - +6.066
     - +0.149
     - +6.866
     - +0.149
   * - ``shift``
     - ff_n40C_1v95
     - +7.518
     - +0.064
     - +8.318
     - +0.064

The worst setup path in ``func`` runs on ``clk_fab``, from the FIFO's
``out_valid`` register to its output register (``u_egress_fifo``), so it
is the same at both grades. It has 0.100 ns less than the worst path of
``r102`` (+1.093 ns, from ``m_axis_tready`` to the same register). At
72 fps the worst ``clk_pix`` path starts at ``s_axis_tvalid``, at
+1.208 ns, and the flow's own report gives the ``s_axis`` inputs +1.129 ns
(Table 5.2). In ``shift`` the worst path is that from ``rst_pix_n`` to the
FIFO's ``drop_hold`` register, whose bound is 10.3 ns at 72 fps and
11.1 ns at 60 fps. The worst hold, +0.064 ns at ff_n40C_1v95, is
0.030 ns above that of ``r102``. Paths that start or end at an SRAM are
estimates (section 10).

Three items that the project checks with its own scripts stay listed as
open:

- the per-net layer RC correlation, with 78.4% of the nets above 10 fF
  within 15% of OpenRCX against 90% (run ``r108``, 79.1% on ``r102``),
  while the total capacitance holds at +3.0%,
- 2 gcells over the reduced capacity at the global route of ``r108`` (6 on
  ``r102``) against a target of zero and the flow's gate of 20, after which
  the detailed route is clean,
- the proof of mutant 113, whose FIFO tasks still run out of time.

The first two concern the flow and the third the verification, not the
routed block. The synthesis stage margin, which missed by 0.869 ns on
``r108`` because synthesis maps its worst clk_pix path 0.71 ns faster with
the gated RTL, was refitted to -0.54 ns and now lands within 0.099 ns.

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
port paths at that corner, within 5 ps. On the database of ``r108`` every
item passed, as Table 2.2 gives.

.. list-table:: Table 2.2 View check (run ``r108``)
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
     - 38,963 instances and 256 port bits as routed, 63,277 taps, decap and
       filler cells left out
   * - netlist with supplies
     - 102,240 instances and 258 port bits as routed
   * - constraints, ``func``
     - ``clk_pix`` 10.716 ns, ``clk_fab`` 11.11 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - constraints, ``shift``
     - both clocks 50 ns, ``scan_en`` and ``test_mode`` at 1
   * - parasitics, three corners
     - 38,220 nets, every one of the 38,208 routed nets of the DEF, total
       capacitance rising from the fast (371.26 pF) to the typical
       (420.19 pF) to the slow corner (465.93 pF)
   * - timing, ss_100C_1v60
     - 129 input setup arcs within 0.1 ps, 109 clock-to-output arcs within
       2.9 ps (``scan_out[1]``)
   * - timing, ff_n40C_1v95
     - 129 input setup arcs within 0.2 ps, 109 clock-to-output arcs within
       1.4 ps (``m_axis_tdata[33]``)
   * - layout
     - 556 cells, top cell ``ofu``, every one of the 228 masters of the DEF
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
``FIGURE row_cycles`` at 1,070 cycles at 72 fps and 1,042 at 60 fps on
``r108``, as on ``r102``.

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
gives the figures of run ``r108``, whose 9,164 ``clk_pix`` registers
include the 18 hold registers of the SRAM port gates.

.. list-table:: Table 3.2 Insertion delay and skew (ns, run ``r108``)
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
     - 9,164
     - 4.481
     - 4.708
     - 4.861
     - 0.380
     - 0.227
   * -
     -
     - SRAM clock pins
     - 18
     - 4.475
     - 4.680
     - 4.836
     - 0.361
     - 0.233
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 4.643
     - 4.726
     - 4.744
     - 0.101
     - 0.065
   * -
     -
     - scan registers
     - 16
     - 4.542
     - 4.685
     - 4.793
     - 0.251
     - 0.166
   * - ``clk_pix``
     - ff_n40C_1v95
     - registers
     - 9,164
     - 1.645
     - 1.716
     - 1.776
     - 0.131
     - 0.071
   * -
     -
     - SRAM clock pins
     - 18
     - 1.625
     - 1.698
     - 1.752
     - 0.127
     - 0.091
   * -
     -
     - ``s_axis_*`` registers
     - 153
     - 1.694
     - 1.726
     - 1.734
     - 0.040
     - 0.022
   * -
     -
     - scan registers
     - 16
     - 1.675
     - 1.712
     - 1.752
     - 0.077
     - 0.041
   * - ``clk_fab``
     - ss_100C_1v60
     - registers
     - 140
     - 1.628
     - 1.683
     - 1.722
     - 0.094
     - 0.055
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 1.628
     - 1.673
     - 1.722
     - 0.094
     - 0.055
   * -
     -
     - scan registers
     - 2
     - 1.710
     - 1.716
     - 1.721
     - 0.010
     - 0.037
   * - ``clk_fab``
     - ff_n40C_1v95
     - registers
     - 140
     - 0.602
     - 0.624
     - 0.640
     - 0.039
     - 0.022
   * -
     -
     - ``m_axis_*`` registers
     - 106
     - 0.602
     - 0.619
     - 0.640
     - 0.038
     - 0.022
   * -
     -
     - scan registers
     - 2
     - 0.629
     - 0.634
     - 0.639
     - 0.010
     - 0.015

The SRAM clock pins are the ``clk0`` and ``clk1`` pins of the nine macros,
each behind its port's clock gate (section 3.3). The earliest of them
(``u_side_delay.u_sram_s.u_macro/clk1``) lies 0.233 ns before the register
mean at ss_100C_1v60 in ``r108`` (0.267 ns on ``r102``), and that much is
taken from the half cycle (5.358 ns at 72 fps) in which read data reaches
its capture flops. The scan registers are the first and last flop of each
chain. The timing-repair stage's own report, in which all three corners
are loaded in one session, gave the same register and SRAM figures.

Sign-off extracts the block itself and measured, on ``r108`` at both
grades, port registers at most 0.132 ns (``clk_pix``) and 0.052 ns
(``clk_fab``) from a register mean of 4.835 ns and 1.737 ns at
ss_100C_1v60, against its limit of 0.5 ns (0.277 ns and 0.056 ns on
``r102``). The worst register clock slew that it read at tt_025C_1v80 is
133 ps, against its limit of 150 ps and 124 ps on ``r102``. Without the
clock leaf sizing of section 1 this layout read 165.77 ps (run ``r107``).

3.2 Tree depth
--------------

``make clock-depth`` runs ``scripts/clock_depth.tcl`` on the timing-repair stage's
database, one corner a session, and gives each clock's tree level by level,
its clock gates, the root path to the register nearest the mean and the
shares of the mean insertion delay. Table 3.3 gives both trees of ``r108``
at ss_100C_1v60 beside the clk_pix trees of release 1.4 (``r102``) and
release 1.2 (``r89``).

.. list-table:: Table 3.3 Clock trees at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - clk_pix, ``r89``
     - clk_pix, ``r102``
     - clk_pix, ``r108``
     - clk_fab, ``r108``
   * - tree levels
     - 16
     - 15
     - 13
     - 4
   * - cells from port to register
     - 13 to 15
     - 12 to 15
     - 11 to 13
     - 4
   * - tree buffers, leaf buffers, sinks a leaf
     - 1,549, 1,015, 9.0
     - 1,529, 1,011, 9.1
     - 1,252, 877, 10.4
     - 24, 15, 9.3
   * - clock gates on the tree
     - 83
     - 83
     - 101
     - 0
   * - root trunk, port to first branch
     - 1.131 ns (21.6%)
     - 1.122 ns (21.4%)
     - 0.942 ns (20.0%)
     - 0.550 ns (32.7%)
   * - clock gates
     - 0.299 ns (5.7%)
     - 0.312 ns (6.0%)
     - 0.335 ns (7.1%)
     - 0 ns
   * - buffers that drive a single tree cell
     - 1.312 ns (25.1%)
     - 1.071 ns (20.5%)
     - 1.196 ns (25.4%)
     - 0 ns
   * - branching levels
     - 2.493 ns (47.6%)
     - 2.728 ns (52.1%)
     - 2.236 ns (47.5%)
     - 1.134 ns (67.3%)
   * - mean insertion delay
     - 5.235 ns
     - 5.233 ns
     - 4.708 ns
     - 1.683 ns

Every level of the clk_fab tree branches. The 18 SRAM port gates of
``r108`` are leaves that each drive one macro clock pin, so they add gates
but no level to the registers' paths. The clk_pix tree of ``r108`` is
4.708 ns deep at ss_100C_1v60, 0.525 ns less than that of ``r102``,
against the 3.8 ns that the 72 fps grade asked for until release 1.8 (design specification,
section 4.4). The depth follows the placement draw: with the flow of
release 1.4, draw 1 took 4.772 ns and draw 3 5.233 ns (run ``r103``). The
sinks share only the root trunk, so with the 5% derates a path between two
leaves pays about 0.05 x 2 x (4.708 - 0.942) = 0.38 ns, 3.5% of the
10.716 ns period (0.41 ns on ``r102``). Sign-off met setup at 72 fps with
that cost included (Table 1.1).

The depth that the sinks need follows from the ss Liberty and the layout
of ``r89``. The farthest registers are those of a FIFO entry at the east
end of the south channel, about 3,600 um from the clock pin, and 93% of
the registers lie behind the 83 clock gates. A root buffer at the pin and
its wire take 0.55 ns, one 1 mm stage to the spine 0.45 ns, three
branching levels of fanout 5 to the gates and the ungated leaves 1.0 ns,
the gate 0.38 ns, and a three-cell subtree over a FIFO entry's 1.6 mm
1.07 ns. A tree of about 9 cells and 3.4 ns (32% of the 72 fps period)
therefore serves every sink, against the 11 to 13 cells and 4.708 ns
measured on ``r108`` (12 to 15 cells and 5.233 ns on ``r102``).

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
call and keeps those buffers in its tree. On ``r108`` the mean insertion
delay is 4.708 ns against 6.121 ns on ``r57``, a path takes 11 to 13 cells
against 15 to 19, and the buffers that drive a single tree cell take
1.196 ns (25.4% of the mean) against 2.067 ns (33.8%). In release 1.4,
after the tree was built, the flow sized up the chain of single-fanout
cells in front of any SRAM clock pin more than 0.25 ns after the register
mean, because on ``r101`` such a chain left
``u_vtrack_dr.u_sram_hi.u_macro/clk0`` 0.27 ns late. Since release 1.5 the
pin sits behind its port gate, and a late pin is mended at the gate
(section 3.3).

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
keep the tree above the 3.8 ns target. Release 1.8 withdraws that target
and derives each outline's tree from its sinks (design specification,
section 4.5).

The flow keeps the builder's tree, and its depth stays an open item. The
tree stage's bound on the mean insertion delay is 5.5 ns
(``flow/settings_back.tcl``), above the 4.36 to 5.04 ns that the tree
stage took over the five draws of the release 1.2 flow (run ``r90``). On
``r108`` it took 4.529 ns (5.052 ns on ``r102``).

The block holds 92 hold buffers on ``r108``, against 709 on ``r102``, 242
on ``r89`` and 4,517 on ``r62``. The flow repairs hold only at the ends
under a stage's margin (0 at the tree stage, 0.08 ns at global route and
0.06 ns in the timing-repair stage). Of the 92, 71 were placed at the tree
stage on port paths, which the flow times against lower least delays than
the constraints give (section 5), 21 at global route and none in the
timing-repair stage (219, 281 and 209 of the 709 on ``r102``). Table 3.5
gives them by the class of the ends that they serve, as ``make
hold-classes`` reports them at ff_n40C_1v95.

.. list-table:: Table 3.5 Hold buffers by class
   :header-rows: 1

   * - Class
     - ``r62``
     - ``r89``
     - ``r102``
     - ``r108``
   * - scan hop
     - 3,775
     - 125
     - 450
     - 10
   * - FIFO entry
     - 160
     - 16
     - 1
     - 0
   * - synchronizer
     - 7
     - 2
     - 0
     - 1
   * - port path
     - 14
     - 79
     - 223
     - 80
   * - SRAM pin
     - 10
     - 0
     - 2
     - 0
   * - functional
     - 551
     - 20
     - 33
     - 1
   * - all
     - 4,517
     - 242
     - 709
     - 92

The fall against ``r102`` lies in the scan hops and the port paths. The
clk_pix register skew at ff_n40C_1v95 is 0.131 ns on ``r108`` against
0.193 ns on ``r102``, and the count also varies with the draw (209 to 598
over the five draws of the release 1.2 flow, run ``r90``). How much of the
fall each of the two accounts for was not measured. No SRAM input needed a
hold buffer behind the port gates (section 3.3). Sign-off met hold on
``r108`` in both modes, with a worst slack of +0.064 ns at ff_n40C_1v95
and +0.149 ns at tt_025C_1v80 at both grades (+0.034 ns and +0.089 ns on
``r102``).

3.3 SRAM port clocks
--------------------

Each of the 18 SRAM ports (``clk0`` and ``clk1`` of the nine macros) is
clocked through a clock gate of its own, a ``sky130_fd_sc_hd__sdlclkp``
cell in the SRAM wrapper (``u_write_gate`` for port 0, ``u_read_gate`` for
port 1). A gate is enabled in every cycle that selects its port and in the
cycle after. The macro keeps its word line, and on port 0 its write
drivers, enabled while its clock stays low after a selected edge, so the
edge after the last access must sample the select low and close the port
(design specification, section 3.8). The wrapper's hold registers
(``write_hold`` and ``read_hold``) are set while ``rst_pix_n`` is asserted,
so every port is clocked with its select low during a reset and is closed
when the reset is released. In ``shift`` the test enable (``scan_en``)
opens every gate (section 8). The read-capture flops stay on the ungated
clock, and nothing of the gating is seen at the ports. In every
testbench run the project's macro models check that an edge which selects
a port is followed by another edge within 1.5 clock periods.

Placement fixes each gate on the free site nearest its macro's clock pin
before global placement, and the clock tree balances each SRAM pin behind
its gate with the registers. The tree stage holds every pin within 0.25 ns
after the register mean at ss_100C_1v60. A late pin has its gate sized to
``sdlclkp_4`` and, if that is not enough, the gate's clock moved to the
input net of its leaf buffer, once after the tree is built and again after
the stage's repair. At the end of the tree stage of ``r108`` the pins lay
-0.011 to +0.096 ns from the register mean at ss_100C_1v60. Table 3.6 gives
them on the routed block, from the timing-repair stage's clock report.

.. list-table:: Table 3.6 SRAM clock pins against the register mean (ns, run ``r108``)
   :header-rows: 1

   * - Corner
     - Register mean
     - Earliest pin
     - Latest pin
   * - ss_100C_1v60
     - 4.708
     - -0.233 (``u_side_delay.u_sram_s``, ``clk1``)
     - +0.128 (``u_vtrack_v.u_sram_hi``, ``clk0``)
   * - tt_025C_1v80
     - 2.598
     - -0.135 (``u_side_delay.u_sram_s``, ``clk1``)
     - +0.077 (``u_vtrack_v.u_sram_hi``, ``clk0``)
   * - ff_n40C_1v95
     - 1.716
     - -0.091 (``u_side_delay.u_sram_s``, ``clk1``)
     - +0.036 (``u_side_delay.u_sram_se``, ``clk0``)

On ``r102``, without the gates, the pins lay -0.267 to +0.105 ns from the
mean at ss_100C_1v60. ``make sram-paths`` times the paths that the gates
touch on the routed block at 72 fps with the timing-repair stage's SPEF.
Table 3.7 gives the worst of each. They pass through an SRAM or its gate,
so they are estimates (section 10).

.. list-table:: Table 3.7 SRAM gate and pin paths at 72 fps (ns, run ``r108``, estimate)
   :header-rows: 1

   * - Path
     - Check, corner
     - Worst slack
     - Worst end
   * - enable into a port gate
     - setup, ss_100C_1v60
     - +2.053
     - ``u_vtrack_dr.u_sram_lo.u_read_gate``
   * - read data into a capture flop
     - setup, ss_100C_1v60
     - +3.735
     - ``u_vtrack_v.u_sram_lo.read_data[18]``
   * - SRAM input pins
     - hold, ss_100C_1v60
     - +0.503
     - ``u_side_delay.u_sram_s.u_macro/addr0[7]``
   * - SRAM input pins
     - hold, tt_025C_1v80
     - +0.225
     - ``u_side_delay.u_sram_s.u_macro/addr0[7]``
   * - SRAM input pins
     - hold, ff_n40C_1v95
     - +0.153
     - ``u_side_delay.u_sram_s.u_macro/addr0[7]``

4 Resets
========

Each reset asserts asynchronously and is released through the block's own
synchronizer on its domain's clock, so the parent needs no synchronizer.
Table 4.1 gives the least length of each reset and its recovery bound
after the release, from the interface specification, section 6.

.. list-table:: Table 4.1 Resets
   :header-rows: 1

   * - Port
     - Least length, both clocks running
     - Recovery after release
   * - ``rst_pix_n``
     - 16 ``clk_pix`` cycles (171.5 ns at 72 fps, 205.8 ns at 60 fps, in
       ``func``)
     - ``s_axis_tready`` high at most 24 ``clk_pix`` cycles after release
   * - ``rst_fab_n``
     - 16 ``clk_fab`` cycles (177.8 ns in ``func``)
     - no word that the unit writes 24 ``clk_fab`` cycles or more after
       release is dropped

The recovery times hold when the other reset is high. With both resets low
together, recovery starts when both are released, and both times count from
the later release. The path from each reset pin to its flops is bounded at
10.3 ns at 72 fps and at 11.1 ns at 60 fps, the same bound as the
crossings, and hold is not timed on it. In ``shift`` the synchronizers are
bypassed, and both reset pins must be held high.

5 Port Timing
=============

The constraints count every port delay from the clock's arrival at a
reference register, the one nearest the mean arrival of all the clock's
registers (4.708 ns for ``clk_pix`` and 1.683 ns for ``clk_fab`` at
ss_100C_1v60 in ``r108``, Table 3.2). An input delay of 4.823 ns therefore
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

Since release 1.9 the flow repairs port hold against the same least
delays as sign-off. Sign-off picks each budget's reference register at
each corner alone and the flow over all of its corners at once, once each
stage's parasitics are loaded, and the two readings of port hold differed
by at most 4.4 ps on release 1.8's draws (run ``r167``), which the ECO's
hold floor covers. Until release 1.8 the flow's own constraints carried
least delays of -0.10 ns.

Table 5.2 gives the worst slack that the 72 fps budgets leave in run
``r108``, timed with the timing-repair stage's SPEF, setup at ss_100C_1v60
and hold at ff_n40C_1v95, as ``make port-slack`` reports it (one mode and
one corner a session, ``build/ofu/ports/port_slack.txt``). The report was
not run with the 60 fps constraints.

.. list-table:: Table 5.2 Port slack at 72 fps (ns, run ``r108``)
   :header-rows: 1

   * - Ports
     - Setup, ``func``
     - Setup, ``shift``
     - Hold, both modes
   * - ``s_axis`` inputs
     - 1.129
     - 25.236
     - 0.167
   * - ``s_axis_tready``
     - 3.589
     - 27.696
     - 0.340
   * - ``m_axis_tready``
     - 1.050
     - 25.440
     - 0.187
   * - ``m_axis`` outputs
     - 2.787
     - 27.177
     - 0.245
   * - ``scan_in``
     - 1.996
     - 25.566
     - 0.219
   * - ``scan_out``
     - 1.150
     - 24.721
     - 0.252
   * - ``rst_pix_n``, ``rst_fab_n`` (10.3 ns bound)
     - 9.257
     - 2.339
     -

Against ``r102`` the largest moves are those of ``scan_out`` in ``func``
(2.389 to 1.150 ns) and of the ``m_axis`` outputs (3.255 to 2.787 ns), and
the reset bound in ``shift`` gained 1.055 ns (1.284 to 2.339 ns). Their
causes were not traced.

6 Pins
======

Signal pins are placed by edge from the data flow: ingress over the logic
spine on the north edge, egress on the south edge east of the keep-out
under the first two macro columns, and the test pins on the east edge
between the northern and middle macro rows.
Within its span the pin placer orders the pins by the logic that they
connect to, so bits are not in index order, and the abstract gives each
pin's place. Table 6.1 gives the spans of run ``r108``, which are those of
``r102``. The north and south
pins are 0.14 x 0.485 um on met2, and the east pins 0.8 x 0.3 um on met3.

.. list-table:: Table 6.1 Pin map by edge (run ``r108``, um)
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
end of the north span (x = 40.71 to 50.83). ``clk_pix`` is at x = 250.47 on
the north edge and ``clk_fab`` at x = 1,161.27 on the south edge, where
``r102`` had them at x = 221.03 and 888.95, because the pin order within a
span follows the placed logic, which differs between draws. The supply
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
``r108``. The 18 hold registers of the SRAM port gates are scanned and
lengthen chains 0 to 7 by two or three flops each.

.. list-table:: Table 8.1 Scan chains (run ``r108``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 2, 4 to 6
     - ``clk_pix``
     - 1,143
   * - 3 and 7
     - ``clk_pix``
     - 1,144
   * - 8
     - ``clk_fab``
     - 122

A full load therefore takes 1,144 ``clk_pix`` cycles and 122 ``clk_fab``
cycles (1,141 and 122 on ``r102``). Placement writes the order of every
chain, from the flop next to ``scan_in`` onwards, to
``build/ofu/place/chains.txt``. The project's scan shift test passed a
pattern through every chain of the routed netlist of ``r108``. Timing covers the modes ``func`` and ``shift``.

In ``shift`` the test enable opens every SRAM port's clock gate, so every
macro is clocked with the select, address, write enable and data that the
chains shift, as in release 1.4. The macros therefore take random writes.
No output reads them, because the first row of a pass ignores the tracker
state, DL is absent at column 0 and DR at the row's last column (design
specification, section 3.1). In a capture cycle the gates' hold registers
carry scan data, so a port can stay selected for that cycle, which changes
only macro contents. The SRAM contents do not survive scan shift, and
functional operation after a scan test needs no clearing of the macros.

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
run ``r108``, the same as on ``r102``, which are also the sources of the
block's own IR-drop analysis.

.. list-table:: Table 9.1 Feed points (met5 pin centres, run ``r108``, um)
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
leaves of it. Sign-off analysed ``r108`` at the power of each grade
(section 9.3), with every feed point held at an ideal supply. At 72 fps
(129.5 mW, about 72 mA per rail) the analysis takes 9.6 mW for each 512x32
macro and 6.0 mW for each 256x32 macro, the 60 fps figures of the
specification scaled with the pixel clock. At 60 fps (108.9 mW, about
60 mA per rail) it takes 8 mW and 5 mW. Table 9.2 gives the block's drop
and the part of the 54 mV left to the chip between its supply and the feed
points. The worst point of both rails at both grades is
``u_vtrack_dr.u_sram_lo`` at (1,301.57, 316.93), as on ``r102``. These
figures are estimates, because the power rests on the specification's SRAM
figures and a typical-only SRAM view.

.. list-table:: Table 9.2 Static IR drop (run ``r108``, estimate)
   :header-rows: 1

   * - Rail
     - Grade
     - Block drop
     - Share of the 3%
     - Left to the chip
     - Block drop, ``r102``
   * - ``VPWR``
     - 72 fps
     - 7.12 mV (0.395%)
     - 13.2%
     - 46.9 mV
     - 8.75 mV
   * - ``VGND``
     - 72 fps
     - 6.53 mV (0.363%)
     - 12.1%
     - 47.5 mV
     - 8.01 mV
   * - ``VPWR``
     - 60 fps
     - 5.99 mV (0.333%)
     - 11.1%
     - 48.0 mV
     - 7.34 mV
   * - ``VGND``
     - 60 fps
     - 5.50 mV (0.306%)
     - 10.2%
     - 48.5 mV
     - 6.72 mV

The drop fell with the power of section 9.3, by about 18% against ``r102``
at both grades. The block's drop holds only if the
chip feeds every point of Table 9.1 at one voltage. A strap fed at one end
alone drops about three times as much as one fed at both ends (design
specification, section 6).

9.3 Power figures
-----------------

Sign-off took the power of ``r108`` at tt_025C_1v80 on the testbench's
workload run at 72 fps (138.3 us of both passes at full rate, ``clk_pix``
at 10.716 ns), with extracted parasitics. Each SRAM's figure is what its
typical view gives on that activity plus the specification's figure for
the macro at the grade, which sign-off adds to every instance (9.6 mW for
each 512x32 and 6.0 mW for each 256x32 macro). The parts below are the sums
of sign-off's per-instance power by cell kind: SRAM macros, clock network
(``clkbuf``, ``clkinv``, ``dlclkp`` and ``sdlclkp`` cells), flip-flops and
combinational logic. Their totals equal sign-off's own (129.5 mW in all,
93.7 mW of macros). Sign-off's own split puts 0.45 mW less in the clock
network and that much more in combinational logic. The difference matches
the power of the ``clkbuf`` and ``clkinv`` cells that synthesis and repair
placed in data paths, which sign-off counts as logic. Table 9.3 gives the figures by cell kind beside those of
``r102``, and every row that holds the SRAMs is an estimate.

.. list-table:: Table 9.3 Power at 72 fps (run ``r108``, tt_025C_1v80)
   :header-rows: 1

   * - Part
     - Count
     - Typical view
     - Specification
     - Total
     - Total, ``r102``
   * - 512x32 macro, columns 0 to 511, each (estimate)
     - 3
     - 2.32 to 2.33 mW
     - 9.6 mW
     - 11.92 to 11.93 mW
     - 14.78 mW
   * - 512x32 macro, columns 512 to 959, each (estimate)
     - 3
     - 2.05 mW
     - 9.6 mW
     - 11.65 mW
     - 14.78 mW
   * - 256x32 macro, each (estimate)
     - 3
     - 1.65 to 1.66 mW
     - 6.0 mW
     - 7.65 to 7.66 mW
     - 9.60 mW
   * - all macros (estimate)
     - 9
     - 18.1 mW
     - 75.6 mW
     - 93.7 mW
     - 117.5 mW
   * - clock network
     -
     -
     -
     - 14.6 mW
     - 15.8 mW
   * - flip-flops
     -
     -
     -
     - 17.5 mW
     - 17.5 mW
   * - combinational logic
     -
     -
     -
     - 3.7 mW
     - 4.2 mW
   * - block (estimate)
     -
     -
     -
     - 129.5 mW
     - 154.9 mW

Leakage is 0.14 mW of the total. Glitch power is not counted, because the
activity comes from a simulation without cell delays. The block takes
25.4 mW less than ``r102``, of which 23.8 mW is the SRAMs' typical view
(41.9 to 18.1 mW). The clock network takes 1.2 mW less although it holds
18 more gates, in line with its 277 fewer tree buffers (Table 3.3). The
design specification (section 6.1) expected about 131 mW.

At 60 fps sign-off took the power on the same workload with ``clk_pix`` at
12.86 ns (161.6 us), adding 8 mW for each 512x32 and 5 mW for each 256x32
macro. The totals again equal sign-off's own (108.9 mW, 78.3 mW of
macros), whose split puts 0.40 mW less in the clock network and that much
more in combinational logic. Table 9.4 gives the figures, with the same
estimates as Table 9.3.

.. list-table:: Table 9.4 Power at 60 fps (run ``r108``, tt_025C_1v80)
   :header-rows: 1

   * - Part
     - Count
     - Typical view
     - Specification
     - Total
     - Total, ``r102``
   * - 512x32 macro, columns 0 to 511, each (estimate)
     - 3
     - 1.97 mW
     - 8.0 mW
     - 9.97 mW
     - 12.32 mW
   * - 512x32 macro, columns 512 to 959, each (estimate)
     - 3
     - 1.73 mW
     - 8.0 mW
     - 9.73 mW
     - 12.32 mW
   * - 256x32 macro, each (estimate)
     - 3
     - 1.40 mW
     - 5.0 mW
     - 6.40 mW
     - 8.00 mW
   * - all macros (estimate)
     - 9
     - 15.3 mW
     - 63.0 mW
     - 78.3 mW
     - 97.9 mW
   * - clock network
     -
     -
     -
     - 12.5 mW
     - 13.5 mW
   * - flip-flops
     -
     -
     -
     - 15.0 mW
     - 14.9 mW
   * - combinational logic
     -
     -
     -
     - 3.2 mW
     - 3.6 mW
   * - block (estimate)
     -
     -
     -
     - 108.9 mW
     - 130.0 mW

The SRAMs' typical view takes 19.6 mW less than on ``r102`` (34.9 to
15.3 mW), and the block 21.1 mW less, against about 110 mW that the design
specification expected.

Of the views' power, the clock pins take 17.86 mW at 72 fps and 15.06 mW
at 60 fps, against the 17.7 mW and 15.0 mW that the design specification
(section 6.1, Table 6.2) derives from the port duties. The project's SRAM
power check measures each port's clock duty on the workload, which lies
within 0.4 points of the port's selected cycles plus one edge for each run
of them, and it passed at both grades.

The typical view prices every clock edge alike, 13.808 pJ on the 512x32
and 9.590 pJ on the 256x32 macro, whether or not the edge selects the port.
Each edge that a gate removes therefore saves the price of an access, and
the savings above are the most that the gating can save. A deselected edge
costs less than an access in silicon, by an amount that no view of the PDK
gives, so the saving in silicon is smaller, and it was not checked (design
review, section 4, finding 2). The specification's 9.6 and 6.0 mW per
macro at 72 fps (8 and 5 mW at 60 fps) do not change with the gating.

9.4 Power over a frame
----------------------

The workload (both passes of a 960 x 6 image) lasts 12,909 ``clk_pix``
cycles at 72 fps, and its reset, configuration and drain cycles weigh more
than in a frame of 1,296,000 cycles. The design specification (section
6.1, Table 6.2) derives the views' SRAM clock power over a frame as
16.9 mW at 72 fps and 13.9 mW at 60 fps with the gates, against 41.7 and
34.7 mW without them. The block's power over a frame is estimated as the
workload total minus the views' SRAM clock pin power on the workload plus
that over a frame. The cells' power is taken as on the workload, and the
specification's per-macro figures as they stand. No run measured a frame.
Table 9.5 gives the estimate.

.. list-table:: Table 9.5 Power over a frame (run ``r108``, tt_025C_1v80, estimate)
   :header-rows: 1

   * - Figure
     - 72 fps
     - 60 fps
   * - block on the workload (Tables 9.3 and 9.4)
     - 129.49 mW
     - 108.92 mW
   * - SRAM clock pins of the views on the workload
     - 17.86 mW
     - 15.06 mW
   * - SRAM clock pins of the views over a frame (design specification)
     - 16.9 mW
     - 13.9 mW
   * - block over a frame (estimate)
     - 128.5 mW
     - 107.8 mW

Over a frame the gates save at most 24.7 mW at 72 fps and 20.8 mW at
60 fps of the views' clock power (design specification, Table 6.2), with
the same caveat as above.

10 Estimates
============

The SRAM macros have a typical-corner view only (TT, 1.8 V, 25 C), which
serves every corner. The following figures rest on it and are estimates:

- timing of every path that starts or ends at an SRAM, at ss_100C_1v60 and
  ff_n40C_1v95, where the constraints double the derate on the SRAM cells
  to 10%, including the gate and pin paths of Table 3.7,
- the insertion delay of the SRAM clock pins in Tables 3.2 and 3.6, whose
  pin load is the typical view's at every corner,
- the SRAM and block power of Tables 9.3 and 9.4, which add the
  specification's macro figures to the typical view's,
- the SRAM clock power of the views and the saving of the port gates
  (section 9.3 and Table 10.1),
- the block's power over a frame (Table 9.5), which also takes the cells'
  power as on the workload,
- the IR drop of Table 9.2, which follows from that power.

The timing views, the port budgets and the port slack of Table 5.2 do not
pass through an SRAM, because every port meets a flop.

The views charge a clock pin 13.808 pJ (512x32) or 9.590 pJ (256x32) on
every rising and falling edge, whatever the select. A pin that toggles in
every cycle therefore takes 2 x 13.808 pJ / 10.716 ns = 2.577 mW on a
512x32 and 1.790 mW on a 256x32 macro at 72 fps, and 2.147 and 1.492 mW at
60 fps. The 12 pins of the 512x32 and the 6 of the 256x32 macros take
41.7 mW at 72 fps and 34.7 mW at 60 fps without the gates. Behind its gate
a pin toggles only in its port's selected cycles and in the cycle after
each run of them, so it takes that share of the cycles (its duty) of the
figure. The duties over a frame, 37.9 to 43.3% at 72 fps (design
specification, section 6.1, Table 6.1), give the frame figures, and the
duties measured on the workload of ``r108`` give the workload figures.
Table 10.1 gives them.

.. list-table:: Table 10.1 SRAM clock pin power of the views (estimate)
   :header-rows: 1

   * - Case
     - Without gates
     - With gates
     - Saving, at most
   * - workload, 72 fps (run ``r108``)
     - 41.7 mW
     - 17.86 mW
     - 23.8 mW
   * - workload, 60 fps (run ``r108``)
     - 34.7 mW
     - 15.06 mW
     - 19.7 mW
   * - frame, 72 fps (design specification)
     - 41.7 mW
     - 16.9 mW
     - 24.7 mW
   * - frame, 60 fps (design specification)
     - 34.7 mW
     - 13.9 mW
     - 20.8 mW

Each saving is the most that the gates can save, because the view charges
a deselected edge as much as an access. The saving in silicon was not
checked (section 9.3). The views' leakage and input pin switching add
0.24 mW at 72 fps and 0.22 mW at 60 fps to the clock pin power of
``r108``, which gives the view totals of Tables 9.3 and 9.4.

10 Spare Cells and the Refinement-Off Block
===========================================

Release 1.6 hands off two blocks of one layout. The base (run ``r128``)
carries 1,244 spare cells in 31 clusters and 208 taps, so that a later fix
changes only metal and vias. The changed block (run ``r139``) is the base
with configuration bit 32 wired from 18 of them. Both keep the pins, their
edges and order, the keep-out and the macro grid of section 6 and 7, on a
die of 2,432.48 x 1,498.72 um (3,645,606 um2), which is 25.76 um wider and
2.72 um lower than release 1.5's, and the hand-off views of either block
replace those of release 1.5.

At the interface the changed block differs in one bit. Configuration bit
32 turns the plane refiner off for the pass of the configuration: every
filled hole takes the chosen candidate's disparity and reports no pairs
(interface specification, section 5.5). A source that leaves bit 32 clear
sees every word of release 1.5; the reserved configuration bits become
127:33. On the base bit 32 stays reserved and ignored.

Table 10.1 gives power and IR drop of both blocks from sign-off on the
workload, with the SRAMs' figures as estimates (section 9).

.. list-table:: Table 10.1 Power and IR drop, 72 fps and 60 fps
   :header-rows: 1

   * - Block
     - Power, 72 / 60 fps
     - IR drop, 72 / 60 fps
   * - base, ``r128``
     - 129.7 / 109.1 mW
     - 0.39% (7.08 mV) / 0.33% (5.96 mV)
   * - refinement off, ``r139``
     - 129.7 / 109.1 mW
     - 0.39% (7.08 mV) / 0.33% (5.96 mV)
   * - release 1.5, ``r108``
     - 129.5 / 108.9 mW
     - 0.40% / 0.33%

Timing at the ports follows the new placement: the clk_pix setup slack at
ss_100C_1v60 is +1.089 ns at 72 fps on the base and +1.087 ns on the
changed block, clk_fab +1.123 ns on both, and hold at ff_n40C_1v95
+0.070 ns. The figures of sections 3 to 9 are those of release 1.5's
run ``r108`` unless restated here.

11 Release 1.7: Wide Block with Refinement Off
==============================================

In release 1.7 configuration bit 32, refinement off, is part of the RTL,
so the wide block (run ``r144``, placement draw 1) has the changed block's
interface of section 10 and carries the spare cells of section 10 for the
next metal-only fix: 1,244 spares in 31 clusters and 208 taps. Its die is
2,429.72 x 1,498.72 um (3,641,470 um2), 2.76 um narrower than release
1.6's, with the same pin edges, keep-out and macro grid. The east feed
points move with the edge to x = 2,428.12; the west ones and every strap's
y are those of Table 9.1.

Table 11.1 gives its sign-off figures (run ``r152``) beside release 1.6's
base.

.. list-table:: Table 11.1 Wide block of release 1.7 (72 fps, 60 fps in brackets)
   :header-rows: 1

   * - Figure
     - Release 1.6, ``r128``
     - Release 1.7, ``r144``
   * - setup, func ss, clk_pix / clk_fab
     - +1.089 (+2.597) / +1.123 ns
     - +0.702 (+2.514) / +1.065 ns
   * - hold ff / tt, clk_pix
     - +0.070 / +0.147 ns
     - +0.027 / +0.092 ns
   * - reset bound path, shift
     - +2.235 (+3.035) ns
     - +0.507 (+1.307) ns
   * - clk_pix insertion, mean at ss
     - 4.790 ns
     - 4.908 ns
   * - power, workload at tt
     - 129.7 (109.1) mW
     - 132.0 (111.0) mW
   * - IR drop, worst rail
     - 0.39% (0.33%)
     - 0.40% (0.34%)

The views of ``r144`` replace those of release 1.6. A parent balanced to
release 1.6's clk_pix insertion sees 0.12 ns more on this block.

12 Square Derivative
====================

The square derivative, ``ofu`` in the second SoC slot, is the same
design, RTL and netlist as the wide block, laid out on a die of 1,853.80 x
1,958.40 um (3,630,482 um2, aspect 0.947; run ``r151``, placement draw 2).
The logic spine runs along the west edge, the three side-data macros form
a row along the north edge, and the six tracker macros stand in three rows
east of the spine (design specification, section 5.4). Its views are
built in ``build/ofu_sq/views`` and checked as the wide block's are. The
block name, ports, clocks, modes, grades and port budgets are those of
sections 3 to 5 and 8.

12.1 Pins
---------

Table 12.1 gives the pin spans of ``r151``. The ingress pins fill the
pocket west of the side-data row, so their pitch is half the wide block's.
The pins are 0.14 x 0.485 um on met2 (north, south) and 0.8 x 0.3 um on
met3 (east), and the pin placer orders them by the logic they connect to.

.. list-table:: Table 12.1 Pin map of the square by edge (run ``r151``, um)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span
     - Least pitch
   * - north, y = 1,958.40
     - ``clk_pix`` (x = 148.35), ``rst_pix_n``, ``s_axis_*`` (134 pins)
     - met2
     - x = 40.71 to 257.83
     - 0.92
   * - south, y = 0
     - ``clk_fab`` (x = 450.11), ``rst_fab_n``, ``m_axis_*`` (102 pins)
     - met2
     - x = 280.83 to 989.23
     - 0.92
   * - east, x = 1,853.80
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
       (20 pins)
     - met3
     - y = 1,481.38 to 1,520.82
     - 1.36
   * - west, x = 0
     - none
     -
     -
     -

12.2 Keep-out
-------------

The keep-out is the same 250 x 250 um square at the south-west corner, from
(0, 0) to (250, 250), with a placement blockage and a routing obstruction
on every layer, and the abstract leaves it out of every obstruction. The
nearest south pin is at x = 280.83 and the nearest west feed point at
y = 273.08.

12.3 Power
----------

The grid is the wide block's, fed only at the 3.2 x 3.2 um met5 pins at
the strap ends on the east (x = 1,852.20) and west (x = 1.60) edges; the
straps south of the keep-out reach the east edge only. Table 12.2 gives
the feed points, which are also the sources of the block's IR-drop
analysis.

.. list-table:: Table 12.2 Feed points of the square (met5 pin centres, run ``r151``, um)
   :header-rows: 1

   * - Net
     - East edge, x = 1,852.20
     - West edge, x = 1.60
     - Points
   * - ``VPWR``
     - y = 24.68 + 55.2 n, n = 0 to 34
     - y = 300.68 + 55.2 n, n = 0 to 29
     - 65
   * - ``VGND``
     - y = 52.28 + 55.2 n, n = 0 to 34
     - y = 273.08 + 55.2 n, n = 0 to 30
     - 66

Sign-off (run ``r152``) gives a static drop of 0.28% (4.98 mV) on the
worst rail at 72 fps and 0.23% (4.19 mV) at 60 fps, against 3%, and a
workload power of 130.3 mW at 72 fps and 109.5 mW at 60 fps at
tt_025C_1v80, of which 93.7 and 78.3 mW are the SRAMs' typical views
(estimates, section 9).

12.4 Timing and clocks
----------------------

Sign-off (run ``r152``) met setup with +1.127 ns on clk_pix and +0.946 ns
on clk_fab at ss_100C_1v60 and 72 fps (+2.351 ns on clk_pix at 60 fps), and
hold with +0.019 ns at ff_n40C_1v95 and +0.051 ns at tt_025C_1v80. The
reset bound path holds +1.923 ns (+2.723 ns at 60 fps). The clk_pix tree
is 4.309 ns deep on the mean at ss (11 to 13 cells a path, 1,248 buffers),
0.60 ns less than the wide block's, so a parent that drives both blocks
from one source must balance them apart. clk_fab is 1.404 ns deep.

13 Release 1.10: Both Outlines Laid Out Again
=============================================

Release 1.10 changes the egress FIFO's count of lost words after
overlapping resets (design specification, section 4.2). Ports, modes,
clocks, grades, port budgets and reset bounds are those of sections 3 to
5 and 8 and of the interface specification. Synthesis gives 24,604 cells,
and both outlines are laid out again by the flow of release 1.9: the wide
block from placement draw 1 and the square from draw 3 (run ``r180``).
The flow sizes each outline from the cell area, so both dies moved by a
few microns, and the pins and east feed points moved with their edges.
The views of ``r180`` replace all earlier ones.

Table 13.1 gives each die and its pin map, printed by
``scripts/pin_map.py`` from the routed DEFs of ``r180``. Pin sizes and
layers are those of sections 6 and 12.1. The keep-out is the same
250 x 250 um square at (0, 0) on both. The feed points keep the straps'
y of Tables 9.1 and 12.2 and their counts (49 ``VPWR`` and 50 ``VGND`` on
the wide block, 65 and 66 on the square); the east points stand at
x = 2,430.42 um (wide) and x = 1,849.90 um (square), the west ones at
x = 1.60 um.

.. list-table:: Table 13.1 Dies and pin spans of release 1.10 (run ``r180``, um)
   :header-rows: 1

   * - Edge
     - Wide, 2,432.02 x 1,498.72 (3,644,917 um2)
     - Square, 1,851.50 x 1,963.84 (3,636,050 um2)
   * - north, met2: ``clk_pix``, ``rst_pix_n``, ``s_axis_*`` (134 pins)
     - y = 1,498.72, x = 40.71 to 429.87, ``clk_pix`` at x = 221.03
     - y = 1,963.84, x = 40.71 to 257.83, ``clk_pix`` at x = 150.19
   * - south, met2: ``clk_fab``, ``rst_fab_n``, ``m_axis_*`` (102 pins)
     - y = 0, x = 280.83 to 1,631.39, ``clk_fab`` at x = 696.67
     - y = 0, x = 280.83 to 1,006.71, ``clk_fab`` at x = 415.15
   * - east, met3: ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]`` (20 pins)
     - x = 2,432.02, y = 1,005.38 to 1,042.10
     - x = 1,851.50, y = 1,481.38 to 1,520.82
   * - west
     - none
     - none

The least pitch is 0.92 um on the north and south edges and 1.36 um on
the east edge of both. Against release 1.9, the wide die is 2.30 um wider
with the same height, and the square 2.30 um narrower and 5.44 um taller,
so its north pins moved up by 5.44 um.

Table 13.2 gives the sign-off figures of both blocks (run ``r180``) at
72 fps, with 60 fps in brackets where it differs.

.. list-table:: Table 13.2 Sign-off figures of release 1.10 (run ``r180``)
   :header-rows: 1

   * - Figure
     - Wide, draw 1
     - Square, draw 3
   * - setup, func ss, clk_pix / clk_fab
     - +1.333 (+2.500) / +1.482 ns
     - +1.414 (+2.581) / +1.466 ns
   * - hold ff / tt, clk_pix / clk_fab
     - +0.022 / +0.146, +0.044 / +0.271 ns
     - +0.022 / +0.144, +0.082 / +0.263 ns
   * - reset bound path, shift
     - +4.534 (+5.334) ns
     - +4.485 (+5.285) ns
   * - reset recovery at ss, removal at ff / tt
     - +3.900, +0.183 / +0.302 ns
     - +4.185, +0.074 / +0.135 ns
   * - clk_pix insertion, sign-off's mean at ss
     - 5.493 ns
     - 4.684 ns
   * - register clock slew at tt
     - 126.5 ps
     - 128.1 ps
   * - power, workload at tt (clock)
     - 130.6 (109.8) mW (14.86 mW)
     - 131.3 (110.4) mW (15.54 mW)
   * - IR drop, worst rail
     - 0.40% (0.34%)
     - 0.27% (0.23%)

The wide block's clk_pix insertion is 0.81 ns deeper than the square's, so
a parent that drives both blocks from one source balances them apart, as
in section 12.4. SRAM timing and power rest on the macros' typical views
(section 10), so those figures are estimates.
