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

5 Review of the Spare Cells and Refinement Off
==============================================

Release 1.6 adds spare cells to the layout (design specification, section
5.3) and then makes configuration bit 32, refinement off, in metal only on
that base (Metal-Only ECO of Refinement Off). Both were
read against the requirements, the design and interface specifications,
the flow and ECO scripts, the routed base (``build/ofu/eco``), the changed
layout and its reports (``build/refine_off/layout``) and the sign-off logs
of both, runs ``r128`` (base) and ``r130`` (changed block), at both grades,
before either was committed. The fixes were made after the review, and
runs ``r134`` to ``r140`` cover them.
Concrete cases were worked through the RTL, the netlists and the sign-off
timing reports. Three copies were run in the bench of the 72 fps
configuration, built as sign-off builds it: the locked testbench and model
on the patched RTL, the patched bench on the patched RTL, and the patched
bench on a copy whose ingress loads bit 32 while the parser waits for the
drain. Earlier scratch runs were also used, and are named where they
appear: equivalence runs of the base's routed netlist with the spares
removed and of the changed netlist against the patched RTL, the latency
test on the patched RTL at both grades, and a static timing session that
read the flow's extraction of both layouts. Table 5.1 lists the six faults
found, the fix for each and the test or run that covers it.

.. list-table:: Table 5.1 Review findings of release 1.6
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The reach D of section 5.3 is derived for a spare register's output
       and for ``buf_8``, but the change also drives design loads from
       spare gates. Cluster 01's two ``mux2_2``, its ``and2_2`` and its
       ``a21o_2`` went to the register's hold, its load gate and the gates
       of ``pairs_7[0]`` and ``pairs_7[1]``, so the gate of ``pairs_7[2]``
       is ``spare_02_mux2_2_1``, 233 um from that register and 334 um from
       the refinement-off register. Its output carries 57.3 fF back to
       stage 8 and reads 0.4771 ns at ss_100C_1v60 in sign-off's path
       report of ``r130``, against the 0.5 ns limit. The same path
       (``spare_01_sdfrtp_4_0/Q`` through that gate to
       ``u_refine.simple_8[12]``) is now the block's worst setup at
       72 fps, +0.697 ns against +1.089 ns on the base. From that one
       point a ``mux2_2`` reaches 0.5 ns at about 0.06 pF, about 250 um of
       Manhattan distance with the plan's wire figures (an estimate), less
       than D = 370 um, so a gate taken from the nearest cluster can break
       sign-off's slew check where nothing can be added. The script also
       holds every hop to 400 um whatever drives it, a ``buf_4`` tap
       (reach 395 um) included.
     - serious
     - Taken in part. The change script takes the pair gates first, keeps the
       register and its multiplexer in one cluster, and stands the load
       gate beside ``config_ok``, so that each weak spare output drives
       inside its cluster or through a tap (runs ``r134`` and ``r139``). On
       ``r139`` the flow's extraction shows no changed net over the slew
       limit and the change's worst setup path keeps +1.080 ns. A reach for
       each spare gate is not derived; the ECO's specification lists that
       as a limit.
     - the change's path report of ``r139``; sign-off slew and setup of
       the changed block at both grades (``r140``)
   * - 2
     - The base's design file holds twelve runs. The change's design file
       keeps five of them and moves seven (stalls with seed 2 and four
       frames, config 2, resets 2, testmode, ``zero_edges``,
       ``zero_switch``, ``zero_resets``) to extra benches. Sign-off's gate
       simulation runs only the design file, so the changed netlist never
       runs stalls (the netlist case of rows 1 and 3 of Table 1.1) or
       testmode. On ``r130`` mutant 7 (``u_reset_sync_fab.rst_n_in``
       inverted at the bypass) is caught only by the testmode extra, and
       the mutant figure of the design's own bench, which binds at a
       release, falls from 100% on the base to 96.7%.
     - serious
     - Done. The design file keeps stalls (seed 2, four frames) and
       testmode beside five tests of the change; config 2, resets 2,
       ``zero_edges``, ``zero_switch``, ``zero_resets``, ``refine_clear``
       and ``refine_zero`` run as extra benches, which section 5 of the
       ECO's specification lists.
     - sign-off gate simulation and mutants of the changed block (``r140``)
   * - 3
     - Table 5.1 of the ECO's specification still holds the placeholders
       ``NETS_BOUND`` and ``NETS_DERIVATION``, while both sign-off files
       set ``nets_rerouted`` to at most 200 and say that the bounds are
       derived there.
     - minor
     - Done. At most 47, derived in Table 5.1 of the ECO's specification
       from the mapping of ``r139``, which reroutes 37.
     - sign-off goals of the changed block (``r140``)
   * - 4
     - Section 2 of the ECO's specification says that the test of a bit
       changed between passes kills a copy that loads the bit while the
       parser waits, and cites section 6, which is the base-mask check. No
       record holds that run.
     - minor
     - Done. The specification names the tests. The run stands here: a copy
       that loads the bit in ``PARSE_WAIT`` failed ``refine_switch``,
       ``refine_stalls``, ``refine_reject`` and ``refine_on`` (seed 1) on
       pass-two word mismatches, and the unchanged patched RTL passed
       ``refine_switch`` and ``refine_reject`` in the same build.
     - this review, on a copy
   * - 5
     - Step 5 of the ECO's specification says that an antenna violation
       would be cured by a layer change or by a cluster's spare diode. The
       router's own repair inserted 4 jumpers on the one net that it found
       (``GRT-0012``, ``GRT-0302``), but the change script has no diode
       step and only reports what is left, and ``make refine-off-checks``
       then fails.
     - minor
     - Done. The script wires the nearest free spare diode on each changed
       net that breaks a rule and routes it again with the others held
       (runs ``r138`` and ``r139``), and leaves the router's own cure out:
       it put a ``buf_1`` in a decap's place on ``r135``, and its bridges
       alone went into 11 nets of the base on ``r137``.
     - the change's antenna report (one diode on ``r139``); sign-off
       antenna and [frozen] of the changed block (``r140``)
   * - 6
     - Figures and text that do not match the files. The design
       specification compares the patched RTL's 24,649 logic cells with the
       base's 24,749 cells; like for like the synthesis gives 24,660 and
       24,749 cells (24,649 and 24,738 logic cells), 89 fewer. Table 5.4
       gives the cluster reach as 340.9 to 362.9 um and the tap reach as
       77.8 um, where the spare reach check gives 331.7 um (``buf_2``) to
       362.9 um and 79.9 um (the tap's ``conb_1``). Section 5.3 says that
       every data input of a spare is tied low, but the script ties them
       low and high in turn along each cell (the ``and2_2`` B pin and the
       ``mux2_2`` A1 pins of cluster 01 were on the tie high). It also says
       that the spare registers' masters are checked after each stage,
       where only the routed DEF's counts by master are checked. In
       ``flow/settings.tcl`` ``place_seed`` is 2 under a comment that names
       draw 1 as the committed one.
     - minor
     - Done: the figures, the tie text, the check of the masters (the reach
       check counts them by master in the routed DEF) and the draw's
       comment are corrected.
     - none

Four findings were raised when the release was planned, before any of its
work. Table 5.2 gives each with what answers it.

.. list-table:: Table 5.2 Findings raised before the work
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The locked testbench sets reserved configuration bits at random and
       compares pass-two words with a release 1.2 model where bit 31 is
       clear, so on the changed block it fails where bit 32 is drawn set.
     - serious
     - The locked bench passes on the base. The change's test patch amends
       the release comparison and the reserved-bit draws and adds the
       bit's own tests; the run record lists each hunk that touches an
       existing check.
     - lock of the base (``r131``); bench, mutants and coverage of the
       patched bench on the changed block (``r140``)
   * - A reach taken from the setup margin (about 1.7 mm) lets a 1.5 mm
       net get one buffer and break the 0.5 ns transition limit.
     - serious
     - D is derived from the transition limit at ss_100C_1v60 for the
       spare register's output and for ``buf_8`` (370 um), and tap
       buffers serve the design's weak registers (88 um).
     - spare reach check on the routed base (``r128``); sign-off slew of
       the changed block (``r140``)
   * - Spare registers with their clock tied off are unclocked to the
       constraints and stop scan stitching.
     - serious
     - Spare registers sit on the tree of the domain around them and in
       the chains; their clock power, leaf slew and chain lengths are in
       the run record.
     - sign-off timing and clocks of the base (``r131``); scan shift test;
       chain lengths 1,150 or 1,151 and 124
   * - Spare cells with tied inputs and open outputs serve no function in
       the base.
     - serious as reported
     - Not adopted. They are the base of a metal-only fix and are placed
       after synthesis, so the synthesis count (24,749) and the cell
       target are unchanged; the design specification states their
       purpose and the README counts them apart.
     - synthesis cell count; README


The other cases held. A spare register has its reset on the cluster's tie
high and D on the tie low, so after power-up its output is unknown only
until the first clock edge, and it reaches nothing but the next register's
scan input, which is read only in shift. The scan shift test passed through
every chain of the base and of the changed block (chain 8 at 124
registers), sign-off's gate simulation passed 24 of 24 items from four start
states on the base, and the routed base still holds all 62 ``sdfrtp_4``
spares.

On the clock tree every spare register sits on a leaf of its domain's tree
(60 on clk_pix, 2 on clk_fab in cluster 10). In the scratch timing session
at tt_025C_1v80 their clock pins read at most 0.1223 ns
(``spare_16_sdfrtp_4_1``), under the 0.135 ns at which the flow sizes a
leaf and the 0.15 ns limit, while the worst register of the block reads
0.1341 ns. Chains 0 to 7 hold 1,150 or 1,151 registers and chain 8 holds
124. Sign-off's clock checks passed 16 of 16, and sign-off power at 72 fps
is 129.68 mW against the 129.5 mW of release 1.5. The new tree-slew pass
of ``flow/eco.tcl`` changed nothing on this base (0 buffers sized, 0 nets
split), so it is still unexercised. The spare registers' clock power, leaf
slew and chain lengths are now given in the run record of release 1.6.

The ingress loads ``refine_off`` only in ``PARSE_APPLY``, which follows
``PARSE_WAIT`` (``in_flight`` at 0) and ``PARSE_STATUS``, and a rejected
configuration takes the same path and clears the bit, so no pixel token of
the earlier pass is in the refiner when the bit changes. The status token
is still in the refiner then, but the status word uses no pair count. The
copy run under finding 4 shows that the change's tests see a bit loaded
early.

The locked testbench and model are unchanged on the base, and lock passed
on ``r128``. Run on the patched RTL, the locked bench failed ``zero_clear``
(seed 1) with 10 word mismatches in pass two and passed edges, config and
stalls. The locked model ignores bit 32, which the reserved draws of
``zero_clear`` set at random, so the change needs its patched bench. Of the
test patch's hunks that touch existing checks, the first adds a coverage
line, the second gives the release comparison its bit and name with the old
values as defaults, the third sets bit 32 from the step and so leaves
127:33 to the reserved draws, and the fourth builds the zero tests' release
model with bit 32 supported, so that the two models differ in bit 31 alone.
None removes or loosens a comparison. The released tests now never set bit
32, and since the patched model follows the bit, they could draw it at
random to cross it with their own cases.

Sign-off's equivalence passed on both blocks with scan_en and test_mode at
0. The scratch equivalence runs held only scan_en at 0 and gave EQUIVALENT
for the base's routed netlist with the spares removed and for the changed
netlist against the patched RTL. The RTL register is clocked by the
configuration gate, enabled by ``apply`` (and by scan_en on its test
enable), while the spare register stands on an ungated leaf with a
``mux2_2`` on the gate's own enable net. In function and in capture both
load ``config_ok`` and bit 32 exactly when ``apply`` is high, because
``apply`` is a register output that is stable through the cycle, and in
shift both take their scan input. Capture is covered by the scratch runs
with test_mode free, and shift by the scan shift test, in which the
register holds its base position (chain 3, position 510). Its reset is the
refiner's reset net, from the same clk_pix synchronizer.

Every hop of a carried signal is at most 400 um, the flow's longest
unbuffered wire, so a 1.5 mm net is built from its driver and three or four
``buf_8``, and each hop meets the antenna rule as a base net does. In this
change bit 32 crosses about 1.2 mm from its tap in hops of 265, 345,
379 and 237 um of Manhattan distance, and the router's check, the change's check and
sign-off found no antenna violation on the result.

The register stands by the refiner, which is right, because its output
path is the one that binds (+0.697 ns at sign-off), while its input from
``parser[7]`` keeps +3.86 ns in the flow's extraction. Beside the ingress
the output path kept +0.29 ns (``r129``). Hold at ff_n40C_1v95 on the
change's paths is +0.277 ns at the least (the register's scan hop), +0.440
ns into its D pin and +0.419 to +0.507 ns through the pair gates, and at
tt_025C_1v80 +0.509 ns or more, so no hold buffer is needed. The worst hold
of the changed block (+0.068 ns, ``u_ingress.bias[1]``) lies outside the
change.

