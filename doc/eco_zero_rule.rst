========================================================
Occlusion-Fill Unit: Functional ECO of the Zero Rule
========================================================

1 Change
========

Some stereo matchers put out a disparity of 0 with the valid bit set where
they found no match. Release 1.3 lets a pass take such pixels as holes: bit
31 of the configuration beat, reserved until release 1.2, becomes the
zero-disparity rule (zero rule for short). The interface specification of
release 1.3, section 5.4, gives the function, and Table 1.1 lists what it
adds.

.. list-table:: Table 1.1 Visible changes
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - configuration bit 31
     - reserved, ignored
     - zero rule of the pass
   * - pixel with valid 1 and disparity 0, rule set
     - valid
     - hole: counted, never a candidate, filled in pass two
   * - unfilled hole of the rule, pass two word
     - not applicable
     - bits 19:0 of the beat with bit 11 at 0
   * - status bit 93 (no pass one)
     - width and height differ, or no complete pass one
     - also when the rule of the pass one period differs
   * - status bit 94
     - 0
     - rule in force during the period

With bit 31 clear every word equals release 1.2's word for the same beats.

The change is made as a functional ECO on the routed block of release 1.2
(commit c67f261). The frozen design's RTL, testbench, model, constraints and
flow scripts stay as they are, so that ``make`` rebuilds that block exactly.
Its last timing-repair stage, which the flow also calls ECO (``flow/eco.tcl``,
``build/ofu/eco``), is part of the frozen flow and is not this change. In
this document and in the make targets, the change is the zero-rule ECO, and
its files carry the name ``zero_rule``.

2 RTL Change
============

The RTL change is written so that the netlist needs few new cells and no
change to existing ones. Table 2.1 gives it by unit.

.. list-table:: Table 2.1 RTL change by unit
   :header-rows: 1

   * - Unit
     - Change
   * - ingress
     - new configuration register ``zero_rule``, loaded with
       ``config_ok`` and bit 31 when a configuration applies, cleared by
       reset; a pixel's valid bit goes into the window cleared where the
       rule is set and bits 10:0 are 0; ``no_pass_one`` also compares the
       rule of the period with bit 31 of the pass two configuration; a
       ninth status flag carries the rule of the period
   * - gather
     - a status token carries the ninth flag in bit 8 of its pixel field,
       which is 0 on status tokens today
   * - selector
     - the token information keeps pixel bit 8 on status tokens, beside
       the eight flags in bits 7:0
   * - egress
     - the ninth flag becomes bit 94 of the status word
   * - window, trackers, refiner, FIFO
     - unchanged: they read the valid bit that the ingress gives them, and
       carry bit 94 as before

Synthesis keeps every register of the RTL, so the egress FIFO's write
register, its 32 entries and its output register already hold bit 94, which
no word of release 1.2 sets. The rule therefore reaches the port through
existing flops, and only the write register's input changes.

The rule is set by a configuration like the other fields. The configuration
registers are clocked through one clock gate, which is enabled in the cycle
in which a configuration applies, and the new register joins them.

3 Netlist Difference
====================

Table 3.1 gives the cells that the change adds to the routed netlist, by
function. They were derived from the RTL change and the routed netlist of
release 1.2 before the first ECO run. Every edit either adds a cell or
moves one input pin to a new net. No existing cell is removed, resized or
moved.

.. list-table:: Table 3.1 Cells of the change
   :header-rows: 1

   * - Function
     - Cells
     - Inserted at
   * - rule register, scan flop with reset
     - 1 (``sdfrtp``)
     - clock from the configuration registers' gated clock net, reset and
       scan enable from ``u_ingress.pass``, chain next to it
   * - rule register input, ``config_ok`` and bit 31
     - 1 (``and2``)
     - new net
   * - disparity 0 under the rule
     - 4 (``nor4``, ``nor4``, ``nor3``, ``and4``)
     - head register bits 10:0 and the rule
   * - window entry valid bit
     - 1 (``and2b``)
     - D pin of ``u_window.g_slot[64].data[11]``
   * - no pass one under a rule change
     - 4 (``xor2``, ``and4b``, ``and4``, ``a21o``)
     - D pin of ``u_gather.gather_flags[7]``
   * - rule on the status token
     - 1 (``a21o``)
     - D pin of ``u_gather.gather_pixel[8]``
   * - pixel bit 8 kept on status tokens
     - 1 (``a21o``)
     - D pin of ``u_select.info_1[8]``
   * - rule as status bit 94
     - 1 (``a21o``)
     - D pin of ``u_egress.fifo_data[94]``
   * - total
     - 14
     -

4 Layout Change
===============

The ECO script (``eco/zero_rule/change.tcl``) works on the routed database
that the frozen flow rebuilds (``build/ofu/eco/ofu.odb``) and writes its own
under ``build/zero_rule/layout``. Its steps are:

1. Find every object of Table 3.1 by query: registers by name, and the
   nets on their pins, which include the configuration registers' gated
   clock net.
