============================================================
Runs r142 to r154: Refinement Off in the RTL, Square Outline
============================================================

Release 1.7 folds configuration bit 32 (refinement off) into the RTL,
rebuilds the wide 3:2 block from it as the new spare-cell base, and lays
out the same design in a square slot. Every figure below names its run;
timing is sign-off's at ss_100C_1v60 (setup), ff_n40C_1v95 and
tt_025C_1v80 (hold), and the wide block of release 1.6 is run ``r128``.

1 The Fold (r142)
=================

The four patches of release 1.6 (interface specification 7 hunks, RTL 10,
model 8, test 16) applied to ``doc/``, ``rtl/``, ``model/`` and ``tb/`` as
written, and no hunk had to change. ``tb/ofu_tb.sv`` equals the locked
bench byte for byte, and the folded RTL equals the patched RTL of ``r139``
file for file. Synthesis of the folded RTL gives the reference netlist of
``r139`` byte for byte, 24,660 cells against 24,749 for the RTL of release
1.6.

The change itself costs 7 cells: the register and an ``and2_1`` in the
ingress, and an inverter, two ``and2_1``, a ``nand2_1`` and an ``inv_1`` on
the refiner's pair count. Registers differ by that one register only; all
of the 89-cell drop is combinational logic (15,356 to 15,266 cells), spread
over units that the change does not touch (``scripts/synth_diff.py``).

.. list-table:: Table 1.1 Cells by unit, release 1.6 against the folded RTL (r142)
   :header-rows: 1

   * - Unit
     - Release 1.6
     - Folded
     - Change
   * - ``u_select``
     - 1,636
     - 1,598
     - -38
   * - ``u_vtrack_dl``
     - 334
     - 306
     - -28
   * - ``u_ingress``
     - 884
     - 858
     - -26
   * - ``u_gather``
     - 1,427
     - 1,405
     - -22
   * - ``u_vtrack_dr``
     - 286
     - 304
     - +18
   * - ``u_egress_fifo``
     - 6,082
     - 6,092
     - +10
   * - ``u_window``
     - 3,011
     - 3,002
     - -9
   * - ``u_refine``
     - 9,943
     - 9,944
     - +1
   * - all
     - 24,749
     - 24,660
     - -89

The two runs keep within four equations of each other until the adders
are built and part at technology mapping (-74 there). Mapping draws the
whole netlist anew once the logic changes: over eight mapping orders the
RTL of release 1.6 gave 24,524 to 24,749 cells (mean 24,661, standard
deviation 74) and the folded RTL 24,559 to 24,787 (mean 24,650, 92), so
the mean difference is -11 cells with a standard error of 42. The
release 1.6 count is the largest of its eight. Those eight-order runs used
a scratch copy of the synthesis script with the order set and are not
rebuildable from the project's files; the unit table is.

Both grades' design files hold the same twelve runs: workload, stalls,
edges, config, resets, testmode, zero_clear, and refine_on, refine_switch,
refine_reject, refine_resets and refine_zero. refine_zero replaced
refine_stalls after the review, so that the zero rule and the bit are set
together in gate simulation. refine_clear, refine_stalls, the second runs
of config and resets, zero_edges, zero_switch, zero_resets and every
further seed run as extra benches only, which gate simulation and a
``--release`` run do not see. On the recording runs (``r152``) the bench
passed 16 of 16 items at each grade, gate simulation 24 of 24, mutants 30
of 30 and 19 of 20 (as on ``r128``), and coverage 100% of lines and 99.26%
of branches (269 of 271, against 99.3% on ``r128``). The design's own checks
(``r152``, ``make design-checks``) passed the skid proof, four-state,
parked port and latency (83 cycles at 72 fps, 79 at 60 fps); mutant 113's
FIFO tasks ran out of time as before.

2 The Wide Block (r143 to r146, r150, r152)
===========================================

The folded netlist re-rolls every placement draw. Table 2.1 gives each
draw at global route (``r143``) and, where it was routed, the flow's
routed clk_pix slack (``r144``, ``r150``).

.. list-table:: Table 2.1 Draws of the wide block
   :header-rows: 1

   * - Draw
     - Overflowed gcells
     - Setup at global route (ns)
     - Routed clk_pix (ns)
     - Result
   * - 1
     - 8
     - +0.730
     - +0.677
     - committed
   * - 2
     - 11 (tree gate lifted)
     - +0.259
     - -
     - stops at the tree's register spread, 0.382 ns against 0.30
   * - 3
     - 12
     - +0.730
     - +1.171
     - passes
   * - 4
     - 16
     - +0.772
     - +1.440
     - passes

