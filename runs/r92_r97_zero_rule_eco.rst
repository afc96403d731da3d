=====================================================
Runs r92 to r97: Functional ECO of the Zero Rule
=====================================================

1 Starting Point
================

The zero-rule ECO (``eco/zero_rule``) adds the zero-disparity rule of the
interface specification, section 5.4, to the routed block of release 1.2.
Every run below starts from the database that ``make`` rebuilds from the
frozen flow (``build/ofu/eco/ofu.odb``), whose routed DEF equals that of
run ``r89``, and runs the committed script ``eco/zero_rule/change.tcl``
through ``make zero-rule``. The script is deterministic at its pinned
eight threads: runs ``r95`` to ``r97`` wrote the same DEF.

2 Netlist Difference
====================

Table 2.1 gives the cells that the change added, by function, as the
script's placement report lists them for run ``r96``. The repair resized
three of the change's own cells (``and2_2``, ``and4_2``, ``a21o_2``) and
buffered 18 nets with 19 buffers, most of them on the head register's
outputs and the rule register's output, whose new loads in the gather and
the ingress lie up to 0.5 mm apart. No start cell was resized, moved or
removed, and no diode was needed.

.. list-table:: Table 2.1 Cells added by run r96
   :header-rows: 1

   * - Function
     - Cells
     - Masters
   * - rule register and its input
     - 2
     - ``sdfrtp_1``, ``and2_2``
   * - disparity 0 under the rule
     - 4
     - ``nor4_1`` (2), ``nor3_1``, ``and4_1``
   * - window entry valid bit
     - 1
     - ``and2b_1``
   * - no pass one under a rule change
     - 4
     - ``xor2_1``, ``and4b_1``, ``and4_2``, ``a21o_1``
   * - rule on the status token, pixel bit 8 kept, status bit 94
     - 3
     - ``a21o_2``, ``a21o_1`` (2)
   * - slew repair buffers on the changed nets
     - 19
     - ``buf_1`` (3), ``buf_2`` (13), ``buf_4`` (3)
   * - total
     - 33
     -

The new cells took the sites of 54 filler and decap cells, and 41 filler
and decap cells refilled the leftovers. The picture, drawn by ``make
zero-rule-picture`` (``eco/zero_rule/picture.py``) from the DEF and the
script's placement report of ``r96``, shows the spine from
the egress write register (bottom) to the ingress head register (top),
with the new cells in red, the logic in grey and the macros' edges in
blue.

.. image:: zero_rule_r96.png
   :width: 240
   :alt: spine of the changed block with the new cells

3 Timing and Figures
====================

Table 3.1 gives sign-off's worst slack of each clock, mode and corner on
the frozen block (run ``r89``, release 1.2) and on the changed block (run
``r96``). Every end that the change feeds met setup by at least 5.806 ns
at ss_100C_1v60 (``u_egress.fifo_data[94]``) and hold by at least 0.278 ns
at ff_n40C_1v95 (the same end), as the script's report of the changed ends
gives them.

.. list-table:: Table 3.1 Worst slack by clock, before and after (ns)
   :header-rows: 1

   * - Mode, corner, check
     - clk_pix r89
     - clk_pix r96
     - clk_fab r89
     - clk_fab r96
   * - func, ss_100C_1v60, setup
     - +1.6522
     - +1.6536
     - +1.3378
     - +1.3378
   * - func, tt_025C_1v80, hold
     - +0.0642
     - +0.0637
     - +0.2384
     - +0.2384
   * - func, ff_n40C_1v95, hold
     - +0.0346
     - +0.0348
     - +0.1245
     - +0.1245
   * - shift, ss_100C_1v60, setup
     - +23.3549
     - +23.3555
     - +25.7278
     - +25.7278
   * - shift, ff_n40C_1v95, hold
     - +0.0346
     - +0.0348
     - +0.1245
     - +0.1245

Table 3.2 gives the [frozen] figures and the other figures of the two
blocks. The incremental global route reports the gcells over capacity of
the whole block after the change; none of the six lies on a changed net.

