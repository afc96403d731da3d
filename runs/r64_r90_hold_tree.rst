=====================================================
Runs r64 to r90: Hold Buffers, ECO and the Clock Tree
=====================================================

1 Starting Point
================

Release 1.1 (``r62``, draw 3) routed 41,530 cells against 23,479 at
synthesis, 4,517 of them hold buffers. Its clk_pix tree took 5.22 ns at
ss_100C_1v60 with 13 to 15 cells a path, against about 3.4 ns that the
sinks need, and its ECO changed 2,588 cells. On draw 1 the same ECO had
changed 2,072 cells and ended clk_pix at -4.682 ns (``r58``). Every run
below starts from the synthesized netlist of ``r62`` (23,479 cells) unless
it says otherwise, and a draw is the placer's seed.

2 Hold Buffers (r62, r66 to r90)
================================

``scripts/hold_classes.tcl`` (``make hold-classes``) follows every hold
buffer of a routed block to the ends that it serves and back to its start,
classes the chain by those ends, and gives the clock paths from the last
common pin at ff_n40C_1v95. ``scripts/cell_census.py`` counts the cells by
function. On ``r62`` the stage logs and the DEFs of each stage give the
stage at which each buffer came in.

Table 2.1 gives the classes of ``r62``. Scan hops between FIFO entries
carry about 3,190 of the buffers, because neighbours on a chain belong to
different entries, whose gates share the clock path only above the gates
(median skew 0.116 ns, and about 0.115 ns of derate on the unshared paths).

.. list-table:: Table 2.1 Hold buffers by class, r62 (ns at ff_n40C_1v95)
   :header-rows: 1

   * - Class
     - Buffers
     - Ends
     - Least slack
     - Unshared clock path, mean / largest
     - Skew, mean
     - Derate share, mean
   * - scan hop
     - 3,775
     - 2,639
     - 0.143
     - 2.299 / 3.009
     - 0.128
     - 0.115
   * - FIFO entry
     - 160
     - 1,773
     - 0.183
     - 2.940 / 3.016
     - 0.247
     - 0.147
   * - synchronizer
     - 7
     - 108
     - 0.115
     - 0.627 / 2.431
     - 0.038
     - 0.031
   * - port path
     - 14
     - 10
     - 0.193
     - 2.687 / 2.902
     - 0.114
     - 0.134
   * - SRAM pin
     - 10
     - 14
     - 0.225
     - 2.904 / 2.977
     - 0.211
     - 0.145
   * - functional
     - 551
     - 416
     - 0.156
     - 1.945 / 2.896
     - 0.101
     - 0.097

The ends' least slack is 0.115 ns or more in every class, far above the
stages' margins of 0.05 to 0.10 ns. The ECO's log shows the cause::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.028 |  -0.029 | ...
   final |     114 |    2281 |            0 |    +0.3% |   0.113 |   0.000 | ...
   [INFO RSZ-0032] Inserted 2281 hold buffers.

Two ends lay under the margin, and the repair inserted 2,281 buffers,
because it also pads the ends that meet the margin narrowly. Global route
had inserted 1,698 (1,675 of them with no end under its margin) and the
tree stage 538. The hold repair now goes through ``repair_hold``, whose
tools' hook repairs only the ends under a stage's margin. The margins are
0 at the tree stage (placement parasitics), 0.08 ns at global route and
0.06 ns at the ECO, and hold is repaired at ff_n40C_1v95 and tt_025C_1v80
(section 3 gives why; ``flow/settings_back.tcl`` the reasons). On ``r70``,
with 0.03 ns at the ECO and two corners, the block held 143 hold buffers.

Table 2.2 gives the classes of the final run ``r89`` (draw 3, as ``r62``)
at ff_n40C_1v95, by the stage that inserted each buffer.