Draw 1 leaves the least overflow and is committed. Its routed DEF
(``50933e70eaa59a65``) stayed the same through the outline split, the
ECO's port-buffer step and the square's files (``r145``, ``r152``). The
stage margins are refitted to the middle of draws 1 and 3 (synthesis
-0.86, placement 0.77, tree 0.05 ns) and pass on draw 1 with +0.249,
-0.037 and +0.289 ns. Synthesis reads +0.066 ns on every draw while the
routed figure moves by 0.76 ns over draws 1, 3 and 4, so no margin fits
all three within 0.3 ns and draw 4 is held out. The paths behind that
spread were not traced.

The first sign-off of draw 1 (``r146``) failed IR because the feed
points of the 2,432.48 um die of release 1.6 lay off the 2,429.72 um die,
and record, as a new layout must. With the feed points renewed the
recording runs (``r152``) ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 2.2 gives the figures of release 1.6's base against the wide block.

.. list-table:: Table 2.2 Wide block against release 1.6 (72 fps, 60 fps in brackets)
   :header-rows: 1

   * - Figure
     - ``r128``
     - ``r144`` (``r152``)
     - Cause where it moves
   * - setup, func, clk_pix / clk_fab
     - +1.089 (+2.597) / +1.123
     - +0.702 (+2.514) / +1.065
     - the draw; worst path ``u_window.exit_last`` to the DR tracker's write data
   * - hold ff, clk_pix / clk_fab
     - +0.070 / +0.133
     - +0.027 / +0.137
     - a scan hop into ``u_vtrack_dr.u_sram_lo.read_data[31]``
   * - hold tt, clk_pix / clk_fab
     - +0.147 / +0.253
     - +0.092 / +0.258
     - the same scan hop
   * - reset bound path, shift
     - +2.235 (+3.035)
     - +0.507 (+1.307)
     - the reset from ``rst_pix_n`` passes 33 buffers against 23
   * - power, workload, tt
     - 129.7 (109.1) mW
     - 132.0 (111.0) mW
     - clock power 14.05 to 16.26 mW with 342 more tree buffers
   * - IR drop, worst rail
     - 0.39% (0.33%)
     - 0.40% (0.34%), 7.20 mV
     - -
   * - row_cycles, latency
     - 1,070 / 1,042, 83 / 79
     - same
     - -
   * - cells, synthesis / routed / spares
     - 24,749 / 38,470 / 1,244
     - 24,660 / 39,389 / 1,244
     - tree +327, setup repair +653, hold -62, antenna +59 (census)
   * - utilization, die
     - 44.92%, 3,645,606 um2
     - 44.84%, 3,641,470 um2 (2,429.72 x 1,498.72)
     - the smaller netlist
   * - clk_pix tree, mean at ss, cells a path, buffers
     - 4.790 ns, 12 to 14, 1,219
     - 4.908 ns, 12 to 13, 1,561
     - 1,046 leaves of 8.8 registers against 884 of 10.4
   * - hold buffers (functional)
     - 221 (134)
     - 159 (24)
     - the refiner's stages no longer straddle two spine branches
   * - global route
     - 1 gcell
     - 8 gcells
     - the draw
   * - wirelength
     - 2,184,668 um
     - 2,265,832 um
     - the draw and the larger tree
   * - layer RC, total / per net
     - +3.7% / 78.4%
     - +3.2% / 79.1%
     - -
   * - stage margins
     - +0.224, +0.115, +0.118
     - +0.249, -0.037, +0.289
     - refitted

The larger tree of draw 1 has smaller leaf clusters (1,046 leaves, 119 with
2 to 4 registers and 490 with 5 to 8) and more single-fanout balancing
buffers at levels 8 to 10 (184 against 71); why the tree builder made them
on this draw was not traced. Its clock slew is 145.5 ps
against the 150 ps limit (135.3 ps on ``r128``).

2.1 Functional hold buffers of release 1.6
------------------------------------------

``make hold-trace`` (``scripts/hold_trace.tcl``) ran on ``r128`` and on a
rebuild of release 1.5's commit whose routed DEF matched ``r108``'s
recorded checksum. The 134 functional hold buffers of ``r128`` all lie in
the plane refiner, and the route stage's hold repair at global route (0.08
ns margin) inserted them: 94 on ``side_word_7`` to ``side_word_8``, 23 on
``token_8`` to ``token_9`` and 20 on the stage 9 to 10 boundary, each a
plain register shift from one gated stage to the next. The tree stage hangs
each sink under a region buffer by its place, and the spine is split at
y = 551.45 um. On ``r108`` the refiner's gates stood north of that line but
one, so consecutive stages shared the tree down to a leaf. On ``r128``
five gates moved south of it, so those paths run from the middle to the
south region buffer and share only the tree's first level; the 5% derates
on the 1.4 to 1.6 ns of unshared clock path cost about 0.15 ns of hold at
ff_n40C_1v95. Two scratch placements separated the causes: draw 2 without
spares crosses the line too (0.13 ns of skew, 25 ends under the margin),
and release 1.5's draw with spares does not. The crossing follows the
draw, and the spares, fixed before placement, raise its skew from 0.13
to 0.20 ns, which turns 25 ends into 139. The slow-corner clock-net pass
changed nothing on ``r128`` (0 buffers sized, 0 nets split).

