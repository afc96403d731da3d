=====================================================
Runs r111 to r140: Spare-Cell Base and Refinement Off
=====================================================

1 Spare Plan against the Placed Spares
======================================

The base carries the spares of the design specification, section 5.3.
Table 1.1 gives the plan against what ``make spare-reach`` found in the
routed DEF of run ``r128``.

.. list-table:: Table 1.1 Spares planned and placed, ``r128``
   :header-rows: 1

   * - Group
     - Plan
     - Placed
     - Reach (um) against D
   * - clusters of 20 cells, 340 um tiles
     - one a tile part with 1,000 um2 of rows
     - 31 clusters, 620 cells, 62 ``sdfrtp_4``
     - 331.7 (``buf_2``) to 362.9 (``conb_1``) from every site, D = 370
   * - taps, two ``buf_4`` and a ``conb_1``, 80 um tiles
     - one a tile part with 400 um2 of rows
     - 208 taps, 624 cells
     - 77.9 (``buf_4``) from every register, 88
   * - area
     - counted as cells in the outline
     - 10,575 um2, utilization 44.92%
     -

The check failed, as it must, on a copy of the DEF without cluster 00
(reach up to 439.1 um). Of the 62 spare registers 60 are on clk_pix and two,
in the cluster nearest the centroid of clk_fab's registers, on clk_fab.
The chains hold 1,150 or 1,151 registers on clk_pix and 124 on clk_fab
(1,143 or 1,144 and 122 on ``r108``). In sign-off's clock check at
tt_025C_1v80 the worst register clock pin reads 135.31 ps against 150 ps,
on a FIFO entry, and no spare is the worst. Sign-off's power at 72 fps,
129.68 mW, is 0.19 mW above ``r108``; the spares' leakage and clock pins
were not split out of it.

2 How the Base Closed
=====================

With ``sdfrtp_2`` registers and 200 um tiles (61 clusters, ``r111``) global
route left 25 gcells over the reduced capacity at the upper row channel's
west mouth and under the V tracker's port 0 pins. Fewer or merged parts
broke the reach or the tree's register spread (``r112``, ``r113``). D was
then derived for an ``sdfrtp_4`` (370 um, 30 clusters on 340 um tiles);
of four draws only draw 2 passed the gate (18, ``r115``). Its sign-off
failed clock slew: a FIFO entry's gated tree ran six leaves over 1 mm of
the south channel from one ``clkbuf_16``, 0.547 ns at ss_100C_1v60
(``r116``). Tree-wide cures took global route to 47 and 48 gcells
(``r118``, ``r122``), so the timing-repair stage now gives such nets a
further or larger driver (``r119``, ``r120``).

The first ECO showed that a cluster 340 um away is out of reach of the
design's ``sdfrtp_1`` outputs, so tap buffers were added. The outline
then grew the north strip to 39 um, its logic took the tracks that leave
the spine above the S macro, and global route overflowed 30 gcells
(``r123``); at an aspect target of 1.65 the spine widens instead and the
overflow fell to 3 (``r124``). Spares are kept out of the placement
blockages, since a tap in the upper channel's mouth helped take it to 46
(``r125``, ``r126``). Sign-off of ``r126`` found mcon cut spacing at two
``xor2_2`` spares whose A and B pins shared the tie low, and the ties now
alternate (``r128``). Draws 1, 3 and 4 of the final base left 15, 154 and
284 gcells (``r132``), so draw 2 stays committed, and the stage margins
were refitted to draws 1 and 2.

3 The Base against ``r108``
===========================

Table 3.1 gives the base's figures from sign-off of ``r131`` (``r128``
recorded) and the flow, against ``r108``.

.. list-table:: Table 3.1 Base ``r128`` against ``r108``
   :header-rows: 1

   * - Figure
     - ``r108``
     - ``r128``
   * - func setup ss, clk_pix 72 fps / 60 fps / clk_fab (ns)
     - +1.208 / +2.375 / +0.993
     - +1.089 / +2.597 / +1.123
   * - hold ff, tt, ss, clk_pix / clk_fab (ns)
     - +0.064/+0.128, +0.149/+0.250, +0.396/+0.573
     - +0.070/+0.133, +0.147/+0.253, +0.409/+0.572
   * - shift setup ss, clk_pix / clk_fab (ns)
     - +23.374 / +25.508
     - +23.351 / +25.512
   * - reset bound path, 10.3 / 11.1 ns (ns)
     - +2.566 / +3.366
     - +2.235 / +3.035
   * - power 72 / 60 fps (mW), IR (72 / 60)
     - 129.5 / 108.9, 0.40% / 0.33%
     - 129.7 / 109.1, 0.39% (7.08 mV) / 0.33% (5.96 mV)
   * - row_cycles, latency
     - 1,070 / 1,042, 83 / 79
     - 1,070 / 1,042, 83 / 79
   * - cells at synthesis, routed
     - 24,749, 38,954
     - 24,749, 38,470 and 1,244 spares
   * - die, utilization
     - 3,613,546 um2, 44.98%
     - 3,645,606 um2 (2,432.48 x 1,498.72 um), 44.92%
   * - global route, gcells over the reduced capacity
     - 2
     - 1
   * - layer RC, total / nets within 15%
     - +3.0% / 78.4%
     - +3.7% / 78.4% (listed)
   * - mutants, coverage
     - 30/30, 19/20; 100.0%, 99.3%
     - 30/30, 19/20; 100.0%, 99.3%