.. list-table:: Table 2.2 Hold buffers by class and stage, r89
   :header-rows: 1

   * - Class
     - Tree
     - Global route
     - ECO
     - Total (r62)
     - Least slack (ns)
     - Unshared clock path, mean (ns)
   * - scan hop
     - 0
     - 109
     - 16
     - 125 (3,775)
     - 0.067
     - 2.555
   * - FIFO entry
     - 0
     - 15
     - 1
     - 16 (160)
     - 0.104
     - 2.935
   * - synchronizer
     - 0
     - 2
     - 0
     - 2 (7)
     - 0.118
     - 1.201
   * - port path
     - 76
     - 1
     - 2
     - 79 (14)
     - 0.106
     - 1.173
   * - SRAM pin
     - 0
     - 0
     - 0
     - 0 (10)
     - -
     - -
   * - functional
     - 0
     - 20
     - 0
     - 20 (551)
     - 0.083
     - 2.125
   * - all
     - 76
     - 147
     - 19
     - 242 (4,517)
     -
     -

The port paths are the one class that grew, from 14 to 79, because the
flow now repairs port hold against minimum delays 0.10 ns below sign-off's
(section 3). The unshared clock paths are unchanged (2.6 to 2.9 ns on scan
hops and FIFO entries at their largest), since the tree is unchanged. Over
draws 1 to 5 of the final flow (``r90``) the block held 253, 214, 242, 209
and 598 hold buffers, at most 13% of ``r62``'s, with hold met at both fast
corners in the flow and, on ``r89``, at sign-off in both modes (+0.0346 ns
at ff_n40C_1v95, +0.0642 ns at tt_025C_1v80). A scan order that keeps a
clock gate's flops together on a chain (``r67``) was tried and not kept:
the buffers were gone without it, and on draw 1, with the gate copies of
section 4, global route ended with 259 gcells over the reduced capacity
against 71 without it (``r66``).

3 ECO and Global Route (r68 to r90)
===================================

The flow of the first commits of this job ran from the floorplan to the ECO
on draws 1 to 3 (``r68``, named before the runs) and 4 to 6 (``r69``). Table 3.1 gives the
clk_pix setup WNS and TNS at each stage (ss_100C_1v60; placement and tree
on placement parasitics, global route on its own, route and ECO
extracted), the gcells over the reduced capacity, the cells that the ECO
changed, clk_fab's routed WNS, the worst hold of both clocks at
ff_n40C_1v95 and the hold buffers. TNS was 0 at every stage of every
draw. Run ``r70`` is ``make`` on draw 3 and equals draw 3 of ``r68``
(same routed DEF).

.. list-table:: Table 3.1 Draws of the first flow of this job (ns)
   :header-rows: 1

   * - Draw
     - Placement
     - Tree
     - Global route
     - Route
     - ECO
     - Overflow
     - ECO cells
     - clk_fab
     - Hold
     - Hold buffers
   * - 1
     - +1.558
     - +1.637
     - +1.194
     - +1.427
     - +0.120
     - 10
     - 179
     - +1.770
     - +0.040
     - 164
   * - 2
     - +1.311
     - +1.494
     - +1.090
     - +1.552
     - +1.543
     - 0
     - 8
     - +1.471
     - +0.046
     - 64
   * - 3
     - +1.513
     - +1.627
     - +1.291
     - +1.945
     - +1.933
     - 6
     - 26
     - +1.383
     - +0.037
     - 143
   * - 4
     - +1.671
     - +1.962
     - +1.741
     - +2.057
     - +2.048
     - 1
     - 64
     - +1.816
     - +0.056
     - 111
   * - 5
     - +1.709
     - +1.776
     - +1.197
     - +1.629
     - +1.599
     - 1
     - 9
     - +1.303
     - +0.032
     - 445
   * - 6
     - +1.628
     - +1.891
     - +0.876
     - +1.493
     - +1.472
     - 2
     - 29
     - +1.528
     - +0.039
     - 173

The ECO's first round changed 8 to 179 cells against 2,588 on ``r62``, with
setup and hold met on both clocks on all six draws. That count left out
the routed repair's rounds and the ECO's antenna diodes, 1,373 of them on
draw 3 (counted on ``r72``), which the ECO's report now includes. Draw 1
is the weak one: its ECO round of 179 cells rerouted 331 nets, and a
rerouted clk_pix net took 1.31 ns (+1.427 to +0.120 ns), which the
router's later rounds did not win back. These draws were judged by the
flow's reports alone.

Run ``r66`` had the ECO's slew margin at 30%. Its repair buffered 145
nets, and on draw 3 one chain of those buffers on the FIFO's read
multiplexer (``u_egress_fifo.out_data[1]``) cost clk_fab 3.7 ns::

   -0.659   11.545   library setup time
           -2.354   slack (VIOLATED)