The figures of section 5.3 follow from their inputs: 457 and 872 um of
wire, 381 and 727 um of Manhattan distance, D of 370 um, and 106 and 88 um
for a tap. The reach check on the routed base passed with 362.9 um for
clusters and 79.9 um for taps, and it failed on a copy without one cluster.
The [frozen] check found no change to ports, pins, pin order, outline,
placement, base layers or clock tree.

Some checks of the changed block had not run when it was read. In
``build/refine_off/checks`` the latency test failed to start its simulator
at both grades, and the base-mask check left no result. The scratch latency
runs on the patched RTL gave 83 cycles at 10.716 ns and 79 at 12.86 ns.
``make refine-off-checks`` has since run them on ``r139`` (run record of
release 1.6). Both changed
configurations passed every sign-off check except record, for which
``runs/signoff.csv`` has no row yet, and the base's runs failed record only
on excepted endpoints and wire length, which a recording run fixes.

6 Review of the Fold and the Square Outline
===========================================

Release 1.7 folds refinement off into the RTL (commit d94427f) and adds the
square-slot derivative (design specification, section 5.4). The fold was
read after its commit and the square's plan, outline files and sign-off
configurations before theirs, against the requirements, the patches of
release 1.6, the locked bench, the routed square of run ``r147`` and the
wide block of run ``r144``. Each hunk of the four patches was applied to
an export of the release 1.6 commit and compared with the folded files,
and a static timing session read the square's routed DEF and parasitics.
Sign-off itself was not run for the review. Table 6.1 lists the faults
found, the fix for each and the test or run that covers it.