On the wide block of this release the refiner straddles the line at two
boundaries only, and the repair put 24 functional buffers in (15 on
``side_word_4``, 8 on ``token_5``); 159 in all (26 scan hops, 107 on port
paths, 103 of them at the tree stage).

2.2 Spare power
---------------

``make spare-power`` sums sign-off's instance power of the workload over
the spares and charges them the share of each clock leaf net and its
driver that their clock pins load. Table 2.3 gives it.

.. list-table:: Table 2.3 Spare cells' power at the workload (tt_025C_1v80)
   :header-rows: 1

   * - Block, grade
     - Leakage
     - Clock pins
     - Leaf tree share
     - Total, of the block
   * - ``r128``, 72 / 60 fps (run ``r141``)
     - 0.006 uW
     - 272.9 / 228.8 uW
     - 102.0 / 85.4 uW
     - 374.9 / 314.2 uW, 0.29%
   * - wide ``r152``, 72 / 60 fps
     - 0.006 uW
     - 273.0 / 228.9 uW
     - 112.0 / 93.8 uW
     - 385.0 / 322.7 uW, 0.29%
   * - square ``r152``, 72 / 60 fps
     - 0.006 uW
     - 281.5 / 236.0 uW
     - 101.9 / 85.4 uW
     - 383.5 / 321.4 uW, 0.29%

The 62 spare registers' clock pins carry nearly all of it; the tied gates,
ties and tap buffers draw only leakage. The leaf share is a lower bound.
Carried up every tree level it is 116.8 uW on ``r128``, and with each net's
wire split by pin load 499.2 uW, which puts the spares at 0.60% at most.

3 The Square Outline (r147 to r152)
===================================

Section 5.4 of the design specification sizes four arrangements before
any run (``scripts/outline_sizing.py``, which fails when none fits, as it
did for 450,000 um2 of cells). Only the west spine with the side-data row
along the north edge fits: 1,849.4 x 1,951.3 um sized, 1,853.80 x
1,958.40 um on the floorplan (``r147``) after the gcell snaps, aspect
0.947, 44.79% of 867,949 um2 of rows (band 44.74 to 45% from a row of
4,987 um2), 3,630,482 um2 against the goal of 3,720,000. It alone went to
placement and global route; Table 3.1 gives its draws.

.. list-table:: Table 3.1 Draws of the square outline
   :header-rows: 1

   * - Draw
     - Overflowed gcells
     - Setup at global route (ns)
     - Routed clk_pix (ns)
     - Result
   * - 1 (``r147``)
     - 3
     - +0.450
     - +0.877
     - passes
   * - 2 (``r151``)
     - 1
     - +0.475
     - +1.075
     - committed
   * - 3 (``r148``)
     - 12
     - +0.871
     - +1.132
     - passes
   * - 4 (``r148``)
     - 4
     - +0.359
     - +0.580
     - passes

The picture ``runs/square_grt_r151.png`` (``flow/picture.tcl`` on the
global-route DEF of ``r151`` with the placement density) shows the
arrangement at global route, and ``runs/spares_sq_r151.png``
(``scripts/spare_picture.py`` on the routed DEF of ``r151``) its 32
clusters and 201 taps. The stage margins are the middle of draws 1 and 2
(synthesis -0.91, placement 0.39, tree -0.15 ns); draws 1 to 3 fall within
0.3 ns of every stage, and draw 4 is held out.

The first sign-off of draw 2 (``r149``) failed one electrical item:
``rst_fab_n`` reached its reset synchronizer with no port buffer, because
placement had left that input unbuffered, which the later repairs did not
undo on this outline. The timing-repair stage now buffers any input that
reaches logic directly; on the wide block it finds none, and its DEF keeps
its checksum. The recording runs (``r152``) ended::

   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 3.2 sets the square beside the wide block.

