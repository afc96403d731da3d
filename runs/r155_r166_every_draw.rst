============================================================
Runs r155 to r166: A Tree, Reset and Placement on Every Draw
============================================================

Release 1.8 keeps the RTL and the netlist of release 1.7 and changes the
flow, so that the figures of each outline hold on every placement draw and
not only on the committed one. Every figure names its run. Timing is
sign-off's at ss_100C_1v60 (setup), ff_n40C_1v95 and tt_025C_1v80 (hold)
unless it is called the flow's. Release 1.7's committed draws are the wide
block ``r144`` (draw 1) and the square ``r151`` (draw 2), and release 1.6's
base is ``r128``. The tables of draws are printed by ``make draw-table``
(``scripts/draw_table.py``).

1 Trace of Release 1.7 (r155)
=============================

Release 1.7's commit (4fa2a1a) was checked out once per draw, with only
``place_seed`` changed, and the wide draws 2 to 4 and the square draws 1,
3 and 4 were taken to the routed block. Draw 2 of the wide block stops at
the tree stage's register spread (0.382 ns against 0.30 ns), so for
diagnosis alone its copy had that bound lifted. The committed draws are
those of the clean-checkout run ``r153``, whose routed DEFs match the
recorded checksums (``50933e70eaa59a65`` wide, ``e6fee4a28730d2f3``
square). Each draw then had sign-off's timing, clock and power items at
72 fps (``signoff run --only parasitics,slack,corners,clocks,power,constrained``).
The other draws are known by their seed, overflow and routed slack, which
match Table 2.1 of the record of runs ``r142`` to ``r154`` wherever that
table has them. Table 1.1 gives the wide block's draws and Table 1.2 the
square's.

.. table:: Table 1.1 Wide block, release 1.7 draws (r155)

   ======================================== ======== ======== ======== ========
   Figure                                   Draw 1   Draw 2   Draw 3   Draw 4
   ======================================== ======== ======== ======== ========
   global route, gcells over capacity       8        11       12       16
   tree stage, insertion at ss (ns)         4.718    4.689    4.763    4.576
   tree stage, register spread (ns)         0.177    0.382    0.177    0.189
   tree stage, worst SRAM pin offset (ns)   0.090    0.233    0.169    0.122
   tree buffers                             1,562    1,292    1,354    1,318
   routed clk_pix, flow (ns)                +0.677   +0.985   +1.171   +1.440
   setup, func (ns)                         +0.702   +1.039   +1.240   +1.430
   reset bound path, shift (ns)             +0.507   +1.730   +1.260   +1.153
   recovery, func, ss (ns)                  +1.788   +1.530   +1.742   +1.810
   removal, func, ff / tt (ns)              +0.073   +0.076   +0.140   +0.091
                                            / +0.131 / +0.137 / +0.234 / +0.151
   hold, func, ff / tt (ns)                 +0.027   -0.004   +0.022   +0.018
                                            / +0.092 / -0.037 / +0.025 / +0.047
   register clock slew, tt (ps)             145.5    131.6    136.6    132.6
   clock power, tt (mW)                     16.26    14.45    15.24    14.62
   total power, tt (mW)                     132.0    130.1    131.1    130.2
   ======================================== ======== ======== ======== ========

.. table:: Table 1.2 Square, release 1.7 draws (r155)

   ======================================== ======== ======== ======== ========
   Figure                                   Draw 1   Draw 2   Draw 3   Draw 4
   ======================================== ======== ======== ======== ========
   global route, gcells over capacity       3        1        12       4
   tree stage, insertion at ss (ns)         4.837    4.187    4.985    5.340
   tree stage, register spread (ns)         0.195    0.173    0.202    0.173
   tree buffers                             1,182    1,261    1,235    1,320
   routed clk_pix, flow (ns)                +0.877   +1.075   +1.133   +0.580
   routed clk_fab, flow (ns)                +0.873   +0.624   +1.639   +0.011
   setup, func (ns)                         +0.998   +0.946   +1.136   +0.398
   reset bound path, shift (ns)             +0.554   +1.923   +0.948   +0.912
   recovery, func, ss (ns)                  +0.741   +2.297   +1.228   +0.894
   hold, func, ff (ns)                      +0.005   +0.019   +0.028   +0.027
   register clock slew, tt (ps)             127.3    107.0    129.2    117.5
   clock power, tt (mW)                     14.53    14.69    14.36    15.46
   total power, tt (mW)                     130.3    130.3    130.0    131.2
   ======================================== ======== ======== ======== ========

Draw 2 of the wide block misses hold at both corners, by 4 and 37 ps, with
the spread bound lifted. Every other draw passes sign-off's items, but
the reset path, clock power, overflow and routed slack move with the draw
far beyond what the stage margins and the gates allow.

1.1 Clock tree
--------------