At 10% the ECO buffered 8 nets on draw 3.

Sign-off on the draws (r71 to r86)
----------------------------------

Run ``r70`` failed sign-off's slew check on ``test_mode`` alone, with 7
pins over the 0.5 ns limit and the worst at 0.6465 ns on
``u_reset_sync_pix.u_bypass/S``. The flow read 0.051 ns there, because the
timer carries no slew on a net held constant, and the ECO's repair of the
port's nets under case analysis buffered them without seeing their slew.
From ``r71`` on, sign-off's slew and slack checks (``signoff run --only
electrical,slack``) judged the draws of each run, and each run answers a
miss of the one before. Table 3.2 gives them. Each run repeats the draws
from the synthesized netlist. A dash marks a draw that sign-off
did not judge.

.. list-table:: Table 3.2 Sign-off's slew and slack checks over draws 1 to 3 (r71 to r86)
   :header-rows: 1

   * - Run
     - Change
     - Draw 1
     - Draw 2
     - Draw 3
   * - ``r71``
     - ``test_mode``'s case value lifted for the whole ECO slew repair
     - 300 ECO cells, clk_pix -1.242 ns (flow)
     - flow only
     - flow only
   * - ``r72``
     - only the port's nets repaired with the case lifted, every other net
       held, at global route and ahead of the ECO
     - pass (setup +0.621)
     - pass
     - pass (setup +1.408, hold +0.010)
   * - ``r73``
     - ``r72`` without the ECO's first slew round
     - slew 0.6279 ns
     - -
     - slew 0.5919 ns
   * - ``r74``
     - ``r72`` with the antenna repair on the detailed routes, before the
       ECO
     - slew 0.5204 ns on a new ``test_mode`` buffer
     - pass
     - pass
   * - ``r75``
     - ``r74`` with slew repair at global route
     - 62 gcells over, stopped
     - -
     - clk_pix 0.56 ns lower
   * - ``r76``
     - ``r74`` with the port's nets repaired to 40%
     - slew 0.8824 ns on ``test_mode``, hold -0.0029 ns at tt
     - pass
     - pass (hold +0.002)
   * - ``r77``
     - port's nets checked again on extracted wires after the routed repair
     - slew 0.5171 ns, hold -0.0216 ns at tt into an SRAM address pin
     - pass
     - pass (hold +0.008)
   * - ``r78``
     - hold repaired and judged at tt_025C_1v80 as well
     - slew 0.5441 ns
     - pass
     - hold -0.0156 ns on ``s_axis_tdata[52]`` (ff)
   * - ``r79``
     - flow-only port minimum delays 0.10 ns lower, ECO slew margin 20%
     - hold -0.0099 ns at tt (scan hop)
     - pass
     - pass (hold +0.007, flow +0.045)
   * - ``r80``
     - ECO hold margin 0.06 ns
     - slew 1.027 ns behind a buffer of the routed repair
     - pass
     - slew 0.5051 ns behind four diodes of the ECO
   * - ``r81``
     - last slew passes on extracted wires, to 20%
     - clk_pix -7.107 ns (flow)
     - pass
     - pass
   * - ``r82``
     - as ``r81``, with setup repair in each pass, three passes or one
     - clk_pix -3.459 or -2.138 ns (flow)
     - -
     - -
   * - ``r83``
     - last passes to 10%
     - 497 ECO cells, slew 0.7708 ns
     - pass
     - slew 0.5051 ns
   * - ``r84``
     - last passes to 15%
     - clk_pix -2.911 ns (flow)
     - pass
     - slew 0.5051 ns
   * - ``r85``
     - routed repair after the ECO's antenna round, last pass on the port's
       nets only
     - 498 ECO cells, slew 0.5502 ns
     - pass
     - slew 0.5051 ns
   * - ``r86``
     - ``r85`` with one last pass on slew and the port's nets, to 20%
     - 731 ECO cells, clk_pix -1.710 ns, 26 pins over
     - pass
     - pass (setup +1.338, hold +0.035)