2. Create the cells and nets and connect them. The rule register takes the
   chain position ahead of ``u_ingress.pass`` (chain 5, position 716), on
   the same gated clock leaf, so no chain changes clock. The script writes
   the chain list of the changed block, with the later positions of that
   chain moved by one, and the scan checks read that list.
3. Place each new cell in the nearest run of filler and decap cells that is
   wide enough, nearest to the mean of the cells that drive its inputs and
   load its output, and remove only the filler and decap cells under it.
   The rest of the run is filled again at the end. No other cell moves.
4. Route only the changed nets: incremental global route, then detailed
   route.
5. Extract, and time the block at the slow, fast and typical corners.
   Timing repair (slew, capacitance, setup and hold) may resize only the
   new cells and may buffer only the changed signal nets. The rule
   register's clock, reset and scan-enable nets, which gain one pin of the
   kind that they already serve, and every other net and cell are
   dont_touch. The repair legalizes its buffers by moving other cells, so
   every start cell is put back where it was, and the repair buffers are
   placed in filler like the change's cells and routed.
6. Repair antennas on the changed nets, fill, and write the database, DEF,
   netlist and chain list. The make targets then write the GDS and the
   hand-off views, one corner a session, followed by the view check.

The ingress, the gather, the selector's token registers and the egress
write register stand in the spine on the west edge, between x = 120 and
410 um, from the egress at y = 405 um to the head register at y = 1,477 um.
Filler and decap cover about 120,000 um of row length over the die (50,603
cells, 5.2 sites each on average), so each new cell finds a run within a
few rows of its pins. The longest new wires join the rule register to its
loads in the gather (y = 824 um) and the ingress (y = 1,009 to 1,477 um),
up to about 0.5 mm, and those nets need repair buffers at the 0.5 ns slew
limit.

5 Sign-off of the ECO
=====================

The ECO has its own sign-off configuration, ``signoff/ofu_zero_rule.toml``.
It includes the same locked limits as ``signoff/ofu.toml``, names the
patched RTL, testbench and model in a design file of its own
(``eco/zero_rule/design.json``), and compares the changed layout with the
frozen one in a [frozen] table: ports, pins, pin order, outline and
placement are kept. Sign-off's comparison leaves filler and decap out of
its counts, so the cells that the change's cells displace need no
exception. The script counts them apart (section 4).

Table 5.1 gives the goals. A first derivation, written before the first ECO
run, counted 17 cells for a decoding of bit 94 after the output register
that the review showed to be needless (section 7), and it counted filler
and decap, which the comparison leaves out. The bounds below were derived
again from the netlist difference of Table 3.1 after the review. By then
the first runs of the script had been made, and one partial sign-off of
them had counted 33 cells added and 73 nets rerouted (run ``r95``), so
these bounds were not set blind.

.. list-table:: Table 5.1 Goals of the ECO
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``cells_removed``
     - 0
     - no start cell is removed besides filler and decap
   * - ``cells_resized``
     - 0
     - no start cell is resized; only new cells may be
   * - ``cells_added``
     - at most 51
     - 14 cells of the change and at most one repair buffer on each of the
       37 changed signal nets that are not clock, reset or scan enable,
       within the 100 cells that the change may add besides filler and
       decap
   * - ``nets_rerouted``
     - at most 166
     - 14 new nets, 32 existing nets that gain or change a pin (the head
       register's bits 10:0, 30 and 31, six other registers' outputs, five
       old D-pin nets, ``status_issue`` and the rule register's clock,
       reset, scan-enable and scan-in nets) and up to 37 nets split by
       repair buffers, 83 in all, and as many again whose wires the router
       moves in the same gcells

The targets of the requirements stand unchanged for the changed block:
SIGNOFF PASS in every mode at both corners, with equivalence against the
resynthesized patched RTL, and the project's own checks (scan shift through
every chain, four-state simulation, latency, floorplan). Both layer RC
figures and the incremental global route's overflow are measured on it.

The frozen block is not signed off: its per-net layer RC correlation (79.1%
against 90%) and its global route (9 gcells over the reduced capacity
against none) miss, each after three attempts, as its pending list states.
An ECO that touches fewer than 100 of about 37,000 nets cannot change
either, so the ECO's configuration carries the same two open items with the
figures measured on the changed block, and release 1.3 inherits them.

6 Tests
=======

The tests of the change stand in the test patch (``eco/zero_rule/test.patch``)
and run on the patched copies against the patched model. They cover the rule
in both passes where candidates are decided (the lookahead window's edges,
first and last rows and columns, runs and lone pixels, next to labels of
other segments), the same beats with the rule clear, the rule changed
between frames and between the passes of one frame, a configuration with
bit 31 set mid-row and a rejected one, each reset in mid-pass with the rule
set and a beat in the first cycle after it, and the locked testbench's own
tests on the patched RTL.

7 Review
========

Before the RTL patch was written, the change was reviewed against the
requirements, the specification change and this plan, with concrete cases.
The review and its outcome are recorded in the design review, section 2.