``scripts/tree_trace.tcl`` reads a tree-stage or routed database and
gives the tree level by level, the leaves by register count, the
single-fanout buffers with the gates below them, and the register clock
pins over a slew at tt by the class of their driver. On wide draw 1 the
levels hold 1, 1, 3, 4, 5, 10, 19, 30, 67, 130, 185, 813 and 293 buffers,
and 179 buffers drive a single tree cell, 69 of them above a gate and 70
below. Draws 2 to 4 have 150, 148 and 136, and the square's draws 1 and 2
have 77 and 91.

The target latency is set by the 32 egress FIFO entry gates. Each drives
98 registers that placement spreads over about 2,000 um of the south
channel (the farthest 1,250 um from its gate on wide draws 1 and 2), so
the subtree below each gate is four cells and 1.4 to 1.8 ns deep. The
builder balances every other branch to it: the other 69 gates, the 704
ungated registers and the 18 SRAM port gates all sit below single-fanout
chains, which take 0.907 ns of the 4.718 ns mean insertion on wide draw 1
and 0.696 ns of 4.187 ns on square draw 2. The far corner is not the
cause: the farthest register lies 3,540 um from the pin on the wide block
and 3,530 to 3,770 um on the square, on every draw.

Wide draw 2 read a spread of 0.168 ns after the tree was built and 0.382
ns after the stage. Reports after each repair step placed the rise in the
stage's setup repair (0.353 ns after it), which delayed the capture
registers of ``u_vtrack_v.u_sram_hi.read_data`` to 4.979 ns against a mean
of 4.689 ns by resizing the tree cells above them.

At the tree stage every draw kept its register clock pins under 135 ps at
tt (105 to 129 ps). After routing, wide draw 1 had 7 pins over 135 ps at
148.3 ps on the flow's extraction (145.47 ps at sign-off,
``u_egress_fifo.g_entry[9].word[94]``), all behind one clkbuf_16 leaf. The
ECO sizes a leaf up until its registers read under 135 ps, and resized 1,
3, 7 and 0 leaves on the wide draws, but a leaf already at clkbuf_16 has
no larger size, so that pin stayed. No pin over 135 ps was driven by a
clock gate.

Sign-off's clock power at tt, split by ``instances.tsv`` of its power item,
follows the cells clocked in most cycles and not the buffer count. On wide
draw 1 the 543 clkbuf_16 take 9.01 mW, the 715 clkbuf_8 5.13 mW, the 319
clkbuf_4 1.62 mW and the 101 gates 0.49 mW. By branch, the 286 cells above
every gate take 5.72 mW, the window's gated branches 2.39 mW, the gather's
1.99 mW, and the 656 cells of the 32 FIFO entry branches only 0.54 mW,
because an entry is clocked about one cycle in 32. The square reads 14.69
mW with 1,248 buffers, near ``r128``'s count, because 45% of its buffers
are clkbuf_16 against 34% on wide draw 1, and its always-clocked cells
cost 22.7 uW each against 20.0 uW. ``r128``'s cell mix is not kept, so
the comparison with ``r128`` itself was not made.

1.2 Reset
---------

``scripts/reset_trace.tcl`` follows ``rst_pix_n`` and ``rst_fab_n`` from
the pin to the synchronizer and the bypass and on to every load, and names
the stage that inserted each buffer on the worst path (the first stage
database that holds it) and its origin by name prefix. Table 1.3 gives the
clk_pix reset.

.. table:: Table 1.3 clk_pix reset path, release 1.7 (r155)

   ====== ============ ======== ======== ============================================ ========
   Draw   Pin to       Tree     Worst    Worst path's buffers by stage                Routed
          bypass       buffers  path                                                  wire
   ====== ============ ======== ======== ============================================ ========
   w1     1,410 um     601      31       placement repair 15, tree 9, global 4,       5,139 um
                                         placement design 2, ECO 1
   w2     829 um       585      24       placement repair 20, placement design 3,     3,954 um
                                         tree 1
   w3     838 um       605      28       placement repair 15, global 5, tree 5,       3,264 um
                                         placement design 3
   w4     886 um       591      32       placement repair 20, tree 7, global 3,       4,058 um
                                         placement design 2
   s1     647 um       642      47       placement repair 34, placement design 9,     3,436 um
                                         ECO 2, tree 2
   s2     830 um       529      25       placement repair 14, tree 6, placement       4,196 um
                                         design 4, global 1
   ====== ============ ======== ======== ============================================ ========

No stage timed the shift path, because the flow's constraints hold
``test_mode`` at 0. Placement's setup repair removes the design repair's
buffers over the whole block (4,815 removed and 2,212 inserted on wide
draw 1) and rebuilds the bypass net as chains sized for area, since the
only timed path through them, the synchronized release, has about 2 ns of
recovery slack. 476 to 582 of each draw's reset buffers come from that
step. Global placement puts the synchronizer near the centre of its 4,400
loads, 0.65 to 1.41 mm from the north pin, so on wide draw 1 nine buffers
and 2.90 ns lie ahead of the bypass. The later stages then add slew and
crosstalk buffers to the long chain nets (14 of the 31 on wide draw 1),
none of them against the shift bound. The clk_fab reset is short: its
bypass stands 20 to 220 um from the south pin and keeps +4.9 to +6.9 ns.