Three causes lie behind the misses. First, the flow reads less slew than
sign-off on long nets: on draw 3 of ``r83`` the flow read 0.4187 ns where
sign-off read 0.5051 ns (a 460 um net with four diodes), 21% more, so the
ECO now works to 20% inside the limit. Second, sign-off times hold at
tt_025C_1v80 too, where a late SRAM clock pin costs most because the SRAM
views are typical only, and it picks each port budget's reference register
at one corner, where the flow picks it over all of its corners; the flow
now repairs hold at the typical corner and against port minimum delays
0.10 ns lower, and the ECO's hold margin is 0.06 ns (sign-off read up to
37 ps below the flow at ff and 31 ps at tt on ``r79``). Third, the routed
repair leaves pins over its margin, and sees no slew on the case-held
nets. The ECO therefore ends with one pass on extracted wires.

Draw 1 is the draw that misses. Its upper row channel is the most crowded
of the three (8 gcells over the reduced capacity), its routes detour up to
2.9 times their half-perimeter (``net973`` on ``r76``: 1,784.8 um of
wire for 613.3 um), and every repair there reroutes more nets through the
same gcells. Further passes made it worse (``r81``, ``r82``, ``r84``), and
without the last pass draw 3 fails sign-off (``r85``). The committed flow
keeps the last pass, so draw 1 stays a listed miss.

Final flow (r86, r88, r90)
--------------------------

Table 3.3 gives draws 1 to 5 of the committed flow (``r90``; draws 1 to 3
named before the runs, the pinned draw 3 equal to ``r86`` and ``r89``):
the clk_pix setup WNS at ss_100C_1v60 after each stage, the gcells over
the reduced capacity, the cells that the whole ECO stage changed (new,
resized and moved, with its diodes apart), the routed WNS of both clocks
and the worst hold over both clocks at ff_n40C_1v95 and tt_025C_1v80. TNS
was 0 at every stage of every draw but draw 1's ECO (-6.367 ns).

.. list-table:: Table 3.3 Draws of the committed flow (r90, ns)
   :header-rows: 1

   * - Draw
     - Placement
     - Tree
     - Global route
     - Route
     - ECO (clk_pix)
     - clk_fab
     - Hold
     - Overflow
     - ECO cells (diodes)
   * - 1
     - +1.558
     - +1.263
     - +1.089
     - +1.397
     - -1.823
     - +1.233
     - +0.057
     - 8
     - 731 (30)
   * - 2
     - +1.311
     - +1.678
     - +1.446
     - +1.665
     - +1.666
     - +1.510
     - +0.062
     - 4
     - 36 (6)
   * - 3
     - +1.513
     - +1.942
     - +1.152
     - +1.539
     - +1.540
     - +1.324
     - +0.061
     - 9
     - 216 (9)
   * - 4
     - +1.671
     - +1.980
     - +1.520
     - +1.823
     - +1.820
     - +1.785
     - +0.061
     - 0
     - 124 (13)
   * - 5
     - +1.709
     - +1.975
     - +1.147
     - +1.607
     - +1.607
     - +1.544
     - +0.061
     - 1
     - 79 (8)

Draws 2 to 5 end the ECO with 36 to 216 cells changed and setup and hold
met on both clocks, and sign-off's slew and slack checks pass on draws 2
and 3 (``r86``; draw 3 also in full on ``r89``). Draw 1 misses both
figures of the job: its ECO changes 731 cells, ends clk_pix at -1.823 ns
in the flow's report (-1.710 ns at sign-off on ``r86``) and leaves 26 pins
over the slew limit, for the cause given above. Only draw 4 reached zero
gcells over the reduced capacity, so the global-route gate stays at 20
and the row in ``signoff/pending`` keeps its figures.

4 Clock Tree (r64, r65, r87)
============================

On ``r62`` each egress FIFO entry gate clocked 98 registers in a box of
1,540 to 1,770 um by 272 to 354 um, and the refiner's work gates
registers over 1.3 mm of the south channel. Two fixes were judged at the
tree stage of draw 3 (``r64``): a gate per 14-bit slice of each entry in
the RTL (224 gates), and a flow step that copies any gate whose registers
span more than 300 um and gives each copy the registers of one part of
the box (404 copies on the RTL of ``r62``, 152 with the slices). Both work
as meant: an entry part then takes one leaf level under its gate, against
four to six before. Table 4.1 gives the mean insertion delay.