The die grew by the spares' share of the 45% outline and by the wider
spine (section 5.1 of the design specification). The clk_pix setup at
72 fps fell 0.12 ns and clk_fab's rose 0.13 ns with the new placement;
the cause of each was not traced beyond the draw. ``make clock-depth``
gives the clk_pix tree a mean insertion of 4.790 ns at ss_100C_1v60
(4.708 ns on ``r108``), 12 to 14 cells a path (11 to 13), 1,219 tree
buffers (1,252), 101 gates and 884 buffer and 18 gate leaves (877 and 18).
``make hold-classes`` counts 221 hold buffers (92 on ``r108``): 17 on scan
hops, 70 on port paths and 134 on functional paths, against 1 functional
on ``r108``. The rise in functional hold buffers was not traced.

4 The ECO
=========

The change maps onto 18 spares (Table 4.1), picked by ``change.tcl`` on
``r139``, and leaves 1,226. No cell was added, removed, moved or resized,
37 nets were rerouted against a bound of 47, and the routed block, the
router's check and the antenna check are clean.

.. list-table:: Table 4.1 Spares used by ``r139``
   :header-rows: 1

   * - Kind
     - Used
     - Where
   * - ``sdfrtp_4``, ``mux2_2`` (hold)
     - 1, 1
     - cluster 01, by the refiner
   * - ``and2_2`` (load gate)
     - 1
     - cluster 08, by ``config_ok``
   * - pair gates: ``a21o_2``, ``mux2_2``, ``and2_2``, ``inv_2``
     - 1, 1, 1, 1
     - cluster 01
   * - tap ``buf_4``
     - 6
     - taps 036, 037, 081, 082, 103
   * - ``buf_8``
     - 4
     - clusters 02, 03, 06, 07
   * - ``diode_2``
     - 1
     - cluster 08, on bit 32's tap net

The ECO's figures after it (``r140``, sign-off): func setup ss clk_pix
+1.087 ns at 72 fps and +2.593 ns at 60 fps, clk_fab +1.123 ns; hold at ff
+0.070 / +0.133 ns; nets rerouted 37; power 129.69 mW and 109.09 mW; IR
as the base. The change's own paths in the flow's extraction
(``change_paths.rpt``): the register's output through the pair gates into
stage 8 keeps +1.080 ns at ss_100C_1v60, its input +3.887 ns; hold is
+0.192 ns at the least at ff_n40C_1v95 (the register's scan hop) and
+0.347 ns into its D pin, +0.370 ns or more at tt_025C_1v80. The base
masks of the two GDS files are identical on every layer below mcon, and
the XOR fails on a copy with one cell moved (``make base-masks``).

The ECO script took eight rounds. Free, the router moved 8 neighbouring
nets (``r127``); the other nets are now held as special while it routes.
The register beside ``config_ok`` left its path into stage 8 with
+0.29 ns (``r129``), so it stands by the refiner. A gate taken after the
register went 233 um away and read 0.477 ns at sign-off (``r130``), and a
load gate in another cluster read 0.52 ns (``r134``). The router's own
antenna cure added a ``buf_1``, which [frozen] caught (``r135``), and its
bridges went into 11 base nets (``r137``), so antennas are cured with
spare diodes.

5 Test Patch
============

The hunks of the test patch that touch an existing check are:

- the release comparison's declarations and message, which now carry the
  bit and the release that the model lacks (31 and release 1.2 by default,
  so the zero tests are as before);
- the configuration beat's reserved draws, which cover 127:33, with bit 32
  set only from a test's own argument, so every existing run sends the same
  beats apart from bit 32;
- the zero tests' step and configuration tasks, which pass that
  argument, 0 in every existing test;
- the zero tests' release model, built without the zero rule but with
  bit 32 handled like the unit.

None removes or loosens a comparison. The zero tests' printed beat hash
changes because bit 32 is now 0 in the hashed beats; no script reads it.

6 Sign-off
==========

::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_72fps_refine_off: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ofu_refine_off: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)

7 Failed or Not Checked
=======================

- The per-net layer RC correlation still misses on both blocks, and the
  mutant proof of the FIFO reset still runs out of time (listed).
- Draws 1, 3 and 4 of the base were not signed off; draws 3 and 4 fail
  the global-route gate.
- The incremental global route of the ECO reports 127 gcells over the
  reduced capacity over the block; none of them holds a changed net.
- The stage margins were refitted on two draws; the cause of the shift
  was not traced.
- The spares' leakage and clock power were not separated from the block's.
- The layout pictures: ``spares_r128.png`` (the base, clusters red, taps
  orange, ``scripts/spare_picture.py`` on the routed DEF of ``r128``) and
  ``refine_off_r139.png`` (the spine from the refiner to the ingress, spares
  used green, changed nets magenta, the same script on ``r139``).