1.3 Draw spread
---------------

``scripts/trace_placement.tcl`` lists a routed draw's worst clk_pix ends
in the flow's session with the places of their cells, and
``scripts/trace_placement.py`` draws the units' registers per draw. On
every draw the worst path is a different one: wide draw 1 has
``u_window.exit_last`` to ``u_vtrack_dr.write_data`` in 19 of its 20
worst ends, draw 2 the egress pointer to ``u_ingress.s_axis_tready``,
draw 3 the refiner's ``digit_product_3`` to ``high_half_4``, and draw 4
the credit path again. ``u_window.exit_last`` stands in the upper row
channel under the V low macro on every draw, placed there by its fan-out
to all three trackers, and its path to the DR tracker's write data runs
twice across the 1.1 mm from the column gap to the spine and back. On draw
1 alone the repair buffered that net through four cells east of its
driver, away from the load, before the westward run (arrival 9.94 ns at
the first westward inverter against 8.46 ns on draw 3). The window's
registers sit in the middle of the spine on draws 1 and 3 (mean y 786 and
807 um) and in its north on draws 2 and 4 (1,260 and 1,273 um), but the
routed figure does not follow that. Figure 1.1 (``runs/units_r155.png``,
drawn by ``scripts/trace_placement.py``) shows the two units per draw.

