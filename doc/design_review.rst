==============================================
Occlusion-Fill Unit: Design Review of the Plan
==============================================

1 Findings
==========

The plan was read against the requirements alone, with concrete cases
worked step by step. Table 1.1 lists each failing case that could be shown,
the fix taken in the plan, and the test or run that covers it. Rows 12 to 14
come from a second reading of the plan, after the first fixes, and row 15
from the review of the floorplan change after the first synthesis.

.. list-table:: Table 1.1 Review findings
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - ``m_axis_tready`` falls at a row's last beat. The flush shifts the
       window ``REACH`` times regardless and nothing behind the window
       stalls, so about 78 words head for at most 18 free FIFO entries.
     - serious
     - Every window shift, flush shifts included, passes the credit test
       that drives ``s_axis_tready``.
     - bench run ``stalls``
   * - 2
     - Pass two, column 959: DR reads column 960, which no row writes, and
       the power-up contents spread diagonally. DL at column 0 reads
       column -1. A narrower frame reads the previous frame's state.
     - serious
     - DL is absent at column 0 and DR at column width - 1, besides the
       first-row rule.
     - bench run ``edges``, on RTL and on netlists from random starts
   * - 3
     - Reads are issued with a fixed lead. A one-cycle gap in
       ``s_axis_tvalid`` makes a pixel meet its neighbour's tracker and side
       words, or the macro's invalid output.
     - serious
     - Capture flops load only in the cycle after a read, and each pixel's
       words are held until it is at slot 0.
     - bench run ``stalls``, on RTL and netlists
   * - 4
     - The pass-two configuration is accepted right after pass one's last
       flush, so pass one's last side words leave as filled pixels, and
       the status word can meet them at the FIFO write.
     - serious
     - A configuration waits in the parser until the pipeline has written
       its last word, and the status word is queued behind it.
     - bench run ``config``
   * - 5
     - The side column (keep-out, three 256x32 macros, four 40 um
       channels) needs 1,602.5 um, more than the first sketch's 1,560 um.
     - serious
     - Outline raised to about 1,605 um and set from the first synthesis.
     - first floorplan and global route
   * - 6
     - A macro flush with the die edge leaves the pins on its outer face
       with no room to route.
     - serious
     - Every macro at least 20 um from the edge, the gap blocked for
       placement.
     - floorplan check script, global route
   * - 7
     - ``m_axis_tdata`` straight from the clk_fab read multiplexer needs
       6.36 ns with OCV against 5.28 ns available.
     - serious
     - Every ``m_axis`` output comes from a clk_fab output register, and
       ``m_axis_tready`` drives only its load enables.
     - sign-off timing of ``m_axis_*`` in ``func``
   * - 8
     - The cell limit of 72,000 accepts three times the planned 36,000
       synthesized cells.
     - serious as reported
     - Not adopted. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half.
     - cell count at the first synthesis, recorded with ``REACH``
   * - 9
     - The first sketch gives 50 to 53% utilization of the free area with
       0.5 mm2 of cells, not 45%.
     - minor
     - The outline is computed from 45% of the measured free area.
     - utilization from the floorplan check script
   * - 10
     - ``rst_fab_n`` alone while 32 words wait: the status word reports only
       the words dropped during the reset.
     - minor
     - The words queued when the reset is seen are added to the count.
     - bench run ``resets``
   * - 11
     - With ``REACH`` + 1 slots, a pixel that leaves when c + ``REACH``
       enters misses an east candidate at distance ``REACH``.
     - minor
     - Pixel c is at slot 0 when c + ``REACH`` has entered, and a flush is
       ``REACH`` shifts.
     - bench run ``edges``
   * - 12
     - FIFO empty with both pointers at 5. ``rst_pix_n`` clears the Gray
       write pointer at once, clk_fab samples the cleared pointer one edge
       before the reset, sees 0 against 5 and presents stale entry 5.
     - serious
     - The pointers have no reset. A request and acknowledge handshake
       between the domains empties the FIFO by moving the read pointer up
       to the write pointer.
     - bench run ``resets``, case with an empty FIFO
   * - 13
     - Beats offered every cycle: the skid buffer accepts the next row's
       first pixel in the cycle after tlast, and it waits 64 flush cycles
       before entering the window, about 144 cycles to its FIFO write.
     - serious
     - ``s_axis_tready`` is low from the cycle after a row's last beat until
       the flush ends.
     - latency test, every row's first pixel
   * - 14
     - One word waits presented when ``rst_fab_n`` asserts. The status word
       reports 0 or 20 lost words depending on skew, never the 1 that was
       lost.
     - serious
     - The crossing read pointer advances on acceptance and holds through
       the reset until clk_pix has taken the count.
     - bench run ``resets``, case with one presented word
   * - 15
     - The first synthesis gives 0.29 mm2 of cells. With the west side
       column, 45% of the free area needs a die of about 2,055 x 1,616 um
       (aspect 1.27), and the 96-bit side word then crosses every row
       channel from the spine to the east-edge macros.
     - serious
     - Macros in a 3 x 3 grid with the spine on the west edge and each side
       macro next to the spine (design specification section 5). The final
       outline is 2,416.84 x 1,523.20 um (aspect 1.59) at 43.4%, the least
       that the grid allows once the channels route.
     - floorplan check script, runs ``r01`` to ``r25``

