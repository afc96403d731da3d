==================================================
Runs r44 to r62: Outline at 45% and Seed Spread
==================================================

1 Starting Point
================

Release 1.0 (``r41``) used 43.5% of its free area against the target of
45%. Its global route ended with 1 gcell over the reduced capacity behind a
gate of 30, and it was routed from placement draw 3 as the best of three.
The placement stage handed on an unrepaired placement, and the clk_pix tree
took 5.81 ns at ss_100C_1v60 with 15 to 18 cells a path. Every run below
started from the same synthesized netlist (23,479 cells). A draw is the
global placer's seed (``place_seed`` 1, 2 or 3); the committed flow pins
draw 3.

2 Grid at the SRAM Faces (r44)
==============================

Run ``r37`` had reached 45% with a 103 um south channel, and its detailed
routes kept 13 markers on met4 at the tracker macros' south faces. The
floorplan of ``r44`` shows the cause. The core grid's met4 straps ran up to
those faces: beside the south face of ``u_vtrack_dr.u_sram_lo`` they ended
0.6 um short of it or 0.02 um inside it, between the met4 pins of port 0.
With the 120 um channel they ended 13 to 16 um short, at the last rail.

``flow/pdn.tcl`` now gives the SRAM macro grids a halo, so that the core's
straps stop at least the channel halo less one row (13.28 um) short of a
south or north face, and 2 um above the V row, whose capture flops stand in
the north strip. A larger halo over the rows stops the grid (PDN-0008, seen
in ``r37``). In the floorplan of ``r44`` every strap end lies 15.9 um or more
from the tracker macros' faces.

3 Outlines at Global Route (r45, r46)
=====================================

The free area had to shrink by about 29,000 um2. Table 3.1 gives the use of
track length by region in ``r41``, from its routed DEF. The spine and the
corridor had the most spare tracks and the upper row channel the least.

.. list-table:: Table 3.1 Track length used by region in r41 (%)
   :header-rows: 1

   * - Region
     - met1
     - met2
     - met3
     - met4
   * - spine above the keep-out
     - 15.4
     - 31.0
     - 17.4
     - 27.1
   * - corridor beside the keep-out
     - 25.6
     - 44.4
     - 33.5
     - 39.5
   * - south channel
     - 28.5
     - 24.3
     - 45.6
     - 9.8
   * - lower row channel
     - 33.2
     - 11.6
     - 46.1
     - 4.2
   * - upper row channel
     - 45.0
     - 16.4
     - 60.9
     - 4.7
   * - north band
     - 13.7
     - 4.1
     - 20.0
     - 0.8

Run ``r45`` judged outlines at global route over three draws each, with the
tree of release 1.0. A 172 um corridor with a 113 um south channel gave 29
and 27 gcells, and draw 2 broke the tree's insertion bound (6.547 ns). A
103 um south channel alone gave 20 and 9, and draw 1 broke the tree's
spread bound (0.320 ns). Gcells with 3 horizontal tracks stood at every
corner of the side-data macros' west faces, which lay 2.3 um past a gcell
line, so that a sliver of macro covered the corner gcells. With the west
faces 0.8 um short of a gcell line those gcells cleared in all draws, and a
165 um corridor with a 113 um south channel gave 6, 16 and 6.

Run ``r46`` changed the rest in steps, each over three draws. Sink clusters
of 200 um gave 34, 7 and 16 gcells. Row channels of 45 and 59 um, with the
upper one wider because it carried the most, gave 7, 4 and 6. Soft
blockages at the west mouths of the row channels and the south channel gave
0, a broken tree (spread 0.854 ns) and 6. The overflow that remained sat at
the upper row channel's west mouth and in the corridor where it meets the
south channel.

4 Placement Repair and the Lower Row Channel (r47, r48)
=======================================================

Run ``r47`` routed the first two draws of that outline with setup repair at
placement. The repair ran before legalization. In draw 2 it ended at
+1.401 ns, and the legalized placement read -0.179 ns, so the placement
figure moved 2.0 ns between the draws. The repair now runs on the legal
placement and legalizes only what it changed.