.. list-table:: Table 6.1 Review findings of release 1.7
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - CI and ``make signoff`` built only the default outline, so nothing
       placed the square, checked its floorplan, ran its early sign-off or
       proved its placed netlist, and the wide block's clean-up removed
       the shared synthesis that the square's configurations name.
     - serious
     - ``make ci`` and ``make signoff`` loop over every outline, and the
       clean-up removes every outline's folder before the wide block
       rebuilds the synthesis.
     - CI time and log with both outlines; the release run
   * - 2
     - The square's stage margins were a copy of the wide block's and
       missed synthesis by 0.38 ns and placement by 0.54 ns on ``r147``;
       the wide block's margins were not refitted after the fold, and the
       square had run one placement draw.
     - serious
     - Both outlines were taken to global route on draws 1 to 4 (runs
       ``r143``, ``r147`` and ``r148``) and routed on three or four draws
       (``r150``); each outline's margins are the middle of its two draws
       with the least overflow.
     - ``make stage-margins`` on both outlines (pass on the committed
       draws)
   * - 3
     - refine_clear and refine_zero were extra benches only, and none of
       the twelve design-file runs set the zero rule, so gate simulation
       and a release run never saw bits 31 and 32 together.
     - minor
     - refine_zero takes refine_stalls' place in both grades' design
       files; refine_stalls and refine_clear stay extra benches.
     - bench and gate simulation of the recording runs (``r152``); the
       ``--release`` run's gate-simulation list
   * - 4
     - The change record of the design specification named the bit's
       tests as all in the design file and gave no result of the folded
       RTL.
     - minor
     - The record names the five in the design file and the two that are
       not, and the 89-cell difference with its cause.
     - none beyond the documents
   * - 5
     - README and the flow document's section 7.3 still described the ECO
       files and targets of release 1.6 as present.
     - minor
     - Rewritten for release 1.7; they name the release 1.6 commit.
     - a search of the repository for the removed names
   * - 6
     - The floorplan check did not check macro orientation.
     - minor
     - The check fails a macro in an orientation other than the outline's
       or turned by 90 degrees.
     - floorplan check on both outlines; seen to fail on a copy with one
       macro in R90
   * - 7
     - The plan placed the egress FIFO along the south channel, while on
       ``r147`` 994 of its 3,168 entry flops lie there.
     - minor
     - The plan states where the FIFO lies; port slack holds (+2.95 ns on
       ``m_axis`` outputs on ``r147``).
     - port budgets of sign-off on the square
   * - 8
     - The plan's mean insertion for the square's tree (4.8 to 5.0 ns) was
       exceeded by the farthest SRAM clock pin on ``r147`` (5.115 ns).
     - minor
     - The plan gives the wide block's figure as the aim, and the run
       record the measured one.
     - clock depth report on the square