Synthesis reads +0.066 ns on every draw, so its residual against the route
ranges as far as the routed figure itself, 0.763 ns wide and 0.553 ns
square. The tree stage read +0.338, +0.030, -0.235 and -0.877 ns from the
route on the wide draws, because its worst ends were ``scan_en`` into
scan-enable pins at the functional period (draw 4: +0.563 ns at a spare
flop's SCE pin), a path that no mode has and whose slack follows where the
unbuffered ``scan_en`` fan-out lands.

1.4 Global route
----------------

``scripts/trace_congestion.tcl`` lists each overflowed gcell with the
units that drive its nets. Every overflowed gcell of release 1.7 lies at a
macro face with port 0 pins. On the wide block these are the upper row
channel under the S macro's south face (draw 1, 7 of 8 gcells) and at the
V low macro's ``din0`` pins (draw 2, 11 of 11), and the spine edge at the
S and SW west faces (draws 3 and 4). On the square they are the corridor
beside the DR low macro's west-face ``addr0`` pins (draw 3, 9 of 12) and
the channel under the SW macro's south face (draws 1 and 4). The rows there
are filled to the 0.80 density target, so met1 is taken by cells where
the pins' wires turn, and the face that overflows changes with the draw.
The ingress pin pocket of the square overflowed on no release 1.7 draw.

2 Trials (r156 to r158)
=======================

Each trial restarted from the stage it changed, on the placed or
floorplanned databases of release 1.7's draws, with the flow's own thread
counts.

2.1 Placement (r156)
--------------------

The trials of Table 2.1 held rows to a partial density during global
placement (``create_blockage -max_density``) and freed them before
legalization, which takes a partial blockage as a hard one and failed on
the fixed taps under them. Counts are gcells over the reduced capacity at
global route; wide draw 2 ran with the spread bound lifted.

.. table:: Table 2.1 Placement trials on release 1.7's flow (r156)

   ============================================== ==== ==== ==== ==== ==== ==== ==== ====
   Trial                                          w1   w2   w3   w4   s1   s2   s3   s4
   ============================================== ==== ==== ==== ==== ==== ==== ==== ====
   release 1.7                                    8    11   12   16   3    1    12   4
   port 0 pin faces at 50%, every face            2    2    0    1    32   3    5    4
   the same without the faces by the keep-out                         5         13   8
   and the square's corridor at 60%                                   3         13
   wide faces, square corridor at 60% only        2    2    0    1    4    5    8    0
   square corridor and ingress pocket at 60%                                    10
   square, routability-driven placement                                         16
   square corridor at 70%                                        3    18
   ============================================== ==== ==== ==== ==== ==== ==== ==== ====

On the square every trial moved the overflow rather than removing it:
relieving the corridor sent draw 3's overflow to the junction of the
ingress pocket and the spine, and relieving both sent it to the corridor's
top and the side channel. More rip-up rounds (60 to 150) did not change
the gate's count, which the incremental reroute after repair sets.

2.2 Clock tree (r157)
---------------------

Table 2.2 gives the tree-stage trials on the placed databases of wide
draws 1 to 3 and square draw 2 (clk_pix buffers from the builder, mean
insertion at ss after the stage).

.. table:: Table 2.2 Tree-stage trials (r157)

   ================================================ ========================= ======================== =====================================
   Trial                                            Buffers w1 / s2 / w2 / w3 Insertion w1 / s2 / w2 / Outcome
                                                                              w3 (ns)
   ================================================ ========================= ======================== =====================================
   release 1.7                                      1,546 / 1,240 / 1,276 /   4.72 / 4.19 / 4.69 /     w2 spread 0.382 ns
                                                    1,325                     4.76
   sink slew 135 ps (applied at ss)                 2,558 / 2,279 / 2,322 /   -                        18 to 24 levels
                                                    2,579
   sink slew 213 ps (135 ps scaled to ss)           -                         5.6 on w1                12 to 18 levels
   tree slew 140 ps                                 1,719 / 1,701 / 1,741 /   5.59 / 5.17 / 5.38 /     w1 over the 5.5 ns bound
                                                    1,691                     4.64
   skew bound 0.30 ns or none                       1,677 / 1,105 / 1,278 /   4.62 / 5.14 / 5.11 /     erratic
                                                    1,581                     4.24
   no region buffers                                1,623 / 1,403 / 1,650 /   5.42 / 4.64 / 5.06 /     16 to 19 levels
                                                    1,295                     5.43
   no clkbuf_16 below the root                      1,720 / 1,598 / 1,607 /   4.96 / 6.00 / 5.49 /     three of four fail
                                                    2,011                     5.62
   copies of clock gates                            1,558 / 1,148 / 1,510 /   5.02 / 4.85 / 4.70 /     80 copies, more always-clocked cells
                                                    1,428                     4.99
   clusters within 120 um                           1,893 / 1,675 / 1,751 /   4.92 / 4.90 / 4.64 /     more leaves
                                                    1,739                     4.60
   clkbuf_16 sized down where loads allow           unchanged                 4.74 / 4.20 / 4.72 /     19 to 47 cells qualify
                                                                              4.77
   32 registers within 300 um, tree held            1,173 / 867 / 1,121 /     4.34 / 4.40 / 4.35 /     leaves 200 to 240 ps at ss; routed w1
                                                    1,093                     4.80                     clk_pix -1.10 ns, s2 hold -0.047 ns
   clkbuf_8 leaves, 20 registers within 150 um      1,782 / 1,631             4.83 / 5.01              s2 stage hold -0.122 ns
   tree cells held in the stage's setup repair      as release 1.7            as release 1.7           spread 0.176 to 0.205 ns on 8 draws
   ================================================ ========================= ======================== =====================================

Only the last trial was kept. The per-step reports of wide draw 2 placed
its spread in the stage's setup repair, and with the tree's cells held
there the eight draws kept 0.176 to 0.205 ns. Holding them through the
hold and slew repairs as well took square draw 2 from 1 to 24 gcells. An
ECO step that split a clkbuf_16 leaf over the slew target was tried on
wide draw 1 and dropped: the router put antenna jumpers on six of the new
nets, and sign-off's parasitics item failed on them (6 of 38,576 loaded
nets without parasitics). No trial met the clock power, the buffer count or
the insertion derived in section 4.5 of the design specification, and
none set the builder's slew targets from the limit without deepening the
tree.

2.3 Reset (r158)
----------------

Four distributions were tried on wide draw 1 and square draw 2, and the
fourth on every draw. Table 2.3 gives sign-off's shift path at 10.3 ns
where sign-off ran, and the flow's own reading otherwise.

.. table:: Table 2.3 Reset trials (r158)

   ================================================= ====================== =======================================
   Trial                                             Shift path at 10.3 ns  Outcome
   ================================================= ====================== =======================================
   planned tree, synchronizer and bypass at the pin  flow +1.903 (s2)       clk_pix latency +0.8 to 1.0 ns; routed
                                                                            w1 clk_pix -6.59 ns in the ECO
   planned tree, bypass alone at the pin             +3.253 (s2)            recovery +2.297 to +0.902 ns; w1 stops
                                                                            at the tree's register spread
   planned trunk from the pin to the synchronizer    flow -0.268 (w1)       s1 25 gcells at global route
   shift path timed in placement only, 3.0 ns        +2.397 (s2), +0.536    later repairs add 17 of 31 buffers
   inside the bound                                  (w1)                   back on w1; routed w1 clk_pix -3.8 ns
   shift path timed in every layout stage, 3.0 ns    +3.419 (w1)            recovery +2.735, removal ff +0.194,
   inside the bound                                                         setup +1.221 ns; w1 18 gcells, s1
                                                                            stopped at 33
   ================================================= ====================== =======================================

The planned trees met their derived delay on placement parasitics (5.900
ns on wide draw 1 against 5.899 ns), but no stage after placement kept
them, because none of them timed the shift path, and the route stage's
repair of the case ports lifted every net's hold. The last trial times the
path in every stage and was kept, with its congestion left to the
placement fix.

