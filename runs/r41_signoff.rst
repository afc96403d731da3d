=========================
Run r41: Sign-off
=========================

1 Run
=====

``make signoff`` rebuilt the committed flow (commit 3774927) from an empty
build folder to GDS and the views, and ``signoff run signoff/ofu.toml
--record`` then recorded its figures. The command ended::

   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first pass of the same build ended SIGNOFF FAIL on the record check
alone, because ``runs/signoff.csv`` still held ``r31``'s figures (setup
slack 1.5245 against 1.0125 ns, wire length 2.35 against 2.19 m). Table 1.1
gives the report's main lines.

.. list-table:: Table 1.1 Sign-off report of run r41
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, ss_100C_1v60
     - +1.0125 ns, u_egress_fifo.orphan to u_egress_fifo.out_data[7] (clk_fab)
   * - setup, func, tt_025C_1v80 / ff_n40C_1v95
     - +3.382 / +4.056 ns
   * - hold, func, ss / tt / ff
     - +0.506 / +0.204 / +0.108 ns, FIFO entry to the next entry's scan input
   * - setup, shift, ss / tt / ff
     - +1.235 / +5.652 / +7.507 ns
   * - hold, shift, ss / tt / ff
     - +0.506 / +0.204 / +0.108 ns
   * - DRC
     - 236 KLayout rules, 0 markers, 0 router violations
   * - LVS
     - 0 opens, 0 shorts, macros equal to their own GDS
   * - antenna
     - 0 nets break a rule
   * - slew, ss_100C_1v60
     - 0 pins over 0.5 ns, worst 0.371 ns (an SRAM address input)
   * - static IR drop
     - VPWR 0.413% (7.44 mV), VGND 0.370% (6.67 mV), limit 3%, an estimate
       with the specification's SRAM power
   * - power, workload at tt_025C_1v80
     - 129.0 mW, 97.9 mW of it the SRAMs (an estimate)
   * - size
     - 23,479 cells at synthesis, 42,017 placed, die 3,635,314 um2

SRAM paths are estimates, because the SRAM timing views are typical only.

The shift-mode setup figures of Table 1.1 were first entered from another
run (+2.951, +6.890 and +8.412 ns). They were corrected from this build's
report (``report.json``, ``setup_slack_shift_*``), which a second reading of
the slack check on the same databases gave again.

2 Project Checks
================

The project's own checks of the same build gave the results of Table 2.1.

.. list-table:: Table 2.1 Project checks of run r41
   :header-rows: 1

   * - Check
     - Result
   * - skid buffer proof, four-state, latency, scan shift (nine chains)
     - pass (latency 79 cycles)
   * - floorplan and scan rules
     - pass, utilization 43.5% of 864,141 um2 (target 45%, a miss)
   * - layer RC, total capacitance
     - +2.2% (434.40 against 425.10 pF), pass
   * - layer RC, nets above 10 fF within 15%
     - 81.2% of 9,625 (limit 90%), a miss
   * - stage margins, clk_pix WNS against +1.416 ns extracted
     - synthesis -0.111, placement -0.636 (a miss), clock tree +0.136 ns
   * - view check
     - pass, Liberty arcs within 3.8 ps of the block's own paths
   * - global route
     - 1 gcell over the reduced capacity at (434.7, 1000.5 um), capacity 27
       against 28 tracks; detailed route clean

The stage margins were fitted on runs ``r26``, ``r28``, ``r29`` and ``r30``
and checked on ``r31``, and they are checked here without refitting. The
placement stage missed, and a refit would not hold either: between two
draws of the final settings (``r36`` at draw 1 and ``r38`` at draw 3) the
placement-stage WNS moved by 1.16 ns while the routed WNS moved by 0.55 ns.