The other cases held. Every macro is R0, and on ``r147`` each supply
ring's east and west faces take 7 to 8 met4 to met5 vias per supply. The
ingress reaches the side-data macros and the trackers with +1.26 ns on the
``s_axis`` inputs, and every ``dout1`` pin faces north with its capture
flops 26 to 63 um north of it (worst read path +3.41 ns at ss). The
floorplan check found no port 0 face short of its channel, and the routed
square has no DRC marker. The sign-off feed points equal the floorplan's,
and an estimate of the drop on the five straps fed from the east only gave
about 20 mV against the 48 mV allowed. The chains keep their lengths in the
taller die (stitched length 162.2 mm against 173.1 mm), the keep-out holds
no cell or wire, the spare reach check passes on the square and fails
without cluster 00, the 45% band binds before the die-area goal (3.68 mm2
with 31,000 um2 more cells), and the ingress pocket holds 134 pins at a
mean pitch of 1.63 um with no congestion at global route.

Seven findings were raised when the release was planned, before any of its
work. Table 6.2 gives each with what answers it.

.. list-table:: Table 6.2 Findings raised before the work
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The bit's tests stood in the 60 fps design file only, while the
       72 fps configurations read their own, so gate simulation, CI and
       the 72 fps release would never run bit 32.
     - serious
     - Both design files hold the same twelve runs, five of them the
       bit's, and each grade's configuration names its own file.
     - the ``--release`` report at 10.716 ns lists the bit's runs among
       its gate-simulation runs
   * - A macro turned by 90 degrees leaves its met4 supply ring parallel
       to the met5 straps, with most placements unconnected.
     - serious
     - R0, MX, MY and R180 only (every macro R0), with the reason in the
       plan.
     - the floorplan's grid check, the floorplan check's orientation rule,
       sign-off's macros and grid checks on the square
   * - A central spine between two tracker columns makes the die about
       2,130 um tall and falls outside the aspect window or the goal.
     - serious
     - Four arrangements sized before any run (Table 5.5 of the plan);
       only the west spine with the side-data row north fits, and the
       derivative's die goal is 3,720,000 um2.
     - the sizing table; the floorplan check on the square; sign-off's
       die goal
   * - The fold re-rolls every placement draw, and a shared seed or
       margin file would tie the wide block to the square.
     - serious
     - Draw, margins, aspect, band, pin regions, macro rows and channel
       rules are each outline's own. The wide block took draw 1 and the
       square draw 2.
     - overflow on draws 1 to 4 of each outline; the wide block's routed
       DEF checksum before and after the square's files landed
   * - CI placed only the wide block.
     - serious
     - CI places every outline with its floorplan check, early sign-off
       and equivalence.
     - ``.ci/run`` time and log with both outlines
   * - The wide block's band floor of 44.65% was quoted for the square,
       whose row gives about 44.74%.
     - minor
     - The floorplan check derives the band from the outline's own row.
     - floorplan check on the square (44.79%, floor 44.74%)
   * - With the side-data row along the north edge, the ingress pins have
       only the spine's width, shared with the capture rows of the north
       strip.
     - minor
     - The plan gives the pocket (218.1 um), pin pitch (1.63 um mean) and
       met2 tracks (474), and the S macro's capture rows lie east of it.
     - pin placement and global route on the square's four draws