3 The Integrated Flow (r159, r160)
==================================

Run ``r159`` took the integrated fixes (the layout's reset budget, the
tree held by master during the stage's setup repair, the wide block's pin
faces and the square's corridor, the tree stage's reading with ``scan_en``
at 0) through draws 1 to 4 of each outline. Table 3.1 gives the figures
that decided the next changes.

.. table:: Table 3.1 Integrated flow, first form (r159)

   ======================================== ======== ======== ======== ========
   Figure                                   Draw 1   Draw 2   Draw 3   Draw 4
   ======================================== ======== ======== ======== ========
   wide, gcells over capacity               4        0        4        2
   wide, routed clk_pix, flow (ns)          +1.279   +1.187   +0.844   +0.633
   wide, reset bound path, shift (ns)       +4.253   +4.415   +3.940   +4.066
   wide, hold, ff (ns)                      +0.040   -0.001   +0.024   +0.050
   wide, clock power, tt (mW)               16.05    15.77    16.40    14.58
   square, gcells over capacity             13       2        14       14
   square, routed clk_pix, flow (ns)        +1.146   +0.946   +1.195   +1.038
   ======================================== ======== ======== ======== ========

The reset budget met its aim on every draw that sign-off read (+3.9 to
+4.4 ns at 10.3 ns, recovery +3.3 to +3.8 ns, removal at ff +0.061 ns or
more). Wide draw 2 missed hold at ff by 1.2 ps at a scan hop into
``u_egress.fifo_data[82]``, which the flow read at +0.032 ns after
repairing to 0.06 ns, so the ECO's hold margin became 0.09 ns. The review
of section 7 of the Design Review found that holding the tree by master
also held 705 cells that are no tree cells, among them 79 of the reset
trees, so only the buffers reached from the clock pins are now held, and
that the ``test_mode`` diode had moved to its port buffer, so the bypass
select pins now get it. Sign-off of square draw 3 had failed for want of
disk space and was run again in ``r161``.

The square's corridor alone left 13 to 14 gcells on three draws once the
reset budget changed its placement. Of the 286 nets in the overflowed
gcells of draw 4, 232 are setup repair's inverter chains and 3 belong to
the reset tree. Table 3.2 gives the square's placement trials with the
integrated flow (run ``r160``).

.. table:: Table 3.2 Square placement trials with the integrated flow (r160)

   ============================================== ==== ==== ==== ====
   Trial                                          s1   s2   s3   s4
   ============================================== ==== ==== ==== ====
   corridor at 60% (``r159``)                     13   2    14   14
   pin faces and corridor at 60%                  3    3    5    17
   pin faces at 40%, corridor at 60%              15        13   22
   corridor at 50%                                14        6    13
   neither                                        15   25   13
   ============================================== ==== ==== ==== ====

Pin faces and corridor at 60% were kept for the square.

4 The Flow of Release 1.8 on Every Draw (r161)
==============================================

Run ``r161`` is the committed flow, built by ``make draws`` and judged by
``make draw-signoff`` and ``make draw-table``. Tables 4.1 and 4.2 give
every draw of each outline, with the targets beside them.

.. table:: Table 4.1 Wide block, release 1.8 draws (r161)

   ======================================== ======== ======== ======== ======== =============
   Figure                                   Draw 1   Draw 2   Draw 3   Draw 4   Target
   ======================================== ======== ======== ======== ======== =============
   global route, gcells over capacity       1        1        4        1        5, committed 1
   tree stage, insertion at ss (ns)         4.282    5.446    5.483    5.321    4.20 +/- 0.15
   tree stage, register spread (ns)         0.162    0.169    0.144    0.153    0.30
   tree stage, worst SRAM pin offset (ns)   0.099    0.105    0.136    0.125    0.25
   tree buffers                             1,578    1,539    1,692    1,606    1,077 +/- 5%
   routed clk_pix, flow (ns)                +1.090   +0.695   +0.563   +1.035   +0.577
   routed clk_fab, flow (ns)                +1.444   +1.059   +1.032   +1.325
   synthesis minus routed (ns)              -1.025   -0.629   -0.497   -0.969
   placement minus routed (ns)              -0.026   +0.882   +0.572   +0.190
   tree stage minus routed (ns)             +0.097   +0.158   +0.202   +0.094
   setup, func (ns)                         +1.183   +0.806   +0.668   +1.184   0
   setup, shift (ns)                        +4.439   +4.289   +4.431   +3.840   0
   reset bound path, shift (ns)             +4.776   +4.369   +3.712   +3.760   +3.0
   reset bound path, shift, 60 fps (ns)     +5.576   +5.169   +4.512   +4.560   +3.8
   recovery, func, ss (ns)                  +4.091   +3.502   +3.180   +3.140   0
   removal, func, ff / tt (ns)              +0.133   +0.180   +0.124   +0.124   0
                                            / +0.219 / +0.290 / +0.211 / +0.193
   hold, func, ff / tt (ns)                 +0.062   +0.060   +0.053   +0.050   0
                                            / +0.141 / +0.132 / +0.111 / +0.121
   register clock slew, tt (ps)             126.6    134.5    106.6    132.0    135
   clock power, tt (mW)                     15.93    16.31    17.02    16.15    14.05
   total power, tt (mW)                     131.5    131.9    132.8    131.7    132.0
   ======================================== ======== ======== ======== ======== =============

