======================================================
Runs r177 to r183: Lost Count after Overlapping Resets
======================================================

Release 1.10 corrects the egress FIFO's count of lost words when
``rst_fab_n`` falls shortly before the release of ``rst_pix_n``, and lays
out both outlines again with the flow of release 1.9, unchanged. Timing is
sign-off's at ss_100C_1v60 (setup), ff_n40C_1v95 and tt_025C_1v80 (hold)
unless it is called the flow's. Release 1.9's draws are those of run
``r172`` and its committed draws those of ``r173`` (wide draw 4, square
draw 3).

1 The Fault and the Fix (r177)
==============================

With both resets low, the egress FIFO clears its write pointer once the
clk_pix request has stood four cycles and the clk_fab request is seen. The
read pointer follows the clear only through clk_fab's copy and its own
synchronizer, about ten cycles. A ``rst_fab_n`` that falls in the last
cycles of a ``rst_pix_n`` pulse puts the clear in the last cycles of the
clk_pix reset, and clk_pix then counted the queued words four cycles after
the release, against the read pointer of before the reset: the status word
reported lost = (0 - old read pointer) mod 64 where it should report 0.
The fix: after every clk_pix reset a flag rises once the synchronized read
pointer has been seen equal to the write pointer, and the four-cycle wait
before the count runs only from then (design specification, section 4.2).

The bench of the lock gains ``late_fab_reset_pulse`` in the ``resets``
test: ``rst_fab_n`` falls 0 to 4 clk_pix cycles before the release of
``rst_pix_n`` after traffic, and lost = 0 is expected. Table 1.1 gives the
runs before and after the fix.

.. table:: Table 1.1 Bench before and after the fix (r177)

   ========================================== ======================================= ============================
   Run                                        RTL of release 1.9                      RTL of release 1.10
   ========================================== ======================================= ============================
   sign-off bench, 72 fps, resets seed 1      BENCH FAIL 4 errors, lost 1, 3, 8, 57   pass
   sign-off bench, 72 fps and 60 fps          (not run)                               pass
   four-state simulator, 34 runs, 10.716 ns   resets seeds 1 to 4 fail (3 or 4 words)  34 pass
   four-state simulator, 34 runs, 12.86 ns    resets seeds 1 to 4 fail (3 or 4 words)  34 pass
   ========================================== ======================================= ============================

The four-state runs are the twelve bench runs and the 22 extra runs of the
72 fps configuration, each at both periods; the failing status words there
read lost 3 to 58. Every other run passed before the fix too.

Sign-off's design items at 72 fps on the fixed RTL (lock, design, bench,
coverage, mutants) passed: 100.0% of lines and 99.3% of branches by the
design's own bench, 100% of the drawn mutants over all modules and 95% in
control logic. The one survivor is mutant 90 (``u_gather.tok_valid``
without its reset), which the project's proof shows equivalent; the
inverted settle compare of the clk_fab handshake, mutant 113 up to release
1.9, is not in this draw. ``make design-checks``: skid buffer proof pass,
mutant 90's proof pass, the FIFO power-on task pass, the FIFO safety tasks
of the settle-compare mutant and its original time out at 120 s as before
(listed), four-state check pass, parked SRAM port pass, latency 83 cycles
at 72 fps and 79 at 60 fps.

Synthesis gives 24,604 cells and 320,782.7 um2 of cell area, against
24,660 cells and 320,109.5 um2 for release 1.9's RTL on the same tools
(synthesized again here for the comparison). The difference was not
traced.

2 Every Draw (r178, r179)
=========================