.. list-table:: Table 4.1 clk_pix insertion delay at the tree stage, draw 3 (r64)
   :header-rows: 1

   * - Change
     - Mean (ns)
     - Spread (ns)
   * - none (``r61``, as ``r62``)
     - 5.04
     - -
   * - gate per slice (RTL)
     - 5.28
     - 0.17
   * - gates copied by the builder
     - 5.16
     - 0.19
   * - gates copied by location, 300 um
     - 5.18
     - 0.31
   * - gate per slice and gates copied by location
     - 4.46
     - 0.22
   * - as above, egress pins under one macro column
     - 4.76
     - 0.31

Table 4.2 gives the same changes over three draws, with and without the
region buffers and at a cluster diameter of 300 um, and with the clock pin
moved over the channel between the first two macro columns (``r65``).

.. list-table:: Table 4.2 clk_pix insertion delay over draws 1 to 3 (r65, ns)
   :header-rows: 1

   * - Tree
     - Draw 1
     - Draw 2
     - Draw 3
   * - region buffers, 200 um clusters
     - 5.67
     - 4.19
     - 4.46
   * - no region buffers, 300 um clusters
     - 6.15
     - 4.31
     - 3.85
   * - region buffers, 300 um clusters
     - 4.61
     - 5.26
     - 4.90
   * - no region buffers, 200 um clusters
     - 4.36
     - 3.80
     - 5.99
   * - region buffers, 200 um clusters, clock pin moved
     - 4.14
     - 5.60
     - 4.98

The insertion delay moves by up to 2.2 ns from one draw to the next and
from one setting to the next, and no change lowers it on all draws. The
trees' paths give the cause. With the gates copied, the register with the
fewest single-fanout buffers on draw 2 (4.36 ns) reaches its region buffer
through nine buffers that step 80 to 700 um back and forth across the
spine (4.46 ns there), and the farthest register of draw 1 reaches the
south channel's region through seven buffers placed within 300 um of each
other. The tree builder's own upper levels, and not the gated subtrees,
set the depth, so the tree still needs about 1.8 ns more than the
derivation of the integration notes, section 3.2. The tree's slew target
moved it between 3.7 and 4.9 ns on one draw with no trend, and a larger
buffer distance made it longer. Neither the RTL slices nor the copies were
kept: they bought no insertion delay over the draws, and the copies added
404 clock gates. The final run keeps the tree of ``r62`` (5.24 ns after
routing on ``r89``, section 5), and its bound is now 5.5 ns, above the
4.36 to 5.05 ns of six draws (``r68``, ``r69``) and the 4.36 to 5.04 ns of
the final flow's five (``r90``).

A trunk of the flow's own (r87)
-------------------------------

Run ``r87`` built the upper levels by script and left the builder only
the subtrees. Each of the seven region buffers gets a clkbuf_16 branch
buffer at the clk_pix pin and a repeater every 1.5 mm (one clkbuf_16 over
2 mm left 0.59 ns of slew at its tap). The branches to the two row
channels run along the north band and down the column between the
side-data and tracker macros, because through the spine's channel mouth
draw 3 overflowed 25 to 27 gcells at global route. The registers behind
each wide clock gate are split into sections of at most 24 registers
within 300 um, each behind a clkbuf_16. The trunk and the sections are
held while the builder runs from the port (with the tap nets listed
instead, each net was balanced alone, and registers lay 1.8 to 5.5 ns from
the pin), and pads of clkbuf_4 then bring every register within 0.22 ns
of the latest, on placement parasitics. Table 4.3 gives the results.

.. list-table:: Table 4.3 Own trunk against the builder's tree (r87, ns at ss_100C_1v60)
   :header-rows: 1

   * - Draw
     - Mean, tree stage to ECO
     - Spread after ECO
     - Cells a path
     - clk_pix after ECO
     - Overflow
     - Clock pins over 150 ps at tt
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

The trunk reaches the 3.8 ns asked for on all three draws, and was not
kept. The sections of 300 um leave 569 to 669 register clock pins over
the 150 ps clock slew that sign-off allows at tt_025C_1v80 (read with the
typical Liberty on the slow extraction, so pessimistically), while
sections of 200 um or less keep the slew but overflowed draw 1 beside the
keep-out by 138 to 385 gcells, where its FIFO gates stand together. The
balance is made on placement parasitics, and routing moves the regions by
-0.15 to +0.4 ns, so the spread after the ECO is 0.52 to 0.66 ns, and on
draw 1 a path between two gates' sections misses setup by 0.872 ns. Sign-off
did not run on ``r87``. A section layout under the 32 FIFO gates and a
rebalance on extracted wires are the steps that remain.