.. table:: Table 4.2 Square, release 1.8 draws (r161)

   ======================================== ======== ======== ======== ======== =============
   Figure                                   Draw 1   Draw 2   Draw 3   Draw 4   Target
   ======================================== ======== ======== ======== ======== =============
   global route, gcells over capacity       4        10       9        5        5, committed 1
   tree stage, insertion at ss (ns)         4.772    4.671    5.149    5.112    4.26 +/- 0.15
   tree stage, register spread (ns)         0.243    0.178    0.249    0.295    0.30
   tree stage, worst SRAM pin offset (ns)   0.148    0.119    0.183    0.121    0.25
   tree buffers                             1,371    1,181    1,416    1,406    1,045 +/- 5%
   routed clk_pix, flow (ns)                +0.682   +1.257   +1.254   +0.852   +0.975
   routed clk_fab, flow (ns)                +1.238   +1.403   +1.129   +1.135
   synthesis minus routed (ns)              -0.616   -1.192   -1.188   -0.786
   placement minus routed (ns)              +0.333   +0.149   +1.019   +1.001
   tree stage minus routed (ns)             -0.207   -0.013   -0.149   -0.151
   setup, func (ns)                         +0.818   +1.389   +1.208   +0.973   0
   setup, shift (ns)                        +4.289   +3.430   +4.333   +3.987   0
   reset bound path, shift (ns)             +4.467   +3.481   +4.202   +4.500   +3.0
   reset bound path, shift, 60 fps (ns)     +5.267   +4.281   +5.002   +5.300   +3.8
   recovery, func, ss (ns)                  +3.836   +3.110   +3.510   +3.844   0
   removal, func, ff / tt (ns)              +0.196   +0.156   +0.153   +0.127   0
                                            / +0.324 / +0.261 / +0.264 / +0.225
   hold, func, ff / tt (ns)                 +0.049   +0.048   +0.069   +0.059   0
                                            / +0.113 / +0.108 / +0.146 / +0.110
   register clock slew, tt (ps)             119.4    155.8    129.5    110.9    135
   clock power, tt (mW)                     15.27    14.25    15.68    15.78    11.6
   total power, tt (mW)                     131.0    129.8    131.4    131.5    130.3
   ======================================== ======== ======== ======== ======== =============

The 60 fps shift path is the 72 fps figure plus 0.8 ns on every draw, as
the sign-off items at 60 fps read (``signoff-items-60``), since only the
bound moves. Square draw 2 fails sign-off's clock slew: four pins of
``u_egress_fifo.u_sync_read_gray.stage1`` read 155.8 ps at tt behind one
clkbuf_16 leaf, which the ECO cannot size further (``make tree-trace``:
4 pins over 135 ps, driver class "largest"). The tree stage read 125.8 ps
on that draw, so routing added the rest.

The wide block's committed draw stays draw 1: one gcell, the best routed
figure and the least total power. The square commits draw 3: draw 2
fails sign-off, and draws 1 and 4 route clk_pix under +0.975 ns.

Stage margins were refitted to the four draws of each outline. The tree
stage, read with ``scan_en`` at 0, now ranges over 0.11 ns (wide) and 0.19
ns (square), and synthesis fits all four draws of each. Placement ranges
over 0.91 and 0.87 ns, so its margin fits draws 1, 3 and 4 of the wide
block and draws 3 and 4 of the square, the committed draws among them. Synthesis reads the same on every
draw, so its residual range is that of the routed figure, 0.53 and 0.58
ns, over the 0.5 ns aimed at. The draws' worst paths differ: on wide draw
3 the gather's ``tok_cand`` to the refiner's ``cross_b_high_1``, on wide
draw 4 in ``r159`` the ingress input ``s_axis_tvalid`` to
``u_ingress.accept_row``, whose budget counts from the mean clock arrival
while the ingress registers by the ``clk_pix`` pin are clocked 0.7 to
0.8 ns earlier.

The tree came out larger than on release 1.7 on every draw (1,539 to
1,692 buffers wide against 1,292 to 1,562), with its insertion spread over
1.2 ns of draws, and its clock power higher (15.9 to 17.0 mW wide against
14.5 to 16.3 mW). The trace of section 1.1 gives the cause of the tree's
size, the FIFO entry subtree that every branch is balanced to, and no
trial of ``r157`` moved it. Why the held tree and the new placement grew
it further was not traced.

