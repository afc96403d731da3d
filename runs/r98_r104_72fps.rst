==========================================================
Runs r98 to r104: The 72 fps Grade
==========================================================

1 Starting Point
================

Release 1.4 runs clk_pix at 10.716 ns (93.312 MHz) with the zero rule in
the RTL, and signs the same layout off at 60 fps. The RTL of the runs
below is release 1.3's patched copy, which commit f8b122d folds into
``rtl/``. Release 1.3's block (run ``r96``) met clk_pix at 12.86 ns with
+1.654 ns, so its layout would have missed 10.716 ns by about 0.49 ns.

2 First Pass at the Grade
=========================

Run ``r98`` synthesized the RTL at 10.716 ns with the release 1.3 flow and
the grade's constraints and took it to GDS, with every stage at eight
threads. Synthesis gave 24,312 cells (23,523 for release 1.3's patched RTL
at 12.86 ns). With scan flops, clock gates, derates and uncertainty in, the
placed block read these clk_pix figures at ss_100C_1v60, so no long path
called for an RTL change and the RTL was frozen for the grade at commit
f8b122d:

::

   Setup at ss_100C_1v60, placement parasitics, derates of the SDC
     clock        WNS (ns)     TNS (ns)  endpoints      limit   result
     clk_pix         1.679        0.000          0      -0.64      met
   Setup at ss_100C_1v60, global-route parasitics
     clk_pix         1.055        0.000          0      -0.64      met

The worst placed path runs through the refiner's pair sum (five full
adders from ``u_refine.pair_value_5`` to ``u_refine.partial_6``, 7.96 ns of
the 9.64 ns that the period leaves). The tree stage read +0.868 ns and the
timing-repair stage +0.667 ns. The bench at 10.716 ns passed all 20 runs
with ``FIGURE row_cycles`` 1,070. Sign-off passed 27 checks and failed two:

::

   FAIL  antenna      0 of 1 items passed, 57 s
           fail nets: 2 nets break an antenna rule: net23257 on met4 at
           u_vtrack_dr.u_sram_hi.u_macro/addr0[3] (ratio 6601.33, at most
           3843.08), net23259 on met4 at u_vtrack_dl.u_sram_lo.u_macro/addr0[2]
           (ratio 4081.07, at most 3843.08)
   ERROR record       runs/signoff.csv has no row for ofu_72fps

Both nets run about 250 um on met4 in the column gap beside the DR and DL
tracker macros to address pins low on their west faces, and each had a
diode at its driver. The router's check read the first at 800 against
3,843. Reading the same DEF with the stock flow's cell LEF gave sign-off's
1,236 and 6,601, and with the kit's cell LEF the router's: the kit gives
the diode's pin a gate area of 0.4347 um2 as well as its diffusion area,
so the router's check counted every diode as a gate and divided each ratio
on a protected net. The technology set-up now removes the gate area from
the diode pins (commit 3f83e81).

Run ``r99`` repeated ``r98`` with the set-up fixed. The antenna repair
placed 1,838 diodes against 1,416, and sign-off's antenna, slack,
electrical and clock checks passed (setup +1.093 ns, hold +0.034 ns).

3 Row Slot Probes
=================

Run ``r100`` ran the bench of the 72 fps configuration on five copies, to
measure the slack of the FIFO's pointer loop that the design review asked
for (Table 3.1, row 2). Extra words of credit reserve stand in for stages
behind the window, and a slower clk_fab in a copy of the testbench for a
fabric clock below 90 MHz. Table 3.1 gives the workload's longest row.

.. list-table:: Table 3.1 Row slot probes, run r100 (workload, seed 1)
   :header-rows: 1

   * - Copy
     - ``FIGURE row_cycles``
     - Bench
   * - RTL as designed (``r98``)
     - 1,070
     - pass
   * - credit reserve 4 words more
     - 1,074
     - pass
   * - credit reserve 6 words more
     - 1,076
     - pass
   * - credit reserve 7 words more
     - 1,112
     - fail, over 1,080
   * - clk_fab 11.22 ns (1% slow)
     - 1,080
     - pass
   * - clk_fab 11.33 ns (2% slow)
     - 1,088
     - fail, over 1,080