5 Census, Tree and Power (r62, r70, r89)
========================================

Table 5.1 gives the routed netlists by function (``make census``; area at
ss_100C_1v60 from Liberty, without the SRAMs). The back end adds 13,793
cells on ``r89`` against 18,051 on ``r62``.

.. list-table:: Table 5.1 Cells by function
   :header-rows: 1

   * - Class
     - Synthesized
     - r62
     - r70
     - r89
   * - logic
     - 14,109
     - 13,449
     - 13,449
     - 13,459
   * - scan flip-flops (other flip-flops)
     - 0 (9,285)
     - 9,249 (36)
     - 9,249 (36)
     - 9,249 (36)
   * - clock gates
     - 83
     - 83
     - 83
     - 83
   * - clock tree buffers
     - 0
     - 1,570
     - 1,570
     - 1,570
   * - hold buffers
     - 0
     - 4,517
     - 143
     - 242
   * - setup repair (rebuffer, remap, clone)
     - 0
     - 9,839
     - 9,839
     - 9,864
   * - slew, capacitance and fanout repair
     - 0
     - 966
     - 762
     - 829
   * - port buffers
     - 0
     - 240
     - 240
     - 240
   * - antenna diodes and repair cells
     - 0
     - 1,525
     - 1,637
     - 1,653
   * - tie cells
     - 2
     - 47
     - 47
     - 47
   * - all but the 9 SRAMs
     - 23,479
     - 41,521
     - 37,055
     - 37,272
   * - cell area (um2)
     - 317,762
     - 509,299
     - 491,551
     - 494,134

The clk_pix tree of ``r89`` takes 5.235 ns (5.029 to 5.428 ns) with 13 to
15 cells a path: root trunk 1.131 ns, clock gates 0.299 ns, single-fanout
buffers 1.312 ns and branching levels 2.493 ns. clk_fab takes 1.450 ns
with 4 cells, trunk 0.405 ns and branching 1.045 ns (``make clock-depth``).

Table 5.2 gives the workload power at tt_025C_1v80 from sign-off's power
report. The SRAM figure is an estimate from the specification's macro
power.

.. list-table:: Table 5.2 Workload power (mW, tt_025C_1v80)
   :header-rows: 1

   * - Part
     - r62
     - r89
   * - clock network
     - 13.16
     - 13.15
   * - sequential
     - 14.86
     - 14.87
   * - combinational logic
     - 3.63
     - 3.61
   * - SRAM macros (estimate)
     - 97.94
     - 97.94
   * - total
     - 129.59
     - 129.57

The 4,275 hold buffers taken out drew almost nothing: on ``r89`` the 242
that remain draw 0.012 mW by the instance report (``cell_census.py
--power``), because they sit on scan hops and other paths that rarely
switch in the workload. The logic share is 2.8% of the total and the
clock network's 10.1%, on both runs.

6 Stage Margins and RC (r68 to r90)
===================================

With the hold buffers gone, the routed clk_pix WNS rose on draw 3 from
+1.685 to +1.933 ns, and the tree margin of release 1.1 read 0.446 ns off.
The margins were first refitted on draws 2 to 5 of ``r68`` and ``r69``,
and again when hold repair at the typical corner moved the tree stage's
figure: the final margins are the means over draws 2 and 3 of ``r86``,
synthesis -1.13, placement -0.19 and tree +0.21 ns. Draws 4 and 5
(``r88``), which the fit did not see, read within 0.292 ns, and ``r89``
within 0.192 ns. Draw 1 misses by up to 3.6 ns, because of its ECO. The
routed figure scatters by 0.3 ns over draws 2 to 5 while the synthesis
figure does not move, so a fixed margin holds only while the ECO holds.

On ``r89`` the layer RC gives a total routed capacitance of 432.38 pF
against OpenRCX's 417.41 pF at the max corner, +3.6% and within the 5%
target, and 79.1% of the nets above 10 fF lie within 15% of OpenRCX
against the 90% target, so the per-net row stays in ``signoff/pending``.