Table 4.3 gives the hold buffers of each draw by the class of the ends
they serve (``make hold-classes``). The ECO's hold margin of 0.09 ns put
in most of the functional ones.

.. table:: Table 4.3 Hold buffers by class (r161)

   ============== ======== ====== ============== ========= ========= ==========  =====
   Draw           Scan hop FIFO   Synchronizer   Port path SRAM pin  Functional  All
   ============== ======== ====== ============== ========= ========= ==========  =====
   wide 1         140      2      0              47        0         230         419
   wide 2         88       0      0              206       0         217         511
   wide 3         124      0      0              209       3         210         546
   square 1       118      0      1              69        0         2           190
   square 2       75       0      0              113       0         35          223
   square 3       100      0      1              158       6         139         404
   ============== ======== ====== ============== ========= ========= ==========  =====

Draws 4 of both outlines were not classed in time. On ``r144`` the wide
block held 159 (26 scan, 107 port, 24 functional, 2 other) and on ``r151``
the square 164.

5 Sign-off of the Committed Draws (r162)
========================================

Run ``r162`` ran every check of the four configurations on the committed
draws, wide draw 1 (``build/ofu_draw1``) and square draw 3
(``build/ofu_sq_draw3``), and recorded their figures. Each ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with these lines among the items (72 fps)::

   recovery/shift/ss_100C_1v60  4.776 ns, rst_pix_n to u_vtrack_v.u_sram_hi.read_hold/SET_B
   slew/func/tt_025C_1v80       126.59 ps (at most 150), u_egress_fifo.g_entry[26].word[43]/CLK
   ir drop/VPWR                 0.39678 % (at most 3), 7.14 mV at u_vtrack_dr.u_sram_lo.u_macro
   figures: power_mw=131.54 setup_slack_ns=1.1829 hold_slack_ns=0.062214 wire_length_um=2.2402e+06

Table 5.1 gives the committed draws against release 1.7's, with ``r128``
for the tree and the reset. Figures are at 72 fps, 60 fps in brackets.

.. table:: Table 5.1 Committed draws against release 1.7 (r162, r161)

   ================================== =================== =================== =================== =================== ==========
   Figure                             Wide, r144          Wide, r162          Square, r151        Square, r162        r128
   ================================== =================== =================== =================== =================== ==========
   setup, func, clk_pix (ns)          +0.702 (+2.514)     +1.183 (+2.537)     +1.127 (+2.351)     +1.323 (+2.490)     +1.089
   setup, func, clk_fab (ns)          +1.065              +1.612              +0.946              +1.208              +1.123
   hold, ff, clk_pix / clk_fab (ns)   +0.027 / +0.137     +0.062 / +0.142     +0.019 / +0.137     +0.069 / +0.126     +0.070
   hold, tt, clk_pix / clk_fab (ns)   +0.092 / +0.258     +0.141 / +0.262     +0.051 / +0.255     +0.146 / +0.237     +0.147
   reset bound path, shift (ns)       +0.507 (+1.307)     +4.776 (+5.576)     +1.923 (+2.723)     +4.202 (+5.002)     +2.235
   recovery, func, ss (ns)            +1.788              +4.091              +2.297              +3.510
   removal, ff / tt (ns)              +0.073 / +0.131     +0.133 / +0.219     +0.092 / +0.152     +0.153 / +0.264
   tree stage insertion at ss (ns)    4.718               4.282               4.187               5.149               4.790
   tree buffers                       1,562               1,578               1,261               1,416               1,219
   register clock slew, tt (ps)       145.5               126.6               107.0               129.5               135.3
   clock power, tt (mW)               16.26 (13.60)       15.93 (13.60)       14.69               15.68 (13.34)       14.05
   total power, tt (mW)               132.0 (111.0)       131.5 (110.6)       130.3 (109.5)       131.4 (110.5)       129.7
   IR drop, worst rail                0.40% (0.34%)       0.40% (0.33%)       0.28% (0.23%)       0.28% (0.23%)
   hold buffers                       159                 419                 164                 404
   global route, gcells               8                   1                   1                   9
   wirelength (um)                    2,265,832           2,240,200           -                   2,248,100
   cells routed, spares apart         39,389              38,826              38,463              40,367
   utilization, die                   44.84%, 3,641,470   same floorplan      44.79%, 3,630,482   same floorplan
   ================================== =================== =================== =================== =================== ==========