7 Review of the Flow on Every Draw
==================================

Release 1.8 keeps the RTL and the netlist of release 1.7 and changes the
flow so that each outline's figures hold on every placement draw. The
trace of release 1.7's eight draws (run ``r155``), the trials (``r156`` to
``r158``) and the planned fixes as integrated were read before the flow
changes were committed, against the requirements, the plan's sections 4
and 5 and the first results of the integrated flow on all eight draws
(run ``r159``). The reading included static timing sessions on each draw's
routed DEF with the flow's parasitics, which are not sign-off figures.
Table 7.1 lists the faults found, the fix for each and the test or run
that covers it.

.. list-table:: Table 7.1 Review findings of release 1.8
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The tree stage held its cells by master, so its setup repair could
       not touch 705 cells on wide draw 1 that are not tree cells: 549
       repair buffers, 135 design-repair buffers, 21 port buffers, and 79
       cells of the reset trees that the reset budget relies on.
     - serious
     - Only the buffers reached from the clock pins through buffers and
       clock gates are held.
     - the tree stage's spread and the routed slack on all eight draws
       (``r161``)
   * - 2
     - The square's global route with the corridor held to 60% left 13,
       2, 14 and 14 gcells once the reset budget and the held tree changed
       its placement, against 5.
     - serious
     - The pin faces are held on the square too, at 60% (3, 3, 5 and 17
       gcells on ``r160``). No setting met 5 on every draw; the miss is
       listed.
     - global route on the square's four draws (``r161``)
   * - 3
     - Nothing in the plan moves the tree's size, insertion or power:
       1,368 to 1,618 buffers against 1,077, 4.69 to 5.35 ns against
       about 4.2 ns, 14.6 to 16.4 mW against 14.05 mW.
     - serious
     - None found. The cause is the FIFO entry subtree that sets the
       target for every branch (plan, section 4.5), and the trials of
       ``r157`` are listed with the miss.
     - sign-off's power and clock items on all eight draws
   * - 4
     - The derived leaf aims at about 108 ps at tt on estimated wires,
       and the tree stage's slew grew 41% by routing on wide draw 1, so a
       derived leaf would route to about 152 ps.
     - serious
     - The derivation's buffer count is a floor and is stated so; the
       routed slew is judged on every draw by sign-off's clock item.
     - sign-off's clock slew on all eight draws
   * - 5
     - The derived insertion is that of the longest path, but it was
       labelled and compared as a mean, and the plan's leaf cap (32)
       differed from the script's (24).
     - minor
     - The plan calls it the longest path and states that the mean lies
       within the spread below it; the cap is 24 in both.
     - plan, section 4.5
   * - 6
     - The spread and the SRAM offsets are bounded at the tree stage only;
       routed they reach 0.33 to 0.61 ns and 0.248 ns, and hold at tt
       into an SRAM address pin was +0.00007 ns on wide draw 3.
     - minor
     - None; the bounds are the tree stage's, and hold is judged by
       sign-off on every draw.
     - sign-off's hold on all eight draws
   * - 7
     - Clock gate CLK pins get no slew aim and reach 197 to 218 ps at tt,
       which sign-off's register slew does not judge.
     - minor
     - None; listed as a weakness.
     - none
   * - 8
     - The ingress port paths set the routed figure on several draws: the
       budget counts from the mean arrival, while the ingress registers by
       the clk_pix pin are clocked 0.7 to 0.8 ns earlier (wide draw 4,
       ``s_axis_tvalid`` to ``u_ingress.accept_row[9]``, +0.577 ns).
     - serious
     - None in this release; it is a cause of the draw spread that is
       listed with the stage margins.
     - routed clk_pix and its worst path on all eight draws
   * - 9
     - One set of stage margins still did not fit: the wide synthesis
       residual spanned 0.646 ns and the square placement 0.597 ns.
     - serious
     - The margins are refitted to the final draws; what does not fit is
       listed.
     - ``make draw-table`` on both outlines (``r161``)
   * - 10
     - The reset budget of 7.3 ns leaves 1.2 ns, not 1.4 ns, over the
       square's planned path, and the layout's constraints read the grade
       only from the environment.
     - minor
     - The plan states both allowances; the grade is read as in
       ``ofu.sdc``.
     - sign-off's shift path on all eight draws
   * - 11
     - No stage report shows the reset budget.
     - minor
     - None; the shift path is judged by sign-off on every draw.
     - sign-off's recovery item in shift
   * - 12
     - With ``test_mode`` free, its port buffer took the diode that was
       meant for the bypass muxes across the die.
     - minor
     - Each bypass mux's select pin gets the diode.
     - sign-off's antenna item on the committed draws
   * - 13
     - The spare registers are always clocked, and 12 leaves on wide
       draw 1 drive only spares.
     - minor
     - None; their share is 0.29% of the block's power (release 1.7).
     - ``make spare-power``
   * - 14
     - Sign-off of square draw 3 failed for want of disk space and was
       unchecked.
     - serious
     - The draw's items were run again.
     - sign-off items of all eight draws (``r161``)
   * - 15
     - Sign-off hold at ff missed by 1.2 ps on wide draw 2, at a scan hop
       into ``u_egress.fifo_data[82]``, where the flow read +0.032 ns.
     - serious
     - The ECO repairs hold to 0.09 ns in place of 0.06 ns.
     - sign-off's hold on all eight draws (``r161``)
   * - 16
     - Draws built side by side raced on the technology set-up's stamp.
     - minor
     - The technology set-up is built before the draws.
     - ``make draws``
   * - 17
     - The documents cited runs without a record, and comments cited
       unnumbered runs.
     - minor
     - The run record of ``r155`` to ``r165`` holds them, and the comments
       cite run numbers.
     - this record