7 Final Run (r89) and Sign-off
==============================

Run ``r89`` is ``make gds views`` on the committed flow (draw 3), with a
routed DEF equal to that of draw 3 of ``r86`` and ``r90``. ``signoff run
signoff/ofu.toml --record`` on it ended::

   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        45 of 45 items passed, 98 s
   PASS  drc          3 of 3 items passed, 706 s
   figures: ... cell_area_um2=4.9413e+05 wire_length_um=2.1765e+06 power_mw=129.57
            period_ns=12.86 setup_slack_ns=1.3378 hold_slack_ns=0.034645 ...
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Its setup slack of +1.338 ns is clk_fab's
at ss_100C_1v60 (+0.901 ns on ``r62``), and hold is +0.0346 ns at
ff_n40C_1v95 (+0.107 ns on ``r62``), +0.0642 ns at tt_025C_1v80 and
+0.2515 ns at ss_100C_1v60. Of the own checks (``make checks``), the
proof, four-state, latency, scan shift, floorplan, stage margins, view
check (3.2 ps at ss, 1.3 ps at ff) and clock and port reports passed, and
the per-net RC correlation failed as listed.

8 View Check
============

The view check failed on ``r55`` and ``r57`` by 7.2 ps on the slow view's
clock-to-output arc of ``s_axis_tready``. The view writer stores the late
times in the arc without a condition and the early times in an arc with
one, and the check reads the late arc. Views written again from the kept
databases show the cause (ss, one corner a session, derates off, the port
load set to each table point in turn).

.. list-table:: Table 8.1 Late clock-to-output arc of s_axis_tready against the routed path
   :header-rows: 1

   * - Database
     - Check
     - Late arc above the path
   * - ``eh_r55`` (ECO trial on ``r55``)
     - fail
     - +7.0 ps (fall) at every load and clock slew, +7.2 ps at the check's load
   * - ``r56``
     - fail
     - +6.9 ps
   * - ``r58``
     - fail
     - +5.1 ps on ``scan_out[5]``
   * - ``r62``
     - pass
     - +5.65 ps (fall) in the table, +1.6 ps read at the check's load

The excess is the same at all loads and clock slews, lies in the
propagated clock part (0.2 ps with ideal clocks), and grows with the
clk_pix tree: 1.7 to 7.8 ps on clk_pix outputs, at most 2.9 ps on clk_fab's.
The writer's clock-tree latencies equal the session's sink latencies, and
unsetting the derates, removing the case analysis, turning pessimism removal
off or reading the SPEF differently changed none of it. The early arc lies
0.2 to 1.5 ps below the path. Whether a run fails depends on the worst
edge: on ``r62`` the rise of ``s_axis_tready`` through a clkbuf_1 has a
table with three load points, which reads about 3 ps low at the check's
load and hides the excess. The cause lies inside the view writer and has
no setting in the flow. The excess is pessimistic for the parent, so the
views are kept as written, the check's 5 ps stays, and the item is listed:
a later run can fail the check by a few picoseconds.


On ``r89`` the check passes (3.2 ps on ``scan_out[0]`` at ss_100C_1v60).
Each timing view is written in a session with its own corner alone
loaded, so the fast view carries the fast corner's clock-to-output.

9 Not Done or Unchecked
=======================

- The clk_pix tree stays at 5.24 ns against the 3.8 ns asked for. The
  trunk of ``r87`` reached 3.50 to 3.60 ns and broke the clock slew at the
  typical corner and draw 1's setup, and was not kept. Sign-off did not
  run on ``r87``, and its tt clock slew was read by an own check on the
  slow extraction.
- Draw 1 of the final flow misses the ECO figures (731 cells, -1.823 ns)
  and sign-off's slew and slack checks; the crowded channel behind it was
  not changed.
- Sign-off ran in full on ``r89`` and ``r70`` only, and its slew and slack
  checks on draws 1 to 3 of ``r71`` to ``r86``. Draws 4 and 5 and the
  draws of ``r90`` other than draw 3 were judged by the flow's reports.
- The view writer's internal cause of the excess was not found, and ``r55``
  and ``r57`` themselves could not be written again.
- The stage databases of the runs before ``r71`` are gone; their figures
  here come from the records written when they ran.