The tree of ``r47`` was the builder's balanced mode without skew on
purpose and with clock gates copied, which held the tree's bounds over the
three draws of ``r46`` (4.41 to 4.90 ns). After the change of placement
order it broke them in two draws of three, while the builder's default
mode held them, so the default mode stayed.

Run ``r48`` routed all three draws with that order. Draws 1 and 3 ended the
ECO at -32.31 and -5.79 ns on clk_pix, from +1.12 ns before it. The ECO's
slew repair had put a chain of about 30 buffers on
``u_window.exit_last`` to ``u_vtrack_dr.write_data[24]``, and legalization
moved its cells up to 463 um, zigzagging between the channels::

   total displacement       5072.4 u
   max displacement          462.9 u

The 45 um lower row channel kept about 14 um of rows, which the DR row's
capture flops and the DL row's write registers filled. The lower channel
went back to 52 um, and the south channel gave its area instead (106 um).
A blockage of 50% density at the mouths was tried in place of the soft one
and stopped the placement, because fixed tap cells lie under it (DPL-0033).
Without mouth blockages the draws gave 3, 6 and 15 gcells and draw 1 missed
clk_pix by 0.043 ns after the ECO, so the soft blockages stayed.

5 Final Outline (r50 to r55)
============================

Runs ``r50`` to ``r52`` routed the final outline with the west faces 0.8 um
short of a gcell line, with 20, 2 and 5 gcells and clk_pix at +1.857,
+1.548 and +1.812 ns after the ECO. Its floorplan check failed: the side-data
macros lay off the site grid, and snapping the grid east had left 15.1 um
at the east edge. A sign-off run on ``r52`` also failed IR, because its
feed points still stood at release 1.0's die edge. The west faces now stand
two sites (0.92 um) short of a gcell line, the grid snaps west by whole
sites, and the die widens until the corridor keeps its width.

Table 5.1 gives the three draws of the committed flow. Draw 1 broke the
tree's spread bound by 3 ps and went on with the bound lifted, as did no
other run of the table. Draw 3 is the committed one (``r55``, built by
``make``), and ``r57`` of section 8 differs from it only in the ECO. Placement and tree figures use placement parasitics, the global
route its own, and the routed figures the ECO's extraction. No draw had a
negative TNS before the route.

.. list-table:: Table 5.1 Draws of the committed flow (clk_pix at ss_100C_1v60 unless named, ns)
   :header-rows: 1

   * - Run
     - Draw
     - Placement WNS
     - Tree WNS
     - Tree insertion, spread
     - Overflow
     - Global route WNS
     - Routed WNS / TNS
     - Routed clk_fab WNS
     - Hold (ff)
   * - ``r53``
     - 1
     - +1.558
     - +1.139
     - 5.665, 0.303
     - 1
     - +0.967
     - -2.906 / -48.152
     - +1.363
     - +0.095
   * - ``r54``
     - 2
     - +1.311
     - +1.858
     - 4.300, 0.299
     - 2
     - +1.451
     - +1.797 / 0
     - +0.661
     - +0.113
   * - ``r55``
     - 3
     - +1.513
     - +1.954
     - 5.930, 0.143
     - 19
     - +0.824
     - +1.640 / 0
     - +1.272
     - +0.122

Draw 1 closed timing through the detailed route (+1.300 ns) and lost it in
the ECO. Its routed design had 132 drivers over the slew limit less the
ECO's margin. The ECO's slew repair put 507 buffers on 423 nets and its
hold repair added 2,150 hold buffers, so 3,000 cells changed and 5,341 nets
were routed again. Global route read the upper row channel near its gap to
the tracker column, at (1,021.2, 1,007.4) um, at 183% of what the detailed
router can fill, and the route came back at -2.880 ns (TNS -47.2 ns), which
the ECO's later rounds could not recover.

The same ECO without its hold margin changed 123 and 126 cells of draws 2
and 3 instead of 1,678 and 1,589, and still left draw 1 at -3.05 ns after
the route, so the hold margin is not the cause and stays.

No draw reached zero overflow. The tree's insertion delay spread over
1.6 ns between draws and broke a bound in one, and one draw missed timing
after the ECO. All three follow from where the tree builder's divisions
and the crowded upper channel fall in each placement. Section 9 takes up
the tree.