Table 7.2 gives the findings raised before the work, with what answers
each.

.. list-table:: Table 7.2 Findings raised before the work
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A slew aim of 135 ps at ss asks for a heavier tree, while sign-off
       judges register slew at tt, where the ECO already sizes leaves to
       135 ps; 145.5 ps on ``r144`` came from a pin that the ECO cannot
       size.
     - serious
     - The trace names the pin's driver (a leaf already at clkbuf_16) and
       the ECO's resized leaves; the slew at tt is judged at the tree
       stage and routed.
     - sign-off's clock item and the tree stage's slew on every draw
   * - The reset bound named no mode, and moving or rebuffering the reset
       also moves the synchronized release's recovery and removal.
     - serious
     - The plan derives each outline's path and sets the layout's budget
       (section 4.2); the target is +3.0 ns at 10.3 ns in shift, with
       recovery and removal judged on every draw.
     - sign-off's shift, recovery and removal items on every draw
   * - A routed spread within 0.3 ns could be met by lowering the better
       draws, and the stage margin check allows 0.3 ns either side.
     - serious
     - One set of margins per outline is judged on all four draws with a
       residual range of at most 0.5 ns, and every draw's routed slack is
       held to the committed draw's release 1.7 figure less 0.1 ns.
     - ``make draw-table`` on both outlines
   * - A cap on clock power alone can be met by moving power into hold
       buffers, and ``r128``'s figure has no basis on the square.
     - serious
     - Clock power at or under 14.05 mW wide and the derived figure on
       the square, with the total power and hold buffers beside it.
     - sign-off's power item on every draw
   * - The plan's insertion aims (4.79 ns square, 3.8 ns the grade) match
       no measured tree, and lifting the tree stage's bounds would let
       every draw route.
     - serious
     - The plan derives each outline's tree (section 4.5); no bound of
       the flow is lifted, and draw 2 was traced with it lifted for
       diagnosis only.
     - the tree stage's clock report on every draw
   * - An RTL change would re-roll every draw.
     - minor
     - The RTL stays frozen.
     - synthesis equal to release 1.7's netlist byte for byte
   * - One gcell on the committed draw is met by picking a draw.
     - minor
     - Every draw at or below 5 gcells, the committed one at or below 1.
     - global route on every draw
   * - Wording of release 1.7's figures, and hold on draws that are not
       signed off read from the flow.
     - minor
     - Corrected; hold on every draw from sign-off's timing item.
     - sign-off's timing item on every draw

8 Review of Hold Repaired to Sign-off
=====================================