Run ``r178`` took draws 1 to 4 of both outlines through the flow of
release 1.9 on the new netlist, each with sign-off's timing, clock and
power items at 72 fps and timing at 60 fps where the flow finished. Wide
draws 2 and 3 stopped at the global-route gate (32 and 46 gcells over the
reduced capacity against the gate's 20) and wide draw 4 at the tree
stage's bound on the mean insertion (5.599 ns against 5.5 ns). Run ``r179``
took those three draws on in a scratch copy of the flow with only the two
gates lifted (overflow limit 200, insertion bound 6.5 ns; the synthesis
netlist equal byte for byte) for diagnosis; none of it is committed.
Tables 2.1 and 2.2 are printed by ``make draw-table`` (``scripts/draw_table.py``).

.. table:: Table 2.1 Wide draws (r178 draw 1, r179 draws 2 to 4)

   ======================================= ======== ======== ======== ========
   Figure                                  Draw 1   Draw 2   Draw 3   Draw 4
   ======================================= ======== ======== ======== ========
   global route, gcells over capacity      3        32       46       1
   clk_pix insertion, tree stage, ss (ns)  5.206    4.952    5.155    5.599
   tree buffers                            1,294    1,356    1,630    1,638
   routed clk_pix / clk_fab, flow (ns)     +1.300   +1.348   +0.867   +1.059
                                           / +1.480 / +1.268 / +0.997 / +1.181
   stage minus routed: synthesis (ns)      -0.789   -0.837   -0.356   -0.548
   placement (ns)                          +0.540   +0.504   +1.308   +1.143
   tree (ns)                               -0.304   -0.432   -0.131   -0.407
   sign-off setup, func (ns)               +1.333   +1.270   +0.907   +1.060
   reset bound path, shift (ns)            +4.534   +3.897   +3.054   +4.648
   hold ff / tt (ns)                       +0.022   +0.034   +0.022   +0.022
                                           / +0.044 / +0.066 / +0.024 / +0.084
   register clock slew, tt (ps)            126.5    131.8    116.6    125.8
   clock / total power, tt (mW)            14.86    14.65    16.53    16.51
                                           / 130.6  / 130.7  / 132.7  / 132.2
   hold buffers (scan, port, functional)   89       162      270      316
                                           (6, 0,   (8, 138, (216,    (12, 209,
                                           83)      16)      24, 21)  88)
   ======================================= ======== ======== ======== ========

.. table:: Table 2.2 Square draws (r178)

   ======================================= ======== ======== ======== ========
   Figure                                  Draw 1   Draw 2   Draw 3   Draw 4
   ======================================= ======== ======== ======== ========
   global route, gcells over capacity      4        4        4        6
   clk_pix insertion, tree stage, ss (ns)  5.337    4.822    4.449    4.968
   tree buffers                            1,475    1,437    1,367    1,408
   routed clk_pix / clk_fab, flow (ns)     +1.231   +1.464   +1.316   +0.859
                                           / +1.487 / +1.269 / +1.478 / +1.236
   stage minus routed: synthesis (ns)      -0.720   -0.953   -0.805   -0.349
   placement (ns)                          +0.809   +0.847   +0.711   +1.390
   tree (ns)                               +0.051   -0.294   -0.360   +0.036
   sign-off setup, func (ns)               +1.088   +1.265   +1.414   +0.861
   reset bound path, shift (ns)            +4.162   +4.507   +4.485   +3.587
   hold ff / tt (ns)                       +0.023   +0.023   +0.022   +0.017
                                           / +0.082 / +0.062 / +0.082 / +0.037
   register clock slew, tt (ps)            126.4    120.7    128.1    111.4
   clock / total power, tt (mW)            15.82    15.88    15.54    15.92
                                           / 131.4  / 131.6  / 131.3  / 131.7
   hold buffers (scan, port, functional)   259      110      20       404
                                           (32, 36, (7, 36,  (1, 17,  (244, 24,
                                           191)     67)      2)       135)
   ======================================= ======== ======== ======== ========

Every draw that the flow finished, and the three wide draws with the gates
lifted, route without a violation and pass sign-off's timing, clock and
power items at 72 fps and its timing at 60 fps. The square's draw 3 figures
are those of its full sign-off (``r180``).

The overflowed gcells of wide draws 2 and 3 (``scripts/trace_congestion.tcl``
on their global routes) lie at the north pin face over the ``s_axis`` pins
(x 420 to 462 um, y 1,435 to 1,498 um; the port nets, the ingress, the
refiner and the gather unit) and at the west mouth of the upper row
channel (x 476 to 586 um, y 972 to 1,041 um; the side-data unit, the
refiner and the ingress), and on draw 2 also in that channel between the
tracker columns (x 1,352 to 1,373 um). Release 1.7's overflow lay at the
same pin face. The trace of wide draw 4's tree (``scripts/tree_trace.tcl``
on the tree stage's database) against draw 1's: 17 levels against 14,
1,638 buffers against 1,294, 291 single-fanout buffers in 118 chains
against 132 in 69, and the clock gates between levels 10 and 17 against 9
and 14; the builder's upper levels are deeper on this placement. Neither
was attempted further in this release (``draw_gates``,
``global_route_overflow`` and ``tree_size`` in ``signoff/pending``).

The wide outline commits draw 1, the only draw that passes every gate;
the square keeps draw 3 (no gate failed, routed +1.316 ns, 20 hold
buffers, the shallowest tree). The stage margins are refitted to the four
draws of each outline (``flow/outline/*/margins.tcl``); the committed draws
fit every stage.

3 Committed Draws (r180)
========================

``make gds views`` rebuilt both committed draws; the wide block's routed
DEF equals draw 1's of ``r178`` (sha1 696ea8f3d18fe832), and the square's
is 46890d1d4cbc9b01. The floorplan sizes each outline from the cell area:
the wide die is 2,432.02 x 1,498.72 um (2.30 um wider than release 1.9's)
and the square 1,851.50 x 1,963.84 um (2.30 um narrower, 5.44 um taller).
A first sign-off of the square at 72 fps, before the feed points were
renewed, failed ``ir`` (release 1.9's east feed points at x = 1,852.20 um
lie on no wire of the new die) and ``record``, and passed every other
check. ``scripts/power_sources.py`` renewed the feed points of all four
configurations from the floorplan stage's lists, and the four
configurations were run with ``--record``; each ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Per-clock slack was read from sign-off's setup and hold reports of each
corner. Table 3.1 gives the committed draws against release 1.9's.

.. table:: Table 3.1 Committed draws (r180) against release 1.9 (r173), 72 fps (60 fps)

   ==================================== ========================= ========================= ==========================
   Figure                               Wide draw 1               Square draw 3             Release 1.9, wide / square
   ==================================== ========================= ========================= ==========================
   setup clk_pix / clk_fab (ns)         +1.333 (+2.500)           +1.414 (+2.581)           +1.101, +1.340
                                        / +1.482                  / +1.466                  / +1.178, +1.126
   hold ff clk_pix / clk_fab (ns)       +0.022 / +0.146           +0.022 / +0.144           +0.025 / +0.136,
                                                                                            +0.025 / +0.126
   hold tt clk_pix / clk_fab (ns)       +0.044 / +0.271           +0.082 / +0.263           +0.067, +0.082
   reset bound path, shift (ns)         +4.534 (+5.334)           +4.485 (+5.285)           +4.183, +4.753
   recovery ss, removal ff / tt (ns)    +3.900, +0.183 / +0.302   +4.185, +0.074 / +0.135   +3.561, +4.028
   clk_pix insertion, sign-off (ns)     5.493                     4.684                     -
   register clock slew, tt (ps)         126.5                     128.1                     122.7, 110.7
   power, workload, tt (mW)             130.6 (109.8)             131.3 (110.4)             131.8, 131.4
   clock power (mW)                     14.86 (12.68)             15.54 (13.23)             16.15, 15.63
   IR drop, worst rail                  0.40% (0.34%)             0.27% (0.23%)             0.40%, 0.28%
   hold buffers                         89                        20                        85, 123
   global route gcells                  3                         4                         0, 0
   cells routed, spares apart           38,640 + 1,244            39,866 + 1,243            38,233, 39,114
   wirelength (um)                      2,206,393                 2,315,361                 2,219,372, 2,256,728
   ==================================== ========================= ========================= ==========================

The project's checks on both committed blocks: ``make layout-checks``
passed scan shift, floorplan (wide aspect 1.623 and 44.90% of the free
area, square 0.943 and 44.86%), spare reach (362.9 / 79.4 um wide,
362.9 / 81.6 um square, each failing as it must without cluster 00), the
ECO's hold floor, the stage margins and the clock and port reports; it
failed the per-net RC correlation (77.6% and 78.6% of nets above 10 fF
within 15%, totals +4.5% and +3.5%; listed) and, on the wide block, the
view check's slow Liberty view (the clock-to-output of ``scan_out[2]`` and
``scan_out[6]`` 7.1 ps off the session against 5 ps; listed as
``views_model``). The square's views pass. ``make sram-power`` passed on
both (15.28 and 15.29 mW at 60 fps against 15.0 mW).

4 Release Runs (r181 to r183)
=============================

Run ``r181`` ran ``make signoff`` on a clean checkout of the release
commit 50a1e4a (tag ``v1.10``) with the lock beside it, in 70.8 minutes
beside ``r182`` and ``r183``. It rebuilt routed DEFs equal to those of
``r180`` (sha1 696ea8f3d18fe832 wide, 46890d1d4cbc9b01 square) and
ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades of both outlines, and the own
checks passed (skid buffer proof, mutant 90's proof, the FIFO power-on
task, four-state, parked port with its caught fault, latency, and on each
outline scan shift, floorplan, spare reach with its fail without cluster
00, the ECO's hold floor, stage margins, clock report and port slack, and
the square's views) but for the listed ones: the FIFO safety tasks of
the settle-compare mutant and its original ran out of time, per-net RC
77.6% and 78.6%, and the wide block's slow timing view (``scan_out[2]``
and ``scan_out[6]`` 7.1 ps off against 5 ps), so ``make`` exited 2, as it
should while they stand.

Run ``r182``: ``signoff run --release`` of ``signoff/ofu_72fps.toml`` and
of ``signoff/ofu_sq_72fps.toml`` in the same checkout on ``r181``'s
layout, each with a folder of its own, ended in 23.0 and 23.1 minutes,
gate simulation 24 of 24 items each::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run ``r183``: CI (``.ci/run`` with an empty HOME, in a fresh clone of the
release commit with the lock beside it, both outlines) passed in 1,131 s
(18.9 minutes) beside ``r181``.

5 Not Checked
=============

- No formal proof covers the fix; the FIFO's own safety tasks time out at
  step 16 as before. The equality that ends the wait was judged safe by
  reasoning (design review, section 9, finding 1), not by a proof.
- The flow's hold reading against sign-off's per end (release 1.9's
  ``hold_floor_basis`` trace) was not repeated on these draws.
- The classes of the hold buffers over 200 (wide draws 3 and 4, square
  draws 1 and 4) and the low routed figure of square draw 4 were not
  traced to their paths.
- The causes of the wide draws' overflow and of draw 4's deeper tree were
  located (section 2) but not attempted.
