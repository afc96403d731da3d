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