.. list-table:: Table 3.2 Figures of the change
   :header-rows: 1

   * - Figure
     - Goal
     - r96
   * - cells added / removed / resized / moved
     - at most 51 / 0 / 0 / 0
     - 33 / 0 / 0 / 0
   * - nets rerouted
     - at most 166
     - 73
   * - filler and decap removed / added (the script's count)
     -
     - 54 / 41
   * - incremental global route, gcells over capacity
     - 0 (the requirements)
     - 6 (frozen block at its full route: 9)
   * - layer RC, total capacitance / nets above 10 fF within 15%
     - within 5% / 90%
     - +3.6% / 79.5% (frozen block: +3.6% / 79.1%)
   * - workload power
     -
     - 129.58 mW (frozen block 129.57 mW)
   * - static IR drop
     - 3%
     - 0.40% (7.28 mV)

4 Runs
======

Run ``r92`` was the script's first form. Timing repair on the changed nets
found 18 slew and 2 capacitance misses against the flow's 20% margin,
resized 6 cells and inserted 20 buffers, and the placement check then found
a buffer over an input buffer. The repair had resized start cells next to
the new nets, and legalized its buffers by moving start cells. Run ``r93``
made every start cell dont_touch for the repair, which stopped the resizing,
but the legalizer still moved 8 start cells. Run ``r94`` put every start
cell back where it was after the repair and placed the repair buffers in
filler like the change's cells: its layout was clean, but sign-off could not
read its netlist, because a gate and its output net had one name. Run
``r95`` named the gates ``u_`` and their nets plainly, and its partial
sign-off (no bench) passed equivalence, slack, DRC, LVS and antennas. The
[frozen] check failed on an exception for filler that matched no change,
since the check leaves filler out, and the exception was removed.

Run ``r96`` added the test patch and signed off the changed block in full,
with ``--record``. Run ``r97`` rebuilt the release commit 090cd7d from a
clean checkout with ``make signoff`` in 25 minutes: the frozen block, its
sign-off and checks, then the ECO, its sign-off and checks. Both routed
DEFs equalled those of ``r89`` and ``r96``, the frozen configuration
passed with 30 checks and the ECO's with 31 (the record included), and
``--release`` on the ECO's configuration passed with 31.

5 Sign-off Excerpt
==================

Run ``r96``, ``signoff run signoff/ofu_zero_rule.toml --record``:

.. code-block:: text

   signoff 1.6d: ofu_zero_rule (block, sky130hd)
   PASS  frozen       5 of 5 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  slack        45 of 45 items passed, 286 s
   PASS  bench        16 of 16 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  lvs          11 of 11 items passed, 473 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_row_cycles=1042 synth_cells=23523 die_area_um2=3.607e+06 core_area_um2=3.5247e+06 cell_area_um2=4.9437e+05 wire_length_um=2.1828e+06 power_mw=129.58 period_ns=12.86 setup_slack_ns=1.3378 hold_slack_ns=0.034777 timed_endpoints=47378 exceptions=10 excepted_endpoints=9516 max_delays_ns=11.1
   SIGNOFF PASS ofu_zero_rule: 30 passed; not applicable: rebuilt, levels, faults, record

6 Not Checked or Failed
=======================

- The incremental global route leaves 6 gcells over capacity, and the
  per-net layer RC correlation of the changed block is 79.5%, both listed
  as open items inherited from the frozen block.
- The locked testbench, run unchanged on the patched RTL, fails 4 of its
  12 runs (``config`` seeds 1 and 2, ``edges`` seeds 1 and 2) on status
  words alone, because those runs fill configuration bit 31 at random and
  the rule makes it meaningful. With bit 31 forced to 0 in a copy, all 12
  pass. The patched testbench runs them against the patched model.
- Sign-off does not trace scan chains. The project's scan shift test ran
  through all nine chains of the changed netlist, with chain 5 at 1,142
  flops, and passed.
- The floorplan check had never read a routed DEF: a wire's bounding box
  is not readable from Tcl, and the check stopped. It now reads the wire's
  path points; fed a copy of the changed block's DEF with one wire moved
  into the keep-out, it failed as it should ("1 objects in 0 0 250 250").
- Sign-off's mutants on the patched copies left two survivors, both in
  code that the change does not touch and both left by release 1.2 too.
  Each was worked through with the RTL and simulated by hand, and neither
  can show at the ports under a legal stimulus, so no test was added. The
  gather's token valid flag without its reset (mutant 90) is clocked by
  clk_pix without a gate, and the first clock edge of any reset clears it
  from the reset gather stage, before any reader leaves reset. The
  inverted settle compare in the clk_fab side of the FIFO's reset
  handshake (mutant 113) ends the clk_fab recovery three cycles sooner,
  which loses two or three fewer words after rst_fab_n; the status word
  still counts every lost word, and the specification bounds recovery
  only from above (24 cycles). Over about 6,800 random legal rst_fab_n
  releases no release was unprotected. No mutant of sign-off's draw fell
  on the changed lines; ten faults planted by hand in the changed logic
  were all caught by the change's tests.
- The stage margin check was not run on the changed block, since the ECO
  rebuilds no stage; the clock report and port slack reports were not run
  on it either.