The slack is about 6 words. Four added stages would take the row to about
1,078 cycles, which the design specification, section 2.1, now states as
the budget, with the clk_fab tolerance.

4 Ingress at 5.8 ns
===================

Run ``r101`` held the ingress at 5.8 ns at 72 fps, as the review's first
fix for row 3 proposed. The tree stage stopped on its bound for SRAM clock
pins: ``u_vtrack_dr.u_sram_hi.u_macro/clk0`` was 0.270 ns after the
register mean against 0.25 ns. The builder reaches it through three
``clkbuf_4`` cells that each drive only the next one along the south
channel. The tree stage now sizes such a chain cell by cell to
``clkbuf_16`` until the pin is within half the bound (commit 20fd0f9):
two cells took it to +0.063 ns. Global route then overflowed 28 gcells
against the gate of 20, most of them at the west mouth of the upper row
channel (x 469 to 497 um, y 973 to 1,021 um) and beside the second column
gap. With the gate lifted in a copy, the detailed route was clean, but the
timing-repair stage's rounds ended at -6.089 ns with 172 pins over a
limit, and the run was stopped. The constraints returned to the grade's
share of 4.823 ns (commit f81340d), and the integration notes give it to
the DMA.

5 The Committed Flow
====================

Run ``r102`` is ``make gds views`` of the committed flow in the project
folder (placement draw 3). Its layout equals that of ``r99``, since the
chain sizing finds no late pin on this draw. It is the block handed off.

Sign-off judged it twice. The 72 fps configuration ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_row_cycles=1070 synth_cells=24312 die_area_um2=3.6135e+06
   power_mw=154.94 period_ns=10.716 setup_slack_ns=1.0927 hold_slack_ns=0.034074

and the 60 fps configuration, with the 60 fps limits, design file and
bench period::

   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_row_cycles=1042 synth_cells=24312 die_area_um2=3.6135e+06
   power_mw=129.97 period_ns=12.86 setup_slack_ns=1.0927 hold_slack_ns=0.034074

Both runs wrote their figures with ``--record``. Table 5.1 gives the worst
slack of each clock, mode and corner at both grades, read from sign-off's
path reports, beside release 1.3's block.

.. list-table:: Table 5.1 Worst slack per clock (ns), r102 against r96
   :header-rows: 1

   * - Mode, corner, check
     - 72 fps clk_pix
     - 72 fps clk_fab
     - 60 fps clk_pix
     - 60 fps clk_fab
     - 1.3 clk_pix
     - 1.3 clk_fab
   * - func, ss_100C_1v60, setup
     - +1.172
     - +1.093
     - +2.408
     - +1.093
     - +1.654
     - +1.338
   * - func, ff_n40C_1v95, hold
     - +0.034
     - +0.141
     - +0.034
     - +0.141
     - +0.035
     - +0.125
   * - func, tt_025C_1v80, hold
     - +0.089
     - +0.255
     - +0.089
     - +0.255
     - +0.064
     - +0.238
   * - shift, ss_100C_1v60, setup
     - +23.247
     - +25.483
     - +23.247
     - +25.483
     - +23.356
     - +25.728
   * - shift, ss_100C_1v60, reset bound
     - +1.397
     -
     - +2.197
     -
     - +1.402
     -

The shift row's reset bound is the path from ``rst_pix_n`` to the farthest
flop under ``set_max_delay``, 10.3 ns at 72 fps and 11.1 ns at 60 fps.
Hold is the same at both grades, because the layout and the hold checks do
not depend on the period.

The project's own checks (``make checks``) passed but for the listed
ones: skid buffer proof, mutant 90's proof, four-state, latency (83 cycles
at 10.716 ns, 79 at 12.86 ns), scan shift through all nine chains,
floorplan (44.73%, chains of 1,141 and 122 flops), stage margins, view
check (Liberty arcs within 3.2 ps) and the clock and port reports. The RC
correlation missed as before:

::

   total C      flow 433.55 pF, OpenRCX 418.85 pF, error +3.5 % (limit 5 %)
   nets > 10 fF  79.1 % within 15 % (limit 90 %), median error +2.5 %

The FIFO tasks of mutant 113's proof ran out of their 120 s limit, and
global route left 6 gcells over the reduced capacity.