2 Review of the Zero-Rule ECO
=============================

The specification change of release 1.3, the zero-disparity rule, and the
plan of its ECO were read against the requirements before the RTL patch,
with concrete cases worked through the RTL and the routed netlist of
release 1.2. Table 2.1 lists the five faults found, the fix taken and the
test or run that covers each. The review found no fault in the function:
mismatched passes, a configuration with bit 31 set mid-row or rejected,
each reset in mid-pass, the unfilled rule hole in pass two and the next
state of every changed register were worked through and held. The ECO's
specification, patches and scripts remain in release 1.3 (tag ``v1.3``),
and release 1.4 carries the rule in its RTL.

.. list-table:: Table 2.1 Review findings of the zero-rule ECO
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The plan decoded status bit 94 from the FIFO's last bit with two
       gates after the output register, believing bit 94 to be a tie. The
       routed netlist holds the whole bit 94 path (write register, 32
       entries, output register), so the gates were needless. They made
       ``m_axis_tlast`` and bit 94 no longer driven by flops, added
       wires of 1.1 to 1.3 mm, and left about 40 registers with no match
       in the resynthesized reference.
     - serious
     - The egress writes the rule as bit 94 of the status word, with one
       ``a21o`` at the write register's input; the FIFO and the ports are
       unchanged.
     - sign-off equivalence of the changed block; bench runs of the
       status word
   * - 2
     - The rule register joins chain 5, but no step wrote a new chain
       list: the scan shift would shift 1,141 bits through 1,142 flops,
       and the floorplan check would find a flop in no chain.
     - serious
     - The ECO script writes the changed block's chain list, with the
       rule register at chain 5, position 716, and the scan checks read
       it.
     - scan shift and floorplan checks of the changed block (chain 5,
       1,142 flops)
   * - 3
     - The goals' derivation took every filler cell as 8 sites wide,
       left out the refill beside repair buffers and miscounted the nets,
       so a correct ECO could fail them.
     - serious
     - Goals derived again from the netlist difference (the ECO
       specification, Table 5.1); sign-off's comparison leaves filler
       and decap out of its counts.
     - sign-off goals of the changed block
   * - 4
     - The plan placed the ingress next to the FIFO entries, which lie
       650 to 1,350 um south, and the port gates beside the port buffers,
       where the script's placement rule would not put them.
     - minor
     - Placement text corrected; the port gates are gone with fault 1.
     - placement report of the ECO script
   * - 5
     - The frozen block's per-net RC correlation and global route overflow
       miss, and an ECO of under 100 nets cannot mend them, so the ECO's
       targets as written could not pass.
     - serious
     - The ECO's configuration carries both items in the pending list with
       the figures of the changed block, and release 1.3 inherits them.
     - pending list; the ECO's own checks

