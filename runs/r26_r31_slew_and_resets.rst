==========================================
Runs r26 to r31: Slew, test_mode, Resets
==========================================

1 Runs r26 to r28: slew rounds and test_mode
============================================

Sign-off of run ``r25`` failed slew (93 pins over 0.5 ns at ss_100C_1v60),
five side-area antennas and the reset crossing, because a buffer on
test_mode hid the reset synchronizers' bypass from case analysis. Run
``r26`` kept test_mode unbuffered with a diode at each gate, buffered every
net over 400 um, and added a slew round to the ECO before setup and hold
repair. It ended at clk_pix +1.40 ns and clk_fab +0.62 ns extracted, with
11 gcells over the reserve and no router marker, but repair had buffered
test_mode again, and the crossing still failed.

Run ``r27`` made test_mode dont-touch and added a second slew round after
hold repair. That round strung buffers along the FIFO's read path and cost
clk_fab 1.2 ns (-0.555 ns), so run ``r28`` dropped it again (clk_pix +1.49,
clk_fab +0.60 ns).

2 Run r29: the bypass as a kit multiplexer
==========================================

The crossing check of ``r26`` and ``r28`` still failed::

   fail reset/rst_pix_n: the raw reset reaches u_egress_fifo.write_pointer

Synthesis had merged the clk_pix synchronizer's test_mode bypass into the
FIFO's pointer-clear logic (an o21ai fed by the raw reset), so the case
analysis on test_mode no longer cut that path. The bypass became one
sky130_fd_sc_hd__mux2_1 that synthesis keeps (commit 8c0d200, the RTL
change recorded in the design specification, section 8). The dont-touch
on test_mode had left it at 2.8 ns of slew, so it could be buffered again.
Run ``r29`` passed the crossing check (clk_pix +1.44, clk_fab +1.30 ns).

3 Runs r30 and r31: test_mode's slew
====================================

In ``r29`` test_mode's net still reached 0.90 ns at the bypass, because the
slew round left ports under case analysis alone. Run ``r30`` repaired
those ports too with a 30% margin, and the worst pin fell to 0.73 ns, at a
FIFO entry's scan input behind a hold buffer. Run ``r31`` rebuilt ``r30``
from an empty build folder and gave the same figures, with 30 pins over the
limit and 4 antenna nets left open, which runs ``r38`` to ``r40`` closed.

.. list-table:: Table 3.1 Slew and crossing by run
   :header-rows: 1

   * - Run
     - Pins over 0.5 ns
     - Worst (ns)
     - Reset crossing
     - clk_fab WNS (ns)
   * - ``r25``
     - 93
     -
     - fail
     - +1.298
   * - ``r26``
     - 15
     - 1.02
     - fail
     - +0.623
   * - ``r27``
     -
     -
     -
     - -0.555
   * - ``r29``
     -
     - 0.90 (test_mode)
     - pass
     - +1.300
   * - ``r31``
     - 30
     - 0.73
     - pass
     - +1.288