6 Other Draws
=============

Run ``r103`` took the committed flow through the timing-repair stage on
placement draws 1, 2 and 4 (the global placer's seed), each in a copy with
only the seed changed. Draw 1 stopped at the global-route gate with 25
gcells over against 20, and was finished in a further copy with the gate
lifted. Table 6.1 gives the timing-repair stage's figures, from the
stage's own report and from the functional-mode session of ``make
routed-timing``.

.. list-table:: Table 6.1 Timing-repair stage by draw (ns at ss_100C_1v60 and ff_n40C_1v95)
   :header-rows: 1

   * - Draw
     - Gcells over at global route
     - clk_pix setup, functional mode
     - clk_fab setup
     - Hold, ff (clk_pix, clk_fab)
     - Cells the stage changed
     - clk_pix tree mean
   * - 3, committed (``r102``)
     - 6
     - +1.034
     - +1.055
     - +0.061, +0.128
     - 239
     - 5.233
   * - 1 (gate lifted)
     - 25 (fails the gate)
     - +1.152
     - +1.199
     - +0.061, +0.119
     - 112
     - 4.772
   * - 2
     - 2
     - +1.292
     - +1.342
     - +0.061, +0.098
     - 74
     - 5.368
   * - 4
     - 14
     - +0.879
     - +1.232
     - +0.060, +0.081
     - 144
     - 4.728

Every draw closes setup and hold with the stage's margins, and draw 1's
late SRAM clock pin was sized to +0.087 ns. Draw 1's global route is the
weakness: its overflow lies in the north strip beside the spine, where the
ingress pins land. Sign-off did not run on the other draws.

7 Stage Margins
===============

The stage reports leave ``scan_en`` free, and at 72 fps the timing-repair
stage's worst clk_pix path was ``scan_en`` into the test pin of
``u_gather.u_gather_gate`` at the functional period, +0.588 ns against
sign-off's +1.172 ns, a path that neither mode has. Holding ``scan_en`` at
0 inside the stage reports changed the layout (run in a copy, not kept),
so a separate session reads the routed block in the functional mode
(``scripts/routed_timing.tcl``), and the check takes its +1.034 ns. Table
7.1 gives the refit: the middle of the range over draws 1 to 3, with draw
4 held out.

.. list-table:: Table 7.1 Stage margins at 72 fps (ns, stage minus routed)
   :header-rows: 1

   * - Stage
     - Draw 1
     - Draw 2
     - Draw 3
     - Margin
     - Draw 4, off after the margin
   * - synthesis
     - -1.300
     - -1.440
     - -1.182
     - -1.31
     - +0.283
   * - placement
     - +0.657
     - +0.329
     - +0.645
     - +0.49
     - +0.475 (miss)
   * - tree
     - -0.449
     - -0.188
     - -0.166
     - -0.31
     - +0.480 (miss)

On the committed draw the stages land within +0.128, +0.155 and +0.144 ns.
Placement and the tree leave clk_pix at +1.189 and +1.178 ns once their
margins are taken off, so setup closes before the timing-repair stage,
which moved clk_pix from +0.590 to +0.588 ns in the flow's own reading on
its way to hold and slew.

8 Clock Tree
============

Table 8.1 gives the clk_pix tree of ``r102`` (``make clock-depth``, at
ss_100C_1v60) beside release 1.2's, which release 1.3 kept.

.. list-table:: Table 8.1 clk_pix tree
   :header-rows: 1

   * - Figure
     - ``r102``
     - ``r89``
   * - mean insertion delay
     - 5.233 ns
     - 5.235 ns
   * - cells from port to register
     - 12 to 15
     - 13 to 15
   * - tree buffers, leaf buffers
     - 1,529, 1,011
     - 1,549, 1,015
   * - root trunk
     - 1.122 ns (21.4%)
     - 1.131 ns (21.6%)
   * - clock gates
     - 0.312 ns (6.0%)
     - 0.299 ns (5.7%)
   * - single-fanout buffers
     - 1.071 ns (20.5%)
     - 1.312 ns (25.1%)
   * - branching levels
     - 2.728 ns (52.1%)
     - 2.493 ns (47.6%)

The tree misses the 3.8 ns asked for. What limits it is the builder's own
upper levels and its single-fanout chains over a die that is two thirds
macro, as the integration notes derive (about 9 cells and 3.4 ns would
serve the sinks). The one structure that reached 3.4 to 3.6 ns, the
scripted trunk of run ``r87``, left 569 to 669 register clock pins over
sign-off's 150 ps clock slew and lost setup on draw 1, and no new form was
tried in this release. At 72 fps the 5% derates on the unshared part of
the tree cost about 0.41 ns of each clk_pix path, which the +1.172 ns of
sign-off covers. The block holds 709 hold buffers (242 on ``r89``), 450 of
them on scan hops.

9 Mutants
=========

Sign-off's draw left the same two survivors as releases 1.2 and 1.3.
Mutant 90 (``u_gather.tok_valid`` without its reset) is proved equivalent
by ``tests/run_mutant_proofs.sh``: the gather and its mutant side by side,
from any state, give equal outputs from the first clock edge inside a reset
on (k-induction at depth 3, about 1 s), and a copy whose stage valid loses
its reset fails the proof at step 1. Mutant 113 (the inverted settle
compare of the clk_fab reset handshake) changes the count of lost words,
so it cannot be equivalent. Its safety proof on the FIFO alone, with both
clocks, did not finish within 120 s for the original or the mutant, so it
stays unproved and is listed. Its power-on task passes, but a planted
fault that re-reads the presented word passes it too, so that task shows
little.

10 Before and After
===================

Table 10.1 gives the block's figures against release 1.3's handed-off block
(the ECO's, run ``r96``).

.. list-table:: Table 10.1 Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - 1.3, ``r96`` (60 fps)
     - 1.4, ``r102`` at 72 fps
     - 1.4, ``r102`` at 60 fps
   * - cells at synthesis
     - 23,523 (reference of the ECO)
     - 24,312
     - 24,312
   * - die
     - 2,406.72 x 1,498.72 um
     - 2,406.72 x 1,501.44 um
     - same
   * - setup, func ss (worst clock)
     - +1.338 ns
     - +1.093 ns
     - +1.093 ns
   * - clk_pix setup, func ss
     - +1.654 ns
     - +1.172 ns
     - +2.408 ns
   * - hold, ff and tt
     - +0.035, +0.064 ns
     - +0.034, +0.089 ns
     - +0.034, +0.089 ns
   * - clk_pix tree, mean at ss
     - 5.235 ns (the frozen tree)
     - 5.233 ns
     - same
   * - row_cycles, latency
     - 1,042, 79
     - 1,070, 83
     - 1,042, 79
   * - power, IR drop
     - 129.6 mW, 0.40%
     - 154.9 mW, 0.49%
     - 130.0 mW, 0.41%
   * - per-net RC, global route
     - 79.5%, 6 gcells
     - 79.1%, 6 gcells
     - same

11 Release Run
==============

Run ``r104`` ran ``make signoff`` on a clean checkout of the release
commit 9a46cb7 with the lock beside it, in 35 minutes. The routed DEF
equalled that of ``r102`` (sha256 ca6466e7...), and both configurations
ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the same results as on ``r102``, so ``make`` exited 2
for the listed misses. ``signoff run signoff/ofu_72fps.toml --release`` in
the same checkout took 13 minutes and ended SIGNOFF PASS with 30 checks.

12 Not Checked or Failed
========================

- Mutant 113's proof is undecided, and the per-net RC correlation and
  global route miss, as listed. Six faster forms of the FIFO proof were
  tried after ``r104`` and none decided (``signoff/pending``).
- Draw 1 fails the global-route gate, and draw 4 the stage margins at
  placement and the tree.
- The clk_pix tree misses 3.8 ns, and no new tree form was tried.
- The ingress at 5.8 ns (``r101``) overflowed global route and its
  timing-repair stage was stopped at -6.089 ns; the grade keeps the 45%
  share, which the DMA must meet.
- Sign-off ran on draw 3 only. The probes of ``r100`` ran on copies of the
  RTL and the testbench that were not kept, and the testbench keeps clk_fab
  at 90 MHz, so the clk_fab tolerance rests on those copies.
- SRAM timing and power rest on typical-only views and the specification's
  macro power, so those figures are estimates.