The reset path moves by +4.3 and +2.3 ns, because every stage now times
it. Setup rises on both: the wide block loses the buffering detour of
``u_window.exit_last`` (section 1.3), and the square's draw 3 routes
better than draw 2. Hold rises with the ECO's margin, and so do the hold
buffers, 419 and 404 against 159 and 164, most of them functional (230 on
the wide block) and scan hops. Clock slew drops on the wide block, whose
148 ps leaf of ``r144`` is gone, and rises by 22.5 ps on the square with
its change of draw. Clock power falls 0.33 mW on the wide block and rises
0.99 mW on the square, whose tree grew by 155 buffers; total power follows
it. The square's committed draw leaves 9 gcells at global route against 1,
the cost of its change of draw. Census classes of the committed draws:
wide 14,307 logic, 9,269 scan flops, 1,593 tree cells, 419 hold buffers,
9,924 setup repair, 695 slew repair, 239 port buffers, 2,196 diodes, 1,244
spares; square 14,114, 9,269, 1,423, 404, 11,267, 973, 234, 2,499 and
1,243 (``make census``). The floorplans did not change, so die,
utilization, spare plan and spare reach are release 1.7's, and the wide
block stays the spare-cell base.

The clk_pix and clk_fab wires of the wide block's committed draw are in
``runs/tree_r161.png`` and those of ``r144`` in ``runs/tree_r144.png``
(``flow/picture.tcl`` with ``OFU_PICTURE_CLOCK=1`` on each routed DEF), and
the routed blocks of both outlines in ``doc/ofu_layout.png`` and
``doc/ofu_sq_layout.png`` (``OFU_PICTURE_NETS=1``, run ``r161``). Both
trees fan out from the spine's region buffers to the leaves along the
south channel's FIFO rows; the new one has 16 more buffers.

6 The Metal-Only ECO Method
===========================

The method of the Flow Set-up, section 7, touches no clock tree cell and
no reset buffer, and its spares keep their ties: a spare register is a
leaf sink of clk_pix with its reset pin tied high. What in it depends on
the tree or the reset buffers is the change's timing session, which reads
the sign-off modes, and a change that gives a spare a reset, which
lengthens the reset tree that the layout now times in shift. Both still
hold on the new base, and the Flow Set-up says so. Release 1.6's worked
example stays at its commit and was not run again.

7 Release Runs (r163 to r166)
=============================

Run ``r163`` ran ``make signoff`` on a clean checkout of commit 52975fd
with the lock beside it, in 54 minutes. It rebuilt routed DEFs equal to
those of the committed draws of ``r161`` (``11810d68d1e4ab43`` wide,
``bfcf76638767e083`` square), and the four configurations ended SIGNOFF
PASS with 30 checks each, the record item among them. The own checks
passed but for the listed ones (mutant 113's FIFO tasks ran out of time,
the per-net RC correlation read 79.7% and 77.7%) and one that was not:
the square's placement margin of 0.24 ns, fitted to draws 1 and 2 before
draw 3 was committed, left the committed draw 0.779 ns off::

   placement     +2.273     0.24    +2.033  +0.779  miss

Commit e80383f sets it to 0.86 ns (draws 3 and 4 fit), and run ``r166``
repeated ``make signoff`` on a clean checkout of that commit, the release
commit: the same DEFs, four times SIGNOFF PASS with 30 checks, and every
own check passing but the two listed ones. ``r164`` ran ``signoff run signoff/ofu_72fps.toml --release`` in
the checkout of ``r163``, whose sign-off inputs equal the release
commit's, and ``r165`` ran CI on 52975fd; the Release Notes give their
verdicts. Routed, the clk_pix register mean at ss is 4.440 ns on the wide
block and 5.265 ns on the square (``make clock-report``), against 4.908
and 4.309 ns on ``r144`` and ``r151``.

8 Not Met and Not Checked
=========================

- Clock power on every draw (15.93 to 17.02 mW wide against 14.05 mW, and
  14.25 to 15.78 mW square against the derived 11.6 mW), the tree's size
  and insertion against the derived figures, and the builder's slew aims
  set from the limit: missed, with the trials of ``r157``.
- Register clock slew on square draw 2, 155.8 ps, over sign-off's 150 ps
  behind a clkbuf_16 leaf that the ECO cannot size.
- Global route on the square: 10 and 9 gcells on draws 2 and 3, the
  committed one among them, against 5 and 1.
- Routed clk_pix under the floor on wide draw 3 (+0.563 ns) and square
  draws 1 and 4 (+0.682 and +0.852 ns).
- Total power over release 1.7's on wide draw 3 and square draws 1, 3 and
  4, and hold buffers 2.5 times release 1.7's on the committed draws.
- One set of stage margins fits every draw at synthesis and at the tree
  stage, but not at placement, and synthesis ranges over 0.53 and 0.58 ns.
- Why the tree grew against release 1.7 with the held tree and the new
  placement was not traced, nor the placement reading's paths, nor the
  clock gates' CLK slew of 197 to 218 ps at tt that the review read.
- Hold buffers of both outlines' draw 4 were not classed. Sign-off's
  items other than timing, clocks and power ran on the committed draws
  only.
- ``signoff/pending`` lists each miss with its figure, cause and attempts.