Release 1.9 keeps the RTL and the netlist of release 1.8 and sets every
hold margin of the flow from a traced difference. The trace of release
1.8's eight draws (run ``r167``), the leaf trials (``r168``), the planned
margins and the uncommitted flow changes were read before the flow
changes were committed, against the first builds of the changed flow on
wide draw 1 and square draw 2 (run ``r169``). The reading included timing
sessions on those builds' routed blocks and three trial ECO runs on square
draw 2's finished block with one setting changed each. Table 8.1 lists
the faults found, the fix for each and the test or run that covers it.

.. list-table:: Table 8.1 Review findings of release 1.9
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The ECO's hold floor passed when it could read no path: on a block
       without constraints the worst hold read 1e9 and no end was under
       the floor.
     - serious
     - Both procedures stop with an error when a corner has no timed hold
       path.
     - ``make hold-floor``, whose last case cuts every hold path and must
       stop
   * - 2
     - Sign-off's clocks item was not yet in the first builds' folders
       when they were read, and square draw 2's tree differs from
       ``r161``'s on the same placement (100 of 1,181 buffers elsewhere),
       so its pass says nothing of the failing leaf's cause.
     - serious
     - The item had not finished; it passed on both (133.9 ps on square
       draw 2). The leaf's cause, a register placed 472 um from its leaf,
       is cured in the tree stage by moving isolated sinks, not by the
       draw.
     - sign-off's clocks item on all eight draws of ``r170``
   * - 3
     - The extraction accepted SPEF files left from an earlier round when
       the extractor exited without writing.
     - minor
     - Each corner's SPEF is deleted before the extractor runs.
     - ``make hold-floor``, with an extractor that writes nothing
   * - 4
     - The hold record reads stale parasitics after steps that change
       wires without extracting (up to 48 ps low, and once 19 ps high).
     - minor
     - Only the rows after an extraction (``start``, ``*_extracted``,
       ``final``) are fresh; the record of ``r167`` extracted every step's
       database again.
     - the run record's Table 1.1
   * - 5
     - A loss of 13.1 ps between the first repair and the first fresh
       extraction on square draw 2, above the 12 ps that the margin names.
     - minor
     - The margin covers routing of the repair's own buffers; the final
       hold rounds repair the rest, and the floor stops the stage.
     - the final rounds of each ECO log (``r170``)
   * - 6
     - The 0.005 ns floor leaves 0.6 ps over the largest port input
       difference of ``r167`` (4.4 ps); on wide draw 1 the port inputs read
       3.1 ps lower at sign-off at tt and higher at ff.
     - minor
     - Kept, with sign-off's hold on all eight draws as the check.
     - sign-off's timing item on all eight draws (``r170``)
   * - 7
     - Output ports read 30 to 133 ps below sign-off in the flow, because
       the router's timer takes the reference register's late arrival for
       their hold; a repair there would add buffers that sign-off does not
       need.
     - minor
     - None needed while no output port is near the floor; the trace now
       gives outputs a class of their own.
     - ``scripts/hold_correlation.py`` per draw
   * - 8
     - The trace's classes put the FIFO's Gray-code synchronizers under
       functional and had no class for spare registers.
     - minor
     - Matched as the buffer census matches them, and a spare class added.
     - the tables of ``r167`` made again
   * - 9
     - The final hold rounds ran three times when a round changed nothing.
     - minor
     - The rounds end when a round changes no cell.
     - the ECO log of a trial with a raised floor
   * - 10
     - The flow document did not give the hold headroom that a metal-only
       change has on the new base: ends at 0.02 ns, where release 1.8 left
       0.09 ns.
     - minor
     - Section 7.4 gives it.
     - the flow document
   * - 11
     - Sign-off setup at ss fell on square draw 2 from +1.389 to +1.083 ns
       on a path that no hold buffer touches.
     - minor
     - The tree changed with the budgets read on wires; the routed floor
       of +0.975 ns is judged on every draw.
     - ``make draw-table`` on both outlines (``r170``)

Table 8.2 gives the findings raised before the work, with what answers
each.