6 Stage Margins
===============

The margins were fitted on ``r50``, ``r51`` and ``r54`` and checked on
``r55``, a later run with another draw and the site-grid outline. Table 6.1
gives each stage's figure less its margin against the routed WNS.

.. list-table:: Table 6.1 Stage margins (clk_pix, ns)
   :header-rows: 1

   * - Stage
     - Margin
     - ``r50``
     - ``r51``
     - ``r54``
     - ``r55`` (check)
   * - synthesis
     - -1.26
     - -0.122
     - +0.188
     - -0.061
     - +0.095
   * - placement
     - -0.14
     - -0.217
     - +0.557
     - -0.346
     - +0.013
   * - clock tree
     - +0.14
     - -0.033
     - +0.103
     - -0.078
     - +0.174

The check passes on ``r55``, and on the final run ``r61`` (section 9) the
stages land at +0.034, -0.049 and -0.215 ns from the route. The placement row holds on two of the four
runs only: the repaired placement reads +1.31 to +1.97 ns while the route
reads +1.55 to +1.86 ns, and the two do not move together. The margin is
kept, and the scatter is listed as a weakness.

7 Layer RC Attempt (r56)
========================

Run ``r56`` repeated ``r55`` with every signal net whose pins span 400 um
or more (530 nets) held to met3 and met4 from global route on, so that long
buses run side by side on the upper pair instead of alone over four layers.
On the outline of release 1.0 the same rule had moved the lone long nets
from 309 to 178 (81.2% to 81.9% within 15%). Table 7.1 gives both figures.

.. list-table:: Table 7.1 Layer RC figures of the final outline
   :header-rows: 1

   * - Figure
     - ``r55``
     - ``r56``
   * - total capacitance, flow against OpenRCX
     - +2.4%
     - +0.9%
   * - nets above 10 fF within 15%
     - 80.0%
     - 80.9%
   * - overflowed gcells
     - 19
     - 19
   * - clk_pix / clk_fab WNS after the ECO (ns)
     - +1.640 / +1.272
     - +1.406 / +1.259

The rule moves the per-net figure by 0.9 points and costs 0.23 ns, so it
is not adopted. The per-net miss stays listed.

8 Antenna Repair and Final Run (r57)
====================================

Sign-off of ``r55`` failed two checks. The record failed because its
figures were still those of release 1.0, and the antenna check failed::

   FAIL  antenna      fail nets: 2 nets break an antenna rule: net13917 on
         met4 at hold21741/A (ratio 3566.86, at most 3486.68), net13976 on
         met4 at hold21742/A (ratio 3489.65, at most 3486.68)

Each net runs on met4 from an input port's buffer to a hold buffer and
already carried a diode, which the router counted as enough. The ECO's
antenna repair now works to 15% of each limit instead of 25%, and global
route keeps 25%, so only the ECO was redone. Run ``r57`` added 5,262
bridges on 4,057 nets and 488 diodes, and sign-off's antenna, slack and
electrical checks then passed. Table 8.1 compares the two runs.

.. list-table:: Table 8.1 Runs r55 and r57
   :header-rows: 1

   * - Figure
     - ``r55``
     - ``r57``
   * - antenna nets at sign-off
     - 2
     - 0
   * - clk_pix / clk_fab WNS after the ECO (ns)
     - +1.640 / +1.272
     - +1.627 / +1.262
   * - hold at ff_n40C_1v95 (ns)
     - +0.122
     - +0.122
   * - layer RC, total / nets within 15%
     - +2.4% / 80.0%
     - +2.7% / 79.4%

9 Region Buffers Ahead of the Tree (r58 to r61)
===============================================

The tree builder divides the box of the clk_pix sinks, which spans the die,
down to the cluster diameter and buffers every branch. Over a die that is
two thirds macro most divisions leave one branch empty, and the chains of
single-fanout buffers took about 2 ns of the 6.1 ns on ``r55``. The clock
tree stage now puts the 727 sinks of the clk_pix net (626 registers, 83
clock-gate inputs and 18 SRAM pins) behind one buffer per region before the
builder runs: three bands of the spine between the side-data macros, and
the south channel, the two row channels and the north band east of it. The
builder then builds the whole tree from the port in one call, keeps the
region buffers as cells of its tree and balances gated branches and SRAM
pins with the register leaves.