The review also noted that a source written for release 1.2 that set
configuration bit 31, then reserved and ignored, now gets the rule. The
specification asks from now on that reserved bits be written as 0, and the
release notes say so.


3 Review of the 72 fps Grade
============================

The plan of the 72 fps grade (design specification, sections 2.1 and 4.4,
and the grade's limits) was read against the requirements and the
specification before any RTL change for the grade, with concrete cases
worked through the plan, simulations of the RTL at 10.716 ns and copies of
it. Table 3.1 lists the four faults found, the fix taken and the test or
run that covers each. The review worked the egress arithmetic (34 words of
surplus in a row, 1,041 words of drain in a slot), the SRAM read, the tree's
derate cost, both reset bounds and the reset lengths at the faster clock,
the Gray pointer rate against the 10.3 ns bound, the status counters, the
64-entry FIFO and the power and drop estimates, and found them sound,
apart from the SRAM margin, which the plan stated before uncertainty and
derates (about 3.1 ns remain in the worst case, not more than 4 ns) and
which was corrected.

.. list-table:: Table 3.1 Review findings of the 72 fps grade
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The grade's design file and extra bench give no ``+period_ns``, so
       the testbench's default of 12.86 ns would time every run of the
       grade, the row slot included: a run without the argument gives
       1,042 cycles where 10.716 ns gives 1,070.
     - high, as reported
     - No change to the runs: sign-off adds the design file's first
       period to every run, and the runs of ``r98`` print
       ``clk_pix 10.716 ns``. The specification now says that each
       grade's bench runs at its own period (section 7).
     - bench runs of ``r98`` and of the release run
   * - 2
     - The stall model was linear. While ingress is throttled the FIFO
       must also hold the pointer loop (about 10 to 12 words), which
       leaves about 6 words of slack, not 13. Four more words of reserve
       gave 1,074 cycles, seven gave 1,112, so 23 and 16 entries would
       not fit, and the stated budget of four stages leaves only 2 words.
       clk_fab 1% slow takes the row to 1,080 cycles and 2% slow to 1,088.
     - medium
     - Section 2.1 derives the slack of the loop, gives the cliff, keeps
       four stages as the budget with its 2 words, and states that clk_fab
       must run at 89.1 MHz or more, which the integration notes repeat.
     - run ``r100`` (credit reserve and clk_fab probes), bench
       ``workload`` at 10.716 ns
   * - 3
     - The 72 fps limits set the ingress budget as 45% of the period,
       4.822 ns, where the requirements give 5.8 ns for the adjacent DMA.
       The DMA's output delay does not shrink with the period, so the
       grade moved 0.98 ns of the DMA's budget into the block. Held at
       5.8 ns, the inputs of ``r89`` would miss by 0.14 ns.
     - medium
     - No change to the budget: the grade's limits give the ingress as a
       share of the period, because the DMA is adjacent and runs on the
       same clk_pix at the grade. The integration notes state 4.822 ns as
       the DMA's budget at 72 fps. Held at 5.8 ns (run ``r101``), global
       route overflowed 28 gcells against the flow's gate of 20, so the
       share stands.
     - sign-off port budgets of the 72 fps configuration; integration
       notes, port timing
   * - 4
     - At 72 fps the credit test holds the window in every row even with a
       ready egress, so the latency test gives 83 cycles and not 79, and
       the interface specification's exception for cycles in which "the
       FIFO lacks room" would cover every row and void the 90-cycle bound.
     - low
     - The design specification gives 83 cycles and a 7-cycle margin at
       72 fps (section 3.7), and the interface specification bounds the
       latency at 90 cycles at either grade, the throttle included.
     - latency test at 10.716 ns and 12.86 ns


4 Review of the SRAM Clock Gating
=================================

The clock gating of release 1.5 passes the clock of each SRAM port through
a clock gate that is enabled by the port's select in the cycle and in the
cycle before. Its draft was read against the requirements, the design
specification, the interface specification and the integration notes
before the RTL change landed. Concrete cases were worked through the RTL,
the release 1.4 sign-off reports of run ``r104`` (the routed layout of
``r102``) and copies of the draft run in the bench at 10.716 ns: both ports
of a tracker macro and of a side-data macro from one access to the next and
through each reset, the enable and read timing at ss_100C_1v60, hold at
ff_n40C_1v95 and tt_025C_1v80, scan shift, and mutants on the new enables.
Table 4.1 lists the three faults found, the fix taken for each and the
test or run that covers it.

.. list-table:: Table 4.1 Review findings of the SRAM clock gating
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The clock-tree stage cannot build the gated pins. Each gate's clock
       pin is a leaf sink like the other 83 gates, so its SRAM pin follows
       the leaf by the gate's delay of about 0.3 ns at ss_100C_1v60. The
       18 SRAM pins, +0.006 to +0.130 ns from the register mean at the tree
       stage of ``r104``, come to about +0.31 to +0.43 ns, all beyond the
       0.25 ns bound. The late-pin sizing then takes the gate for the first
       cell of a single-fanout chain. ``replace_cell`` leaves an
       ``sdlclkp`` cell unchanged when asked for a clock buffer (returns 0,
       tried on a one-cell netlist), and the next step asks the gate for
       pin ``A``, which it lacks, so the stage stops with ``invalid command
       name "NULL"``. With that step guarded, the sizing still cannot pass
       the gate, whose input is a leaf net, and the offset bound fails the
       stage. CI runs the flow only through global placement and will not
       show it.
     - serious
     - The bound stays at 0.25 ns and is judged at ss_100C_1v60 at the end
       of the tree stage, after its repair. Placement fixes each port's
       gate on the free site nearest its macro's clock pin, so the tree
       reaches the gate where the pin is. A late pin behind a gate has the
       gate sized to the largest gate cell and, if that is not enough, the
       gate's clock pin moved to the input net of its leaf buffer, after
       the tree is built and again after the stage's repair. The design
       specification (section 3.2) and the flow document give the rule.
     - clock-tree stage's macro-offset report and sign-off slack at ss,
       ff and tt of run ``r108``
   * - 2
     - The saving is the typical view's price of a deselected clock edge.
       The view gives ``clk0`` and ``clk1`` the same 13.808 pJ (512x32) and
       9.590 pJ (256x32) per edge under every state of ``csb`` and ``web``,
       so each edge that a gate removes saves the price of a write. With
       the selects of the ``r102`` workload (34.6 to 47.6% of cycles per
       port) and one held cycle after each run of accesses, the view gives
       a saving of 23.9 mW out of the 41.7 mW of the 18 pins. An OpenRAM
       macro enables its word line, sense amplifiers and write drivers only
       after a selected edge, so a deselected edge costs less than a write
       in silicon, and the real saving is smaller by an amount that no view
       in the PDK gives. The specification's 9.6 mW and 6.0 mW per macro,
       which sign-off adds at 72 fps (75.6 mW in all), do not change.
     - serious
     - The saving is given as an estimate that rests on the typical-only
       view and as the most that the gating can save, in the release notes
       and in the integration notes (section 9.3). The saving in silicon
       was not checked.
     - sign-off power of run ``r108`` against 154.9 mW on ``r102``,
       marked as an estimate
   * - 3
     - No document states the enable rule, its reason or the behaviour in
       scan, yet the macro models now check a rule of their own (an edge
       that samples the select low must be followed by another within 1.5
       times the shortest edge gap). The design specification (section
       4.3) still lists only the gates of the window, the stage groups, the
       FIFO entries and the configuration registers, and its section 3.2
       derives the half cycle with the SRAM pins on the register tree.
     - serious
     - A new section 3.8 of the design specification states that a port
       clocks in every cycle that selects it and in the next one, because
       the macro keeps its word line (and on port 0 its write drivers)
       enabled while the clock stays low after a selected edge, that the
       hold flops are set in reset, and that in shift every port clocks and
       the macros take random writes, which nothing reads because of the
       rules of section 3.1. Section 4.3 lists the port gates, and section
       3.2 counts the gate's delay. The interface specification needs no
       change, because no port changes.
     - bench and its parked-port check; scan shift test of run ``r108``

The other cases held. In the RTL a port always gets one more edge after
its last selected one, which samples the select high: the read port of
``u_vtrack_v.u_sram_lo`` after column 511, whose next read goes to the high
macro, and the side-data ports after the last access of pass two.
``rst_pix_n`` alone or with ``rst_fab_n`` sets the hold flops and holds the
selects low, so every port keeps clocking through the reset, a reset in the
cycle after an access still gives the closing edge, and the first access
after a reset comes when a pixel first reaches slot 1. ``rst_fab_n`` alone
leaves the clk_pix side and its gates running as in operation. The set in
reset is not needed for the closing edge, because the hold flop already
holds the access, but it gives every port deselected edges while the reset
is held, as after power-up. The worst enable is the read select of
``u_vtrack_dr.u_sram_hi`` from ``tap_column[0]`` through the +1 carry chain,
with 2.733 ns of setup slack at its ``csb1`` pin on ``r104`` at
ss_100C_1v60. The gate's setup (about 0.41 ns against the macro's 0.103 ns),
the OR gate and a gate clocked 0.3 ns ahead of the macro pin leave about
1.9 ns. The side-data selects have 5.8 ns or more. Kept within the
bound, the SRAM pins leave the half cycle of section 3.2 at about 3.1 ns,
and left late by the gate, at about 2.8 ns. Left late, the gate delays a
pin by about 0.13 ns at ff_n40C_1v95 and 0.15 ns at tt_025C_1v80, and on
``r104`` about 20 and 14 of the 462 SRAM input ends have less hold slack
than that plus the 0.06 ns repair margin, a few tens of buffers beside the
709. In shift the test enable opens every gate, and the macros take random
selects as in release 1.4. In a capture cycle the hold flops carry scan
data, so a port that the last shift edge selected can stay open for that
cycle, which changes only macro contents. Copies of the draft were run in
the bench of the 72 fps configuration: the draft passed 16 of 16 items with
no report from the parked-port check, and the four-state check passed. A
read enable held low in the 512x32 wrapper failed all 12 runs on word
mismatches, and the read hold term removed from the 512x32 or the 256x32
wrapper failed all 12 on the parked-port check (``u_vtrack_v.u_sram_lo``
and ``u_side_delay.u_sram_s``, port 1). A write enable held high passed
every run, so it changes no output, and the mutant check replaces it.
On the block of run ``r108`` sign-off's mutant check caught 30 of 30
mutants and 19 of 20 in control logic, and set aside one (91, the window's
shift stuck at 1); its draw held no mutant of the new hold registers or
gate enables, so the cases above on copies are what covers them. The
bench's parked-port check passed every run, and the
check stopped a copy whose write port is gated to its selected cycles only
(``tests/run_parked_port.sh``). The gate enables kept +2.055 ns, the read
capture +3.735 ns and the SRAM inputs +0.153 ns of hold at ff_n40C_1v95
and +0.225 ns at tt_025C_1v80 (``make sram-paths``). At the end of the
tree stage every SRAM pin was within -0.011 to +0.096 ns of the register
mean, and the 92 hold buffers include none at an SRAM pin.