.. list-table:: Table 8.2 Findings raised before the work
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A compact FIFO block fits only the spine or the keep-out corridor,
       which overflowed on run ``r32``.
     - serious
     - No FIFO block and no packed egress pins.
     - runs ``r32`` and ``r33`` of the floorplan record
   * - The tree's derived floor already sits at the far corner, so a
       re-derivation modelling the padding would only follow the builder.
     - serious
     - No target is re-derived; clock power and tree size stay listed.
     - the pending rows of clock power and tree size
   * - The square's failing leaf drives a clk_pix read-pointer
       synchronizer, not FIFO entries, and every 72 fps crossing is bounded
       at 10.3 ns.
     - serious
     - The leaf was traced to an isolated sink and fixed in the tree stage.
     - sign-off's clocks item on every draw (``r170``)
   * - Port buffers (206 and 209 on wide draws 2 and 3) come from the port
       offset on top of each stage's margin, which a trace of ends that
       sign-off reads lower would never see.
     - serious
     - Every end under 0.12 ns was traced; the offset is removed and the
       budgets are read on wires.
     - hold buffers by class per draw (``r170``)
   * - A 0.30 ns register bound on the port registers would pass with
       nothing cured, since the 0.7 to 0.8 ns is derate and credit.
     - serious
     - The ingress paths were split into arrival, derate, credit and data
       delay; no ingress register is clocked more than 0.16 ns from the
       mean, and the release 1.8 record is corrected.
     - the run record of ``r167``
   * - The ECO lost 28 ps after its repair on ``r159``, so a margin set
       from the final reading alone would leave ends near -0.02 ns.
     - serious
     - Every step was read on its own extraction; the ECO ends with hold
       rounds on fresh extractions and fails under its floor.
     - ``make hold-floor``; sign-off's hold on all eight draws
   * - The flow picks port reference registers on a tree without wires.
     - serious
     - The budgets are read again once each stage's parasitics are loaded.
     - port hold by class from sign-off's timing item on every draw
   * - A cap of the committed draws' total power fails four of release
       1.8's draws already.
     - serious
     - Total power per draw against that draw's release 1.8 figure, and
       total less clock power against 115.6 and 115.7 mW.
     - sign-off's power item on every draw
   * - Judging every change against the other outline's release 1.8
       figures rejects every change.
     - serious
     - Each change is judged on both outlines' four draws, and figures
       without a limit against the same draws without it (``r169``).
     - the per-draw tables of ``r169`` and ``r170``
   * - Square draw 2 with three listed attempts would end as release 1.8.
     - serious
     - Sign-off's hold and clock slew on all eight draws are the purpose.
     - sign-off's timing and clocks items on all eight draws

9 Review of the Lost-Count Fix
==============================

Release 1.10 changes the egress FIFO's RTL so that, after a clk_pix
reset, the count of queued words waits until the synchronized read
pointer has been seen equal to the write pointer (design specification,
section 4.2). The change, the bench runs before and after it (run
``r177``) and the layouts of every draw (runs ``r178`` and ``r179``) were
read before the recorded sign-off (run ``r180``). The reading was of the
RTL, the crossings and the layout reports; no formal proof covers the
change. Table 9.1 lists the findings, the fix for each or the reason for
none, and the test or run that covers it.

.. list-table:: Table 9.1 Review findings of release 1.10
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The equality that ends the wait is taken on a synchronized
       multi-bit pointer, which may be in transit: a sample that mixes
       old and new bits and equals the write pointer would start the
       count early.
     - serious if possible
     - None needed, by reasoning: the follow can still be in progress at
       the release only after a late clear, and then the read pointer's
       Gray code moves from the old write pointer's towards 0 with bits
       that only fall, so a sample equal to 0 is the settled value. With
       no clear, the copy settles within the 16-cycle reset, before the
       release.
     - ``resets`` seeds 1 to 4 and ``testmode`` at both grades (``r177``);
       reasoning only for the mixed sample
   * - 2
     - If the read pointer never followed the write pointer after a clk_pix
       reset, the count would never be taken and the clk_fab handshake
       would hang.
     - minor
     - None: the read pointer follows through clk_fab's copy, which runs
       until its own reset has ended and the clk_pix request has fallen;
       only a reset shorter than the interface specification's 16 cycles
       could end the copy early, and the earlier design then presented
       stale entries. Written in the design specification, section 4.2.
     - no test; reset lengths below the minimum are outside the
       specification
   * - 3
     - Free entries (``s_axis_tready``) and clk_fab's loads still rest on
       timing, not on a seen follow.
     - minor
     - None: both are used only after the handshakes, and the clear starts
       at most four cycles after the later request, at least 16 cycles
       before the copy ends. Written in the design specification,
       section 4.2.
     - the bench's reset runs at both grades
   * - 4
     - Sign-off's mutant draw of the changed RTL no longer holds the
       inverted settle compare (mutant 113 up to release 1.9), and the
       project's proof of it stays undecided.
     - minor
     - Listed as ``mutant_proofs``; the own proof still runs on every
       ``make design-checks``.
     - ``make mutant-proofs`` (``r177``)
   * - 5
     - The floorplan sizes each outline from the cell area, so the fix
       moved both dies by a few microns and, with them, the east pins,
       the square's north pins and the east feed points: a parent that
       froze release 1.9's outline must take the new one.
     - serious for the hand-off
     - None in the flow; the integration notes, section 13, give the new
       dies, pins and feed points, and the sign-off configurations take
       the new feed points.
     - ``make check-views`` on both outlines (LEF size and pins, ``r180``)
   * - 6
     - On the new netlist wide draws 2 and 3 stop at the global-route gate
       and draw 4 at the tree stage's bound, so the flow no longer passes
       every draw.
     - serious for the flow
     - Listed as ``draw_gates``; draw 1 is committed. With the gates
       lifted in a scratch copy the three draws pass sign-off's timing,
       clock and power items.
     - runs ``r178`` and ``r179``