.. list-table:: Table 3.2 Square against the wide block (72 fps, 60 fps in brackets, ``r152``)
   :header-rows: 1

   * - Figure
     - Wide, draw 1
     - Square, draw 2
     - Cause of the difference
   * - setup, func ss, clk_pix / clk_fab
     - +0.702 (+2.514) / +1.065
     - +1.127 (+2.351) / +0.946
     - clk_fab's worst path is the FIFO read (``read_pointer`` to ``out_data``) on the square and ``m_axis_tready`` on the wide block; not traced further
   * - setup, func tt / ff, clk_pix
     - +3.350 / +4.145
     - +3.248 / +4.053
     - -
   * - setup, shift ss, clk_pix / clk_fab
     - +23.359 / +25.455
     - +22.971 / +25.674
     - -
   * - hold ff / tt / ss, clk_pix
     - +0.027 / +0.092 / +0.355
     - +0.019 / +0.051 / +0.248
     - scan hops (``u_window.g_slot[5].data[11]`` to ``u_ingress.sequencer[0]``)
   * - hold ff / tt / ss, clk_fab
     - +0.137 / +0.258 / +0.575
     - +0.137 / +0.255 / +0.570
     - -
   * - reset bound path, shift
     - +0.507 (+1.307)
     - +1.923 (+2.723)
     - 27 cells on the path against 33
   * - clk_pix tree, mean ss, cells a path, buffers, gates, leaves
     - 4.908 ns, 12 to 13, 1,561, 101, 1,046 + 18
     - 4.309 ns, 11 to 13, 1,248, 101, 876 + 18
     - one level less on most paths; plan's aim 4.79 ns
   * - clk_fab tree, mean ss, buffers
     - 1.342 ns, 16
     - 1.404 ns, 21
     - -
   * - hold buffers: scan hop, port, functional, other
     - 26, 107, 24, 2
     - 124, 38, 1, 1
     - the refiner keeps within one branch; the chains' hops are longer
   * - global route
     - 8 gcells
     - 1 gcell
     - -
   * - wirelength
     - 2,265,832 um
     - 2,191,565 um
     - -
   * - power, workload
     - 132.0 (111.0) mW
     - 130.3 (109.5) mW
     - clock power 16.26 against 14.69 mW
   * - IR drop, worst rail
     - 0.40% (0.34%)
     - 0.28% (0.23%), 4.98 mV
     - met5 straps 1.85 mm long against 2.43 mm
   * - row_cycles, latency
     - 1,070 / 1,042, 83 / 79
     - same
     - same RTL
   * - utilization, die, aspect
     - 44.84%, 3,641,470 um2, 1.621
     - 44.79%, 3,630,482 um2, 0.947
     - -
   * - cells, routed / spares
     - 39,389 / 1,244
     - 38,463 / 1,243
     - tree -308, setup repair -783
   * - layer RC, total / per net
     - +3.2% / 79.1%
     - +3.4% / 76.4%
     - -
   * - clock slew, worst register
     - 145.5 ps
     - 107.0 ps
     - -

The square's own checks (``r152``, ``make layout-checks
OFU_OUTLINE=square``) passed but for the listed RC correlation: scan shift
through all nine chains, floorplan (band, aspect, keep-out, pin sides,
macros, chains), spare reach (361.1 um for clusters at most, 81.5 um for
taps; fails without cluster 00), stage margins, views (LEF 1,853.80 x
1,958.40 um, 134 pins north, 102 south, 20 east; Liberty within 5 ps of
timing), clock report and port slack. The SRAM power check passed at both
grades (18.10 mW of views, 23.80 mW saved).

4 Release Run and CI (r153, r154)
=================================

``make signoff`` on a clean checkout of the release commit 4fa2a1a, with
the lock beside it, took 56 minutes. It rebuilt the wide block's routed
DEF (``50933e70eaa59a65``) and the square's (``e6fee4a28730d2f3``) as
recorded, and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed but mutant 113's FIFO proof (time-out) and the
per-net RC correlation of both outlines, as listed. ``signoff run
signoff/ofu_sq_72fps.toml --release`` there ended SIGNOFF PASS with 30 in
11 minutes, and its gate simulation ran the five bit tests and zero_clear
on the synthesized and final netlists. CI in a fresh clone with an empty
HOME placed both outlines, proved both placed netlists equivalent, ran
the early sign-off and floorplan check of each, and passed in 18.6
minutes (1,119 s) beside the release run, within the 20 minutes allowed;
its bench, coverage and mutant run at 72 fps took 15 of them.

4 Not Checked or Missed
=======================

- Per-net layer RC: 79.1% (wide) and 76.4% (square) against 90%.
- Global route: 8 gcells (wide) and 1 (square) over the reduced capacity;
  both detailed routes are clean.
- Mutant 113's FIFO proof runs out of time.
- The routed spread of 0.76 ns over the wide block's draws, the wide
  block's larger tree and the clk_fab difference between the outlines were
  not traced to their paths.
- Hold at ff_n40C_1v95 is +0.027 ns (wide) and +0.019 ns (square), and the
  wide block's clock slew 145.5 ps against 150: both pass with little to
  spare.
- The mapping-order runs of section 1 used a scratch copy of the synthesis
  script.