Two other forms failed at the tree stage. Building the region nets by
``-clk_nets`` balanced each net only within itself (spread 0.6 to 3.6 ns),
and building them bottom up in three calls left gates with deep and shallow
subtrees 0.3 to 0.7 ns apart inside a region. Table 9.1 gives the three
draws with the region buffers. Run ``r61`` is draw 3 built by ``make`` and
signed off, with the same figures as the private run ``r60``. Placement and
tree figures use placement parasitics, the global route its own, and the
routed figures the ECO's extraction. TNS was zero at every stage of every
draw up to the ECO, for both clocks.

.. list-table:: Table 9.1 Draws with region buffers (clk_pix at ss_100C_1v60 unless named, ns)
   :header-rows: 1

   * - Run
     - Draw
     - Placement WNS
     - Tree WNS
     - Tree insertion, spread, cells a path
     - Overflow
     - Global route WNS
     - Routed WNS (clk_pix, clk_fab)
     - Hold (ff)
   * - ``r58``
     - 1
     - +1.558
     - +1.631
     - 4.538, 0.265, 12 to 14
     - 6
     - +0.996
     - -4.682 / -83.846, +1.276
     - +0.126
   * - ``r59``
     - 2
     - +1.311
     - +1.494
     - 4.358, 0.179, 10 to 13
     - 0
     - +1.093
     - +1.518, +1.204
     - +0.112
   * - ``r61``
     - 3
     - +1.513
     - +1.627
     - 5.041, 0.223, 13 to 16
     - 13
     - +1.250
     - +1.702, +0.665
     - +0.113

Every draw now holds the tree's bounds, and the tree of draws 1 and 3 is
1.1 and 0.9 ns shorter than before. Draw 1 again lost clk_pix timing in the
ECO: it routed at +1.346 ns, the ECO's slew and hold repair changed 2,072
cells, and global route read the upper row channel at 232% of what the
router can fill near (1,021.2, 1,007.4) um, so the route came back at
-4.373 ns and the ECO's rounds could not recover it. Draw 2 routed with no gcell over the
reduced capacity, and draws 1 and 3 kept 6 and 13. The tree still takes 10
to 16 cells against the 9 that its sinks need, because the gates of the
egress FIFO drive registers spread over 1.6 mm of the south channel, and
their subtrees of 4 to 6 levels set the depth that the rest is balanced to.

The view check of ``r55`` and ``r57`` failed on one arc: the ss view's
unconditioned clock-to-output arc of ``s_axis_tready`` read 7.2 ps above
the routed path (7.3191 against 7.3119 ns), against 5 ps, while its
conditioned arc lay within 0.5 ps. On ``r61`` every arc lies within 2.9 ps
(ss) and 1.8 ps (ff). The cause in the model writer was not analysed, so a
later layout can miss the check again by a few picoseconds, on the
pessimistic side.

10 Final Run (r62)
==================

Sign-off of ``r61`` passed every check but the antenna check::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net6794 on
         met3 at u_vtrack_dl.u_sram_hi.u_macro/csb1 (ratio 3342.27, at most
         3203.96)

The ECO's antenna repair now works to 10% of each limit, and only the ECO
changed. Run ``r62`` added 8,231 bridges and 1,293 diodes, and sign-off's
antenna, slack and electrical checks passed. Table 10.1 compares the two
runs.

.. list-table:: Table 10.1 Runs r61 and r62
   :header-rows: 1

   * - Figure
     - ``r61``
     - ``r62``
   * - antenna nets at sign-off
     - 1
     - 0
   * - clk_pix / clk_fab WNS after the ECO (ns)
     - +1.702 / +0.665
     - +1.685 / +0.663
   * - hold at ff_n40C_1v95 (ns)
     - +0.113
     - +0.114
   * - layer RC, total / nets within 15%
     - +2.5% / 80.7%
     - +2.8% / 80.2%
   * - stage margins, off (synthesis, placement, tree, ns)
     - +0.034, -0.049, -0.215
     - +0.051, -0.032, -0.197
