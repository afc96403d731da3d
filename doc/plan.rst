=========================================
Occlusion-Fill Unit: Design Specification
=========================================

1 Design
========

The occlusion-fill unit (OFU) sits after the stereo matcher's left-right
check of an automotive front-camera SoC and fills every invalid pixel of a
960 x 540 disparity map at 60 or, in the faster speed grade, 72 frames per
second. Each frame is processed in
two passes. In pass one the rows arrive bottom-up, and every pixel leaves as
a 96-bit side word that holds its nearest valid pixels below (S, SW, SE).
The SoC stores the side words and returns each one with its pixel in pass
two, in which the rows arrive top-down. Pass two finds the nearest valid
pixels above (N, NW, NE) and in the same row (W, E), ranks the eight
candidates, refines the chosen one along its segment and writes the filled
disparity.

The block is one level, ``ofu``, with the top module ``ofu``. It has two
clocks, two resets and nine SRAM macros of the sky130 kit, and it is
implemented flat. The parameter ``REACH`` is the largest search reach in
pixels and rows. It sets the window depth and does not change throughput.

Everything seen at the ports (formats, arithmetic, resets and error cases)
is specified in the interface specification, which this document does not
repeat.

2 Clock Rate and Throughput
===========================

A line slot is 1,080 cycles for 960 pixels, and a frame takes 2 passes of
600 slots. The block is built in two speed grades from one layout, and the
grade sets the pixel clock. Table 2.1 gives them. clk_fab is 90 MHz in both.
The layout is closed at 72 fps, and the 60 fps grade is a slower bin of
the same block, signed off against its own limits.

.. list-table:: Table 2.1 Speed grades
   :header-rows: 1

   * - Grade
     - Frame rate
     - clk_pix
     - Period
   * - 60 fps
     - 2 x 600 x 1,080 x 60
     - 77.76 MHz
     - 12.86 ns
   * - 72 fps
     - 2 x 600 x 1,080 x 72
     - 93.312 MHz
     - 10.716 ns

The unit takes one pixel per cycle. At 60 fps a row costs its 960 accepted
beats, one cycle in which ``s_axis_tready`` falls, ``REACH`` flush shifts
and the few cycles of the tready pipeline, about 960 + 64 + 4 = 1,028
cycles at ``REACH`` = 64. The row before a configuration beat waits a
further 14 cycles or so for the fill path to drain, which gives the 1,042
cycles that the workload run measures. Both lie within the 1,080-cycle
slot.

2.1 Egress rate at 72 fps
-------------------------

At 72 fps clk_pix is faster than clk_fab, so the egress and not the pixel
rate bounds a row. A row writes its 960 words into the FIFO in 960
consecutive window shifts, because the first ``REACH`` beats of a row fill
the window and write nothing, and the ``REACH`` flush shifts write the
row's last words. With ``m_axis_tready`` high the fabric reads one word per
clk_fab cycle, so over the 960 shifts it takes 960 x 10.716 / 11.11 = 926
words, and 34 more enter than leave. The 64 shifts that write nothing at
the start of the next row drain the FIFO again, so each row starts with it
empty. Over a whole 1,080-cycle slot the fabric can take 1,041 words, so
the rate holds on average and only the row's own length is at stake.

The credit test of section 3.4 allows a shift while the free count exceeds
the words in flight plus one. The 13 stages behind the window (Table 3.3)
hold up to 13 words, so while ingress is throttled the FIFO holds about
32 - 13 - 1 = 18 words. The pointer loop needs most of them. A written word
reaches the clk_fab side about 1 clk_pix and 3 clk_fab cycles later (Gray
register, two synchronizer stages, decode), and a read entry counts as free
about 1 clk_fab and 3 clk_pix cycles later, with the output register and
the registered credit flag on top, about 10 to 12 words in all. About 6
words of slack therefore remain. The workload run at 10.716 ns measures
``FIGURE row_cycles`` at 1,070 cycles for the row before a configuration
(run ``r98``, against 1,042 at 60 fps), so the throttle costs 28 cycles and leaves 10 cycles of
the slot.

The slack and not a count of cycles bounds what may be added. A word taken
from the slack costs about one row cycle while some slack remains. Past it
the fabric finds the FIFO empty in mid-row, loses read slots and the row
grows by tens of cycles. With 4, 6 and 7 words more of credit reserve, which
stand in for stages behind the window, the row before a configuration takes
1,074, 1,076 and 1,112 cycles (run ``r100``). Each stage behind the window
holds one more word in flight and adds a drain cycle to the row before a
configuration, so four stages take about 1,074 + 4 = 1,078 cycles and leave
2 words of slack. The budget is four stages, although the latency of Table
3.3 would allow 11. A deeper synchronizer, a registered free count or a
register in the FIFO's read path spends the same slack and must be
measured at 10.716 ns. The design adds none of these.

The row slot also holds only while clk_fab keeps its rate. With clk_fab at
11.22 ns (1% slow) the workload's longest row takes 1,080 cycles, and at
11.33 ns (2% slow) 1,088 (run ``r100``). clk_fab must therefore run at
90 MHz with no down-spread, at 89.1 MHz or more.

The FIFO keeps 32 entries. The Gray pointers need a power of two, and 16
entries would lose 16 words of slack, far past the point at which the
fabric starves. A FIFO that never throttles a row needs room for the
34 words of surplus beside the loop and the words in flight, so 64 entries.
Its 32 extra words are 3,136 scan flops, and its read multiplexer doubles,
about 0.12 mm2 of cells and 0.26 mm2 of outline at 45% utilization,
against the 53,001 um2 that the die-area goal leaves (section 5.1).

3 Units and Pipeline
====================

Table 3.1 lists the units. Each module is in a file of its own.

.. list-table:: Table 3.1 Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - Ingress
     - ``ofu_ingress``
     - skid buffer, parser, configuration, pass sequencer, row and column
       counters, credit test
     - flops
   * - Window
     - ``ofu_window``
     - ``REACH`` + 1 slot lookahead, west register, east search
     - (``REACH`` + 1) x 20 flops
   * - Vertical trackers
     - ``ofu_vtrack`` (V, DL, DR)
     - per-column state for one direction
     - two 512x32 macros each
   * - Side-data delay
     - ``ofu_side_delay``
     - side word from ingress until its pixel is at slot 0
     - three 256x32 macros
   * - Selector
     - ``ofu_select``
     - ranks the present candidates, takes the bias rank
     - flops
   * - Plane refiner
     - ``ofu_refine``
     - four pair interpolations, segment mask, average
     - reciprocal tables
   * - Egress
     - ``ofu_egress``
     - word packing, status counters and status word
     - flops
   * - Egress FIFO
     - ``ofu_async_fifo``
     - clk_pix to clk_fab, 32 words of 98 bits, output register
     - flops
   * - Wrappers
     - ``ofu_sram_512x32``, ``ofu_sram_256x32``, ``ofu_clock_gate``,
       ``ofu_sync``, ``ofu_reset_sync``
     - kit macros and cells
     -

3.1 Vertical trackers
---------------------

The three trackers serve both passes. V follows column c (S in pass one, N
in pass two), DL reads column c - 1 of the previous row (SW, NW) and DR
reads column c + 1 (SE, NE). Every tracker writes column c. Port 0 of each
macro writes and port 1 reads. Columns 0 to 511 are in the first macro and
512 to 959 in the second.

The stored word of column x after row r is the candidate that pixel
(r + 1, x) sees along the tracker's direction. A valid pixel stores itself
with distance 1. Otherwise the word read is stored with its distance raised
by one, or as absent once the distance would exceed the reach. The write of
column x for a row always follows that row's last read of x (V and DR read
x for pixel x or x - 1, before pixel x writes, and DL reads x for pixel
x + 1 while pixel x is still one slot ahead of the write), so no address is
read and written in one cycle.

Three rules keep unwritten or stale words out of every output: row 0 of a
pass ignores what it reads, DL is absent at column 0, and DR is absent at
column width - 1. The macros are therefore never cleared.

3.2 SRAM read timing
--------------------

The macros register their inputs on the rising edge and give read data
after the falling edge, which leaves half of the cycle before capture,
6.43 ns at 60 fps and 5.358 ns at 72 fps. The macros' view is typical only,
so their delays carry a 10% derate, twice that of the cells. The view gives
0.38 to 0.53 ns from the falling edge of ``clk1`` to ``dout1``, at most
0.58 ns derated, and the capture flop's setup and the wire from the pins
take about 0.5 ns. At 72 fps the setup uncertainty (0.39 ns), the derates
on the unshared tree (about 0.41 ns) and the spread between a macro's
clock pin and its capture flops (up to 0.41 ns on ``r89``) leave about
3.1 ns of the half cycle in the worst case. Because the view is typical
only, these paths are estimates. Port 1 data is captured in flops inside the SRAM wrapper, with no
logic in between, and those flops are placed at the macro pins. The macro's
read data is valid only in the cycle after a read, so the capture flops load
only then. Each pixel's tracker and side-data words are then held until the
pixel is at slot 0, however the window pauses.

Each port's clock passes a clock gate (section 3.8), which delays the SRAM
clock pin by about 0.3 ns at the slow corner. The clock tree balances the
pin behind its gate with the registers, so the half cycle keeps the same
budget, and the tree stage holds every SRAM clock pin within 0.25 ns of the
register mean at ss_100C_1v60.

3.3 Window
----------

The window has ``REACH`` + 1 slots of 20 bits (disparity, valid flag and
label). It shifts when a pixel beat is accepted, and during a row-end flush
of ``REACH`` shifts. Pixel c is at slot 0 when pixel c + ``REACH`` has
entered slot ``REACH``. The east candidate is the first valid pixel of the
same row in slots 1 to reach, found by a priority select that is pipelined
over two stages. The west candidate is a running register at the window
exit, cleared at the start of each row.

3.4 Credit and flow control
---------------------------

Behind the window every stage carries a valid bit and never stalls. A
credit test allows a window shift only while the FIFO's free entries exceed
the words in flight behind the window plus those that the tready pipeline
can still release. The same test drives ``s_axis_tready`` and holds every
row-end flush shift, so no word is lost under egress backpressure. After a
row's last beat is accepted, ``s_axis_tready`` is low until the flush ends,
so the next row's first pixel waits at the source and not in the skid
buffer. A configuration beat is held in the parser until the pipeline has
written its last word, and the status word is queued behind that word.

The skid buffer is a single register stage in front of the parser, which
holds a beat's kind and its 116 data bits. ``s_axis_tready`` is registered
from the same next-state terms as the credit flag, and it stays low from a
row's last beat or a configuration beat until the parser has finished with
it. Every accepted beat therefore finds the entry empty or leaving in the
same cycle, which an induction proof checks (section 7).

3.5 Controllers
---------------

The parser and the pass sequencer are one-hot state machines whose
next-state functions are kept to one level of logic by added states, as
described in "Performance Targeted Synthesis of ASM Controllers on FPGA",
section 2.

3.6 Selector and refiner
------------------------

The selector computes, for each present candidate i, the number of present
candidates j that sort before it ({d_j, j} < {d_i, i}). The candidate whose
count equals min(k, n - 1) is chosen. The four pair interpolations of the
refiner run while the selector ranks, so only the segment mask, the sum and
the average follow it. Table 3.2 gives the widths, which are exact for the
arithmetic of the interface specification.

.. list-table:: Table 3.2 Refiner widths
   :header-rows: 1

   * - Value
     - Range
     - Bits
   * - d_a * t_b + d_b * t_a
     - 0 to 262,016
     - 18
   * - R(s), s = 2 to 128
     - 512 to 32,768
     - 16
   * - pair value p
     - 0 to 2,049
     - 12
   * - sum P of up to four pairs
     - 0 to 8,196
     - 14
   * - Q(m), m = 1 to 4
     - 16,384 to 65,536
     - 17

3.7 Latency
-----------

Table 3.3 budgets the latency from an accepted ingress beat to its FIFO
write at ``REACH`` = 64, with a beat offered in every cycle and a ready
egress. The project's latency test measures it at the clk_pix period of
each grade (section 7). At 60 fps it measures 79 cycles. At 72 fps the
credit test holds the window in the second half of each row even with a
ready egress (section 2.1), and a pixel waits in the window for those
cycles, so the test measures 83 cycles and the margin is 7 cycles.

.. list-table:: Table 3.3 Latency budget
   :header-rows: 1

   * - Segment
     - Cycles
   * - Skid buffer and parser
     - 2
   * - Window, slot ``REACH`` to slot 0
     - 64
   * - Candidate gather
     - 2
   * - Selector, with the pair products in parallel
     - 3
   * - Rest of the pair products, mask, sum, average and rounding
     - 7
   * - Packing and FIFO write
     - 1
   * - Total
     - 79
   * - Limit
     - 90

The refiner's reciprocal product is split into four 19 x 4 digit products,
and each wide sum has a stage of its own, so that no stage needs more than
about 8 ns of logic at the slow corner. The 11 spare cycles are kept, since
the window cannot be deepened.

3.8 SRAM clock gating
---------------------

Each SRAM port's clock passes a clock gate in the SRAM wrapper, with
``scan_en`` on the test enable as for the other gates. The select, write
enable, address and data pins are driven as before, and the read-capture
flops stay on the ungated clock.

A port's gate is enabled in every cycle that selects the port and in the
cycle after. The macro registers its select on the rising edge, and while
its clock stays low after a selected edge, the word line (and on port 0 the
write drivers) stays enabled. A port clocked only in its selected cycles
would be left open, for example the low tracker macro's read port on word
511 for about 560 cycles while its write port writes that word, or the
side-data macros through the whole of pass one. The edge after the last
access samples the select low and closes the port. Table 3.4 lists the
registers behind the rule.

.. list-table:: Table 3.4 Port gate registers, in each SRAM wrapper
   :header-rows: 1

   * - Register
     - Loads
     - Reset value
   * - ``write_hold``
     - ``write_enable``, every clk_pix cycle
     - 1
   * - ``read_hold``
     - ``read_enable``, every clk_pix cycle
     - 1

The hold registers are set while the clk_pix reset is asserted, so every
port is clocked with its select low during a reset and is closed when the
reset is released, whatever it held at power-up or when the reset arrived.
The first cycle after the release clocks every port once more.

No simulation model of the kit shows an open port. The project's models of
both macros therefore check that an edge which samples a port's select low
is followed by another edge within 1.5 clock periods, the period being the
shortest gap seen between two edges, and stop the run with an error
otherwise. Every testbench run that uses the models makes this check.

In scan shift ``scan_en`` opens every gate, so every macro is clocked with
the select, address and data that the chains shift, as it was before the
gates. The macros' contents are then random. No test and no function
depends on them, because the rules of section 3.1 keep unwritten words out
of every output.

Two timing paths follow from the gates. The enable must reach the gate's
latch before the rising edge at the gate, which is about one gate delay
ahead of the registers. The worst enable is the read select of the DR
tracker's high macro, through the column + 1 and the row-end compare. The SRAM inputs are held against a clock that is about 0.3 ns later
than the register tree at the gate, which the hold repair of the ff and tt
corners covers.

4 Clocks, Resets and Test
=========================

Table 4.1 lists the clocks. They are asynchronous in every mode.

.. list-table:: Table 4.1 Clocks
   :header-rows: 1

   * - Clock
     - Mode func, 60 fps
     - Mode func, 72 fps
     - Mode shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk_pix
     - 12.86 ns
     - 10.716 ns
     - 50 ns
     - 0.39 ns
     - 0.05 ns
   * - clk_fab
     - 11.11 ns
     - 11.11 ns
     - 50 ns
     - 0.33 ns
     - 0.05 ns

4.1 Crossings
-------------

The only crossings are the egress FIFO, the reset synchronizers and the
reset handshake between the domains. The FIFO's binary pointers are copied
every cycle into Gray registers, which cross through two-flop
synchronizers. Its storage is written on clk_pix and read by a clk_fab
multiplexer selected by the read address, qualified by the synchronized
write pointer. The head word is presented from a clk_fab output register
(first-word fall-through), so every ``m_axis`` output comes from a clk_fab
flop, and ``m_axis_tready`` drives only that register's load enables. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. No clock groups are used. At 60 fps the bound is
11.1 ns, one clk_fab period. At 72 fps a clk_pix Gray pointer can change
every 10.716 ns, so all its bits must land within one clk_pix period less
the launch skew, and the bound is 10.3 ns for every crossing and reset
input. The constraints choose the bound with the grade.

4.2 Resets
----------

Each domain has one reset synchronizer that asserts asynchronously and
releases on its own clock. In ``test_mode`` the synchronizer is bypassed.

The FIFO storage has no reset, and neither pointer is reset by its own
domain's reset. A pointer that a reset cleared at once could be seen by the other domain before the reset itself, so that
clk_fab would present a stale entry as a new word. Instead each domain holds
a request flop, set by its reset, that crosses to the other domain through
a synchronizer, and the other domain answers with an acknowledge.

- On ``rst_pix_n`` alone the write pointer holds. From the time clk_fab
  sees the request until the request falls, it loads no word into its
  output register and copies the synchronized write pointer into its read
  pointer every cycle, which empties the FIFO, and it acknowledges. A word
  already presented stays until it is accepted.
- On ``rst_fab_n`` the read pointer holds, and the crossing read pointer
  counts a word as gone only when it has been accepted, so the presented word
  is still queued. When clk_pix sees the request it stops writing, adds the
  queued words to the lost count and acknowledges. clk_fab then copies the
  synchronized write pointer into its read pointer until it drops its
  request, three cycles after the acknowledge arrives, so that the copy
  reaches clk_pix before clk_pix writes again.
- With both resets low, the write pointer is cleared to 0 once the clk_pix
  request has stood for four cycles and the clk_fab request is seen. Both
  pointers start undefined, and this clear is what defines them at power-on.
  The read pointer follows the clear through clk_fab's copy and comes back
  through its own synchronizer, about ten cycles later, and a ``rst_fab_n``
  that falls late in a ``rst_pix_n`` pulse puts the clear up to the last
  cycle of the clk_pix reset. After every clk_pix reset, clk_pix therefore
  counts queued words only once it has seen the synchronized read pointer
  equal to its write pointer: the wait of four cycles before the count
  starts then, and not when the clk_fab request is seen.
- Each side drops its request once its reset is released and the
  acknowledge has been seen, and returns to operation when the acknowledge
  has been withdrawn. With both resets low, both handshakes complete after
  the release.

Only the clear and the two copies move a pointer by more than one Gray step,
and each does so inside a handshake, while the other domain takes no count
against it. clk_fab loads its output register from the synchronized write
pointer only after both handshakes have ended. clk_pix computes free entries
only after its own handshake has ended and outside the drop phase of a
clk_fab reset, and by then the pointer has followed: the clear begins at
most four clk_pix cycles after the later of the two requests is set, and
clk_fab copies until its own reset has ended and the clk_pix request has
fallen, at least 16 cycles of that later reset. The count of lost words
waits for the read pointer as above, because it may come as early as five
cycles after the release of ``rst_pix_n``.

The handshake fixes the behaviour of each reset alone, so the minimum reset
length only has to cover the reset synchronizer and the request flop. The
interface specification sets it at 16 cycles of the domain's own clock,
with margin for a slow source edge.

In shift the reset travels from the pin through the bypass and the whole
reset tree to the farthest register, and the crossing bound of section 4.1
(10.3 ns at 72 fps, 11.1 ns at 60 fps) holds the whole path. Table 4.3
gives the path of a planned distribution, derived from the floorplan and
the ss_100C_1v60 Liberty by ``scripts/reset_trace.tcl`` with
``RESET_DERIVE=1``: leaves of 24 reset pins on buf_8, four branches a
buf_16, and a buf_8 repeater 100 um from each branch and every 300 um
beyond, along a path from the pin to the core's centre and then a quarter
of the core's half-perimeter, halved at each level.

.. list-table:: Table 4.3 Planned reset paths at ss_100C_1v60
   :header-rows: 1

   * - Outline, reset
     - Reset pins
     - Path length
     - Stages
     - Delay
     - Margin at 10.3 ns / 11.1 ns
   * - wide, ``rst_pix_n``
     - 4,394
     - 3,234 um
     - 20
     - 5.899 ns
     - +4.401 / +5.201 ns
   * - wide, ``rst_fab_n``
     - 104
     - 2,158 um
     - 14
     - 4.320 ns
     - +5.980 / +6.780 ns
   * - square, ``rst_pix_n``
     - 4,394
     - 3,297 um
     - 21
     - 6.074 ns
     - +4.226 / +5.026 ns
   * - square, ``rst_fab_n``
     - 104
     - 1,947 um
     - 14
     - 4.206 ns
     - +6.094 / +6.894 ns

The layout does not build this tree by hand. On release 1.7 no stage timed
the shift path, because the flow's constraints hold ``test_mode`` at 0, and
placement's repair rebuilt the reset tree for area: the path ran 31 to 47
cells and 3.3 to 5.1 mm of wire, and sign-off left +0.51 to +1.92 ns
(run ``r155``). The layout's own constraints therefore free the bypass and
time both reset pins against a budget 3.0 ns inside the bound (7.3 ns at
72 fps), so that every stage's repair holds the tree. The budget leaves
1.4 ns over the wide block's planned delay of Table 4.3 and 1.2 ns over the
square's for the routed path's detours, which ran 1.0 to 1.6 times the
planned length on release 1.7. The margin to
reach on every draw is therefore +3.0 ns at 10.3 ns and +3.8 ns at
11.1 ns. A faster tree also moves the synchronized release, so its
recovery at ss and its removal at ff and tt are judged with it.

4.3 Modes and scan
------------------

Table 4.2 lists the modes.

.. list-table:: Table 4.2 Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 12.86 ns and 11.11 ns
   * - ``shift``
     - 1
     - 1
     - 50 ns both

Every flop is scanned except the synchronizer stages. Chains 0 to 7 hold the
clk_pix flops and chain 8 the clk_fab flops, so no chain changes clock and
no lockup latch is needed. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``ofu_clock_gate``, with ``scan_en`` on the test enable. They gate the
window, each pipeline stage group, each FIFO entry, the configuration
registers and each SRAM port (section 3.8).

4.4 Timing budgets at 72 fps
----------------------------

The 72 fps grade takes 2.144 ns from every clk_pix path of the 60 fps
grade. The block of release 1.2 (run ``r89``) met clk_pix at 12.86 ns with
1.652 ns of slack, so that layout would miss by about 0.49 ns, and the
netlist is synthesized and placed at 10.716 ns. Synthesis at the grade,
placement and the clock tree must leave clk_pix within about 5% of the
period at ss_100C_1v60, with scan flops, clock gates, derates and
uncertainty in, before any stage is added to the RTL. The budgets of the
other paths follow.

- Clock tree. The clk_pix tree of ``r89`` has a mean insertion delay of
  5.235 ns, and its sinks share only the 1.131 ns root trunk. With the 5%
  derates on the part that launch and capture do not share, a path between
  two leaves pays about 0.05 x 2 x (5.24 - 1.13) = 0.41 ns, 3.8% of the
  period. The tree of each outline is derived in section 4.5. The aim of
  3.8 ns that this grade once set matched no measured tree and is
  withdrawn.
- Resets. In shift, ``test_mode`` bypasses the synchronizers, and the
  clk_pix reset reaches its farthest flop about 9.86 ns after the pin
  (``r89``), against the bound of 10.3 ns at 72 fps, a margin of 0.44 ns.
  In func the synchronized release is timed as recovery at the clk_pix
  period. Section 4.2 derives the reset paths and the layout's budget.
- Ports. The ingress share of 45% is 4.822 ns at 72 fps, against 5.8 ns at
  60 fps, which leaves 5.894 ns inside the block for the input path, its
  setup and the uncertainty. The ingress inputs had 2.008 ns of slack on
  ``r89``, so about 0.84 ns is left. The share assumes that the adjacent
  DMA is closed at the same clock, so that its own output delay shrinks
  with the period. The integration notes give it as the DMA's budget.
  ``s_axis_tready`` leaves from a flop, so it needs only its
  clock-to-output and the wire to the north edge within
  10.716 - 0.39 - 4.822 = 5.5 ns. The egress budgets of 5.5 ns are on
  clk_fab and do not change.
- SRAM read. Section 3.2 gives 5.358 ns from the falling edge, of which
  about 1.1 ns is used.
- Row slot. Section 2.1 bounds the stages behind the window to four.

4.5 Clock tree
--------------

Each outline's clk_pix tree is derived from its placed sinks and the
library by ``scripts/tree_plan.py``, which reads the placed DEF (the port,
the clock gates, every sink and the gate behind it), the clock buffers'
Liberty at ss_100C_1v60 and tt_025C_1v80 and the clock layers' RC. The
register clock pins may have 135 ps at tt, 90% of sign-off's 150 ps, which
the library's ss to tt slew ratio of clkbuf_8 (1.58) makes 213 ps at ss.
Within each gate's group a clkbuf_8 leaf takes the most registers (at most
24) that keep its output under 80% of that slew over the group's median
register pitch. Above the leaves the tree branches four ways, first within
each group and then over the groups, and clkbuf_16 repeaters keep 90% of the
slew over runs of 520 um. The insertion delay is that of the longest path,
from the pin to the farthest gate and from the gate to its farthest
register. A tree balanced to it has its register mean within the register
spread below it, so the measured mean is held to it. Clock power is the cells' internal energy and the C V^2 of wires
and pins at the clock rate, scaled by 0.40, the ratio of the tree buffers'
sign-off power on the workload to that of every edge clocked on release
1.7's wide block. Table 4.4 gives the result. It varies by under 1% over the
placement draws of one outline, because the sinks' spread follows the
floorplan.

.. list-table:: Table 4.4 Derived clk_pix trees
   :header-rows: 1

   * - Outline
     - Registers a leaf
     - Leaves
     - Tree buffers
     - Farthest path
     - Insertion at ss, longest path
     - Clock power, workload, tt
   * - wide
     - 13.2
     - 740
     - 1,077
     - 3,556 um
     - 4.20 ns
     - 11.9 mW
   * - square
     - 13.9
     - 711
     - 1,045
     - 3,771 um
     - 4.26 ns
     - 11.6 mW

The derivation is a floor. The tree builder balances every branch against
the deepest gated subtree, that of a FIFO entry, whose gate drives 98
registers spread over about 2,000 um of the south channel, 1.4 to 1.8 ns
below the gate. The shallower branches, the SRAM port gates among them, are
padded with single-fanout buffers, 136 to 179 a draw on release 1.7, and 80
to 90% of the clock power is in the cells above the gates and behind the
window, gather and refiner gates, which are clocked in most cycles (run
``r157``). The tree stage bounds the register spread to 0.30 ns and the
SRAM clock pins to 0.25 ns from the register mean at ss.

5 Floorplan
===========

The outline is a rectangle of about 3:2 with the long side horizontal. Its
area is set from the synthesized netlist so that the placed cells fill 45%
of the area that the macros, their halos and the keep-out leave free. The
keep-out is 250 x 250 um in the south-west corner and holds no cells, no
signal routing and no grid.

5.1 Sizing
----------

The first synthesis of the full design at ``REACH`` = 64 gave 22,302 cells
and 0.292 mm2 of cell area, well below the 0.5 mm2 that the first sketch
assumed. With the west column of side-data macros as first sketched, the
column (keep-out, three macros and four channels) fixes the height at about
1,616 um, and 45% then needs a die about 2,055 um wide, an aspect of 1.27
with a spine of about 120 um. The macros are therefore arranged more
compactly, as the sketch allowed for a small netlist.

The netlist of the final runs (``r62`` of release 1.1 and ``r89`` of
release 1.2, on the same outline) has 23,479 cells and 0.318 mm2 of
cell area, and scan flops add 0.058 mm2. The outline is the least one
whose rows hold the free area that 45% needs. It starts from the least
outline that the macro grid and the channels of section 5.2 allow, widens
the die until the keep-out corridor keeps its width once the grid has
snapped to the gcell grid, widens the spine while the die is narrower than
an aspect of 1.65, and then grows the north strip a row at a time. The
spine gains rows only when the grid snaps a gcell west, which can add more
than a row of the core's width, so a widening that would overshoot the
wanted area by more than a row gives way to a row. Table 5.1 derives it for
release 1.2. Up to release 1.5 the aspect was 1.6. With the spare cells of
section 5.3 that outline grew the north strip to 39 um, the logic there
took the tracks that leave the spine above the S macro, and global route
overflowed 30 gcells at that corner (run ``r123``). At 1.65 the spine
widens instead, the north strip stays at 28.2 um, and the same placement
overflowed 3 (run ``r124``).

.. list-table:: Table 5.1 Outline of run r62
   :header-rows: 1

   * - Item
     - Area (um2)
   * - die, 2,406.72 x 1,498.72 um (aspect 1.61)
     - 3,606,999
   * - six 512x32 and three 256x32 macros
     - 2,279,368
   * - keep-out
     - 62,500
   * - halos, routing-only gaps, edge strips and core margin
     - 429,192
   * - free area in rows
     - 835,939
   * - free area that 45% needs
     - 834,734
   * - cells at the floorplan
     - 375,630
   * - utilization of the free area
     - 44.9%

The die meets the die-area goal of 3,660,000 um2. One row of the core's
width holds 6,491 um2, so the outline can come no closer to 45% than 0.35
points, and the floorplan check holds the utilization between 44.65% and
45%. The 29,000 um2 that release 1.0 held above 45% came from the regions
whose tracks were least used in ``r41``: the keep-out corridor (180 to
170 um) and the south channel (120 to about 106 um). The upper row channel,
the most used, is one gcell step wider than the lower one (runs ``r44`` to
``r55``).

5.2 Arrangement
---------------

The logic spine runs along the west edge from the ingress pins on the north
edge down to the keep-out. East of it the nine macros form a 3 x 3 grid with
one row per tracker (V, DL and DR from north to south). Each row holds the
side-data macro of the matching side field (S, SW, SE) next to the spine,
then the tracker's low and high macros. The side macros sit next to the
spine because the 96-bit side word enters at the ingress, and with them at
the east edge it crossed the row channels and overflowed. Every macro is in
orientation R0, so its port 0 pins face west (the spine or a column gap) and
south (the row channel below), and its read data (``dout1``) leaves from the
north face. Table 5.2 gives the places.

.. list-table:: Table 5.2 Macro places (lower-left corner, um)
   :header-rows: 1

   * - Row
     - Side-data macro
     - Tracker low
     - Tracker high
   * - V, north
     - ``u_sram_s`` at (419.98, 1,042.70)
     - (960.02, 1,053.96)
     - (1,703.38, 1,053.96)
   * - DL, middle
     - ``u_sram_sw`` at (419.98, 580.40)
     - (960.02, 577.86)
     - (1,703.38, 577.86)
   * - DR, south
     - ``u_sram_se`` at (419.98, 125.00)
     - (960.02, 108.66)
     - (1,703.38, 108.66)

Channels are 60.26 um between macro columns, 52.66 um between the DR and
DL tracker rows and 59.56 um between the DL and V rows, and carry wires
with a few rows of cells. Soft placement blockages cover the mouths of the
column gaps and, 50 um into the spine and 40 um into the channel, the west
mouths of the row channels and the south channel. Placement rows are held
16 um clear of each macro, and 2 um north of the V row. The south channel
is 108.66 um tall under the trackers and the keep-out corridor (from the
keep-out to the first macro column) 170 um wide, because every wire between
the spine and the south channel passes it. The north strip is 28.2 um tall,
the core margin and 14 um at least, because tap insertion drops rows in a
narrower strip between a macro and the core edge. No macro lies within
20 um of the die edge. The tracker macros' top edges and the side-data
macros' bottom edges lie 0.8 um above a multiple of 6.9 um, the gcell
pitch, and the west faces of the first column two sites (0.92 um) short of
one. Half-covered gcells along the side macros' port 0 faces overflowed
(run ``r34``), and slivers of macro at the corners of their west faces
left gcells with 3 horizontal tracks (run ``r45``). The core grid's met4
straps stop 13.28 um short of the macros' faces, and 2 um above the V row,
so that the router can reach the met4 pins of port 0 (run ``r44``).

Each SRAM's 32 read-capture flops are fixed in the first three rows north
of its ``dout1`` pins before global placement, because the read data
arrives after the falling edge and has half a cycle to reach them. For the
V row these rows are the north strip. The placement density target is
0.80, which keeps the refiner, selector and FIFO in the spine instead of
spreading them through the channels (run ``r07``). In front of each macro
face with port 0 pins, the rows 40 um deep over the pins' span and 10 um
beyond it are held to 50% during global placement and freed before
legalization. Filled to the target they left no room where the pins'
wires turn, and global route overflowed 8 to 16 gcells at those faces on
release 1.7's four draws (run ``r155``), at 2 or fewer with the faces held
(run ``r156``). The scan chains take
horizontal bands of equal count and snake through 40 um columns within each
half band, so that a chain crosses the keep-out corridor a few times and
not at every flop (run ``r36``).

Ingress pins (``s_axis_*``, ``clk_pix``, ``rst_pix_n``) are on the north
edge over the spine, egress pins (``m_axis_*``, ``clk_fab``, ``rst_fab_n``)
on the south edge east of the keep-out under the first two macro columns, so
that the egress FIFO lies along the south channel, and the test pins on the
east edge.
Signals route on met1 to met4.

5.3 Spare cells
---------------

The block carries spare cells from its first layout, so that a late fix
changes only the metal and via masks. They are the base of a metal-only
ECO and serve no function until one connects them. They are placed after
synthesis, so the synthesized cell count and the cell target are those of
the netlist, and the README counts the spares apart.

The spares stand in clusters of one mix, given in Table 5.3, and in tap
buffers, given below. The mix is
sized from the one ECO that the block has had, the zero rule of release
1.3, which took 14 logic cells of eight functions (``and2``, ``and2b``,
``and4``, ``and4b``, ``nor3``, ``nor4``, ``xor2``, ``a21o``), one
register with an asynchronous reset and 19 buffers, over nets up to
0.5 mm long. Each of those functions maps onto at most four cells of the
mix (an ``and4`` onto three ``and2``, a ``nor4`` onto two ``nor2`` and an
``and2``, an inverted input onto an ``inv_2``), and a ``mux2_2`` or an
``a21o_2`` with an input held by the tie serves as an ``and2``. The 26
cells and 19 buffers that the zero rule would take then lie within the
eight clusters nearest the ingress, gather, selector and egress. The
registers are scan flops with an asynchronous reset, so that a spare
register can hold configuration and stays in a scan chain.

.. list-table:: Table 5.3 Cells of a spare cluster
   :header-rows: 1

   * - Master
     - Cells
     - Use
   * - ``sdfrtp_4``
     - 2
     - register with reset, in a chain
   * - ``buf_8``, ``buf_2``
     - 2, 2
     - buffers of two strengths
   * - ``inv_2``
     - 2
     - inverters
   * - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``xor2_2``
     - 1 each
     - two-input gates
   * - ``mux2_2``
     - 2
     - multiplexer, hold of a register, gate
   * - ``a21oi_2``, ``o21ai_2``, ``a21o_2``
     - 1 each
     - and-or gates
   * - ``conb_1``
     - 1
     - the cluster's tie, high and low
   * - ``diode_2``
     - 1
     - antenna diode for a changed net
   * - total
     - 20
     - 215.2 um2

The reach D is the largest Manhattan distance from a standard-cell site to
the nearest spare of each kind. Because nothing can be added once the base
is signed off, D is set by the constraints' 0.5 ns transition limit and
not by the setup margin. At ss_100C_1v60 a spare register's output
(``sdfrtp_4``, rising) reaches 0.45 ns, which leaves 0.05 ns for the
wire's own slope, at 0.099 pF, and the strongest buffer (``buf_8``) at
0.180 pF, both far below their Liberty capacitance limits. Less the
largest spare input (0.009 pF, ``xor2_2``) and at 0.196 fF per um, the
capacitance of met3 in the flow's slow layer RC and the highest of the
signal layers, the register drives 457 um and the buffer 872 um of wire.
With routes 1.2 times the Manhattan distance, the register reaches 381 um
and the buffer 727 um. D is therefore 370 um. A spare register then drives
any load within D of its cluster without a buffer, and clusters one tile
apart (340 um) are within the flow's longest unbuffered wire of 400 um
and the buffer's reach, so that a 1.5 mm net is built from its driver and
at most four ``buf_8`` in the clusters along its way. A ``sdfrtp_1``, as
in the zero rule, would reach only 0.2 mm.

The clusters cover the whole standard-cell area (the spine, the north
strip, the row channels and the south channel with the keep-out corridor).
The core is cut into square tiles of 340 um. Within a tile the row pieces
that touch form a part, and each part with at least 1,000 um2 of rows gets
a cluster at its centroid. Parts of neighbouring tiles within half a tile
of each other, such as the two halves of a channel that a tile edge
splits, share one. A site then lies at most one tile pitch and the
cluster's own width from its cluster, within D. The cells of a cluster
take the free sites nearest its point, largest first, with a free site on
each side of the tie (the kit's npc.2 rule), outside the placement
blockages, whose tracks serve the channels' mouths, and are fixed before
global placement, so that the logic is placed around them.

D covers what the spares drive, but an ECO also takes signals from the
design's own registers, most of which are ``sdfrtp_1``. Such an output
reaches 0.45 ns at 0.033 pF. Less a ``buf_4`` input and 0.010 pF of its
own loads it can drive 106 um of wire, 88 um of Manhattan distance, while
a cluster may lie 370 um away. The base therefore also carries tap
buffers: two ``buf_4`` with their own ``conb_1`` in each part of 80 um
tiles, so that every register of the design has a tap within 88 um. A
``buf_4`` reaches 395 um, so a tap carries the signal to the nearest
cluster. The first ECO on a base without taps took bit 32 from the head
register 140 um away and read 0.58 ns there (run ``r124``).

Table 5.4 gives the spares of this release's outline (run ``r128``).

.. list-table:: Table 5.4 Spare cells of the base
   :header-rows: 1

   * - Group
     - Count
     - Cells
     - Area (um2)
     - Reach (um), largest and D
   * - clusters, 340 um tiles
     - 31
     - 620
     - 6,671
     - 331.7 to 362.9, D = 370, from every site
   * - taps, 80 um tiles
     - 208
     - 624
     - 3,904
     - 77.9 (``buf_4``), D = 88, from every register
   * - total
     - 239
     - 1,244
     - 10,575
     -

The data inputs of a spare are tied low and high in turn, and every reset
input high, through its cluster's tie cell, never straight to a rail, and
every output is open. Two pins of one cell on one tie net put their
contacts too close: sign-off found mcon cut spacing at the A and B pins of
two ``xor2_2`` spares when every input was tied low (run ``r126``). The
diode's pin is open, since a diode joins a net only when an
ECO needs it. Spare registers sit on the clock tree of the domain around
them and in the scan chains, as every other register does: a register
with its clock tied off would be unclocked to the constraints, and scan
stitching stops on it. A cluster takes the clock of most of the 16
registers nearest it, and the cluster nearest the centroid of a domain's
registers takes that domain, so that clk_fab, whose 142 registers lie
along the south channel, has spare registers too. The scan enable drives
their SCE pins, and the chains take them by location like every other
scan flop. The combinational spares, the ties and the tie nets are
``dont_touch``, so that no repair sizes, buffers or removes them. The
registers are left free of it, because the tree builder stops on a
``dont_touch`` sink, and every spare is FIRM. The spare reach check counts
the spares by master in the routed DEF.

The outline keeps 45% of the free area with the spares counted as cells,
and the floorplan check keeps its band of 44.65 to 45%. With the spares
the spine widens by 20.7 um (section 5.1) to a die of 2,432.48 x
1,498.72 um (3,645,606 um2), within the die-area goal of 3,660,000 um2. The pins keep their edges and
order and the macros their grid and orientation. The kit's spare-cell
macro (``sky130_fd_sc_hd__macro_sparecell``) does not serve, because its
abstract shows only a tie output, so its gates cannot be reached by a
metal change, and the project's list of cells not to use already holds it.

5.4 Square outline
------------------

The SoC family's second member gives the unit a slot of about 1:1. The
same netlist (``REACH`` = 64, clocks, grades, modes, port budgets and
uncertainties) is laid out in a rectangle whose width over height lies
within 0.9 to 1.1, with the ingress pins (``s_axis_*``, ``clk_pix``,
``rst_pix_n``) on the north edge, the egress pins (``m_axis_*``,
``clk_fab``, ``rst_fab_n``) on the south edge, the test pins on the east
edge, the 250 x 250 um keep-out in the south-west corner, the grid fed only
at the met5 strap ends on the east and west edges, and signals on met1 to
met4. The outline holds 45% of its free area with the spares counted, and
the die stays within 3,720,000 um2. Its settings and floorplan stand in
``flow/outline/square``, and every other stage is the wide block's.

Every macro keeps orientation R0. The SRAMs' supply rings are met4 on
their east and west faces only, where the horizontal met5 straps (3.2 um on
a 55.2 um pitch) land. Turned by 90 degrees, a ring runs parallel to the
straps and meets one in about 4.9 um of every 55.2 um, so most placements
leave a supply unconnected, and the met4 port 0 pins then face sides that
met4 reaches only the wrong way. MX, MY and R180 would keep the rings, but
they turn port 0 (south and west faces in R0) away from the spine or the
channel that feeds it, so none is used.

Candidate arrangements were sized before any run with
``scripts/outline_sizing.py``, which builds each arrangement with the
wide block's channels, halos and edge gaps, counts its rows on a 0.5 um
raster and widens the corridor east of the keep-out from 120 um until the
rows hold the wanted area. Table 5.5 gives the result for the cell area
of run ``r147`` (388,785 um2 with scan flops and spares, 863,967 um2 of
rows wanted). Only the west spine with the side-data row along the north
edge fits. A central spine needs the west tracker column to clear the
keep-out, which makes the die 2,201 um tall and too narrow. The wide
block's 3 x 3 grid cannot be made square without doubling the free area,
and a side-data row along the south edge has more rows in its least
outline than 45% needs. The one fitting arrangement went to placement and
global route; there was no second one to judge against it.

.. list-table:: Table 5.5 Candidate arrangements (``scripts/outline_sizing.py``, cells of ``r147``)
   :header-rows: 1

   * - Arrangement
     - Least die (um)
     - Sized die (um)
     - Aspect
     - Die (um2)
     - Result
   * - west spine, side-data row north
     - 1,826.3 x 1,951.3
     - 1,849.4 x 1,951.3, corridor 143.1 um
     - 0.948
     - 3,608,822
     - fits
   * - central spine between the tracker columns
     - 1,656.3 x 2,201.3
     - 1,656.3 x 2,201.3
     - 0.752
     - 3,646,090
     - aspect out of the window, 41.4% at the least die
   * - 3 x 3 grid of the wide block
     - 2,366.1 x 1,494.8
     - 2,366.1 x 1,532.9
     - 1.544
     - 3,626,995
     - aspect out of the window
   * - west spine, side-data row south
     - 1,959.5 x 1,944.3
     - 1,959.5 x 1,944.3
     - 1.008
     - 3,809,817
     - 36.6% at the least die, over the die-area goal

The logic spine runs along the west edge from the ingress pins to the
keep-out, and east of it the six tracker macros stand in three rows (V,
DL and DR from north to south) with each tracker's low half next to the
spine. The three side-data macros form a row along the north edge, S next
to the spine. The 96-bit side word and the trackers' write data leave the
ingress at the top of the spine: the side-data macros take port 0 on
their south faces from the channel under their row, and the trackers on
the low column's west faces and on their south faces from the row
channels. The selector, refiner and gather logic stay in the spine, and the
egress pins sit east of the keep-out under the low column. The egress
FIFO is not fenced: its entries spread from the south channel up the
corridor and the spine (on run ``r147``, 994 of its 3,168 entry flops lie in
the south channel), and its output register stands within 500 um of the
pins. Table 5.6
gives the places of run ``r147``.

.. list-table:: Table 5.6 Macro places of the square outline (lower-left corner, um, run ``r147``)
   :header-rows: 1

   * - Row
     - West
     - Middle
     - East
   * - side data, north
     - ``u_sram_s`` at (268.18, 1,532.60)
     - ``u_sram_sw`` at (808.22, 1,532.60)
     - ``u_sram_se`` at (1,348.26, 1,532.60)
   * - V
     - low at (406.18, 1,053.96)
     - high at (1,149.54, 1,053.96)
     -
   * - DL
     - low at (406.18, 577.86)
     - high at (1,149.54, 577.86)
     -
   * - DR, south
     - low at (406.18, 108.66)
     - high at (1,149.54, 108.66)
     -

Channel widths follow the routing demand measured on the wide block. The
row channels (52 and 59 um), the column channels (60 um) and the south
channel (106 um) are the wide block's, because they carry the same pins and
capture rows. The channel under the side-data row is 59 um, as the upper
row channel is, because it holds the V row's capture flops and the side
macros' port 0 pins. The corridor east of the keep-out starts at 120 um,
twice the met3 demand measured there in run ``r41`` (34% of 180 um), and
takes the area that sizing moves, so that it ends at 156.2 um after the
gcell snap. The snapping rules of section 5.2 hold for every row, and the
side-data row's bottom edges, which carry port 0, are snapped as the wide
block's side macros are. Each SRAM's capture flops stand in the rows
north of its ``dout1`` pins: the side-data row's in the 28.3 um north
strip, and each tracker row's in the channel above it.

The corridor carries every wire between the spine and the south channel
past the DR low macro's ``addr0`` pins, and held 9 of the 12 overflowed
gcells of draw 3 on release 1.7 (run ``r155``). Its rows are held to 60%
during global placement, and the port 0 pin faces to 60% as well. The
faces alone at 50% pushed cells into the corridor and the ingress pocket,
and draw 1 rose from 3 to 32 gcells (run ``r156``). The corridor alone
left 13, 2, 14 and 14 gcells on draws 1 to 4 once the reset budget of
section 4.2 changed the placement, and both together 3, 3, 5 and 17 (runs
``r159`` and ``r160``).

The ingress pins have only the pocket west of the side-data row: 218.1 um
from the 30 um corner gap to the S macro's halo. Its 134 pins stand at a
mean pitch of 1.63 um (at least two met2 tracks of 0.46 um), 474 met2
tracks in all, and the S macro's capture rows in the north strip lie east
of the pocket, so the pins and the capture flops do not share tracks. The
test pins stand in the east mouth of the channel under the side-data row,
and the egress pins from 280 um to the low column's east face
(1,089.28 um).

The ``clk_pix`` pin sits at (148.35, 1,958.16) in the pocket. The SRAM
clock pins lie 574 to 3,089 um from it (mean 1,780 um), against 616 to
3,043 um (mean 1,736 um) on the wide block, so the tree should reach the
wide block's depth, 12 to 14 cells a path. Its tree is derived in
section 4.5. ``clk_fab`` enters on the south edge
under the FIFO and serves its 142 registers from a short tree.

The spare plan keeps the reach of section 5.3, which follows from the
transition limit and not from the outline: clusters on 340 um tiles (D =
370 um) and taps on 80 um tiles (88 um). On the square's rows this gives
32 clusters and 201 taps, 1,243 cells of 10,659 um2, counted as cells
when the outline is sized. The grid is the wide block's: met4 straps on a
36.8 um pitch and met5 straps of 3.2 um on a 55.2 um pitch, each met5
strap fed at both ends except the five south of the keep-out, which have
an east end only. The straps are 1.85 mm long against 2.43 mm on the wide
block. Table 5.7 derives the outline.

.. list-table:: Table 5.7 Square outline of run r147
   :header-rows: 1

   * - Item
     - Area (um2)
   * - die, 1,853.80 x 1,958.40 um (aspect 0.947)
     - 3,630,482
   * - six 512x32 and three 256x32 macros
     - 2,279,368
   * - keep-out
     - 62,500
   * - halos, routing-only gaps, edge strips and core margin
     - 420,665
   * - free area in rows
     - 867,949
   * - free area that 45% needs
     - 863,968
   * - cells at the floorplan, with scan flops and spares
     - 388,785
   * - utilization of the free area
     - 44.79%

One row of the square's core holds 4,987 um2, so the floorplan check holds
its utilization between 44.74% and 45%. The die is 2.4% under the
derivative's die-area goal.

6 Power
=======

The grid uses met1 rails (0.48 um), met4 vertical straps (1.6 um at a
36.8 um pitch) and met5 horizontal straps (3.2 um at a 55.2 um pitch). Over
the macros only met5 runs, and it joins the macros' met4 rings. The grid
does not enter the keep-out. Static drop is at most 3% (54 mV) per rail at
the workload's power, with 8 mW for each 512x32 macro and 5 mW for each
256x32 macro.

At 72 fps the analysis takes 9.6 mW for each 512x32 macro and 6.0 mW for
each 256x32 macro, the 60 fps figures scaled with the pixel clock, so the
macros take 75.6 mW in place of 63 mW. On ``r89`` the cells and the clock
tree took 31.6 mW of the workload's 129.6 mW, and the macros' own view the
rest. Nearly all of the cells' power is on clk_pix, so at 72 fps the cells
take about 38 mW, and the current that the grid carries for the drop grows
from about 95 mW to about 114 mW. The drop of 0.40% on ``r89`` then grows
to about 0.5%, within the 3% limit.

The grid is fed only at the met5 strap ends on the east and west die edges
(49 points on VPWR and 50 on VGND), and the straps south of the keep-out
from the east end alone. At 125 mW
(63 mW of macros and twice the estimated 31 mW of logic) each rail carries
69 mA. A strap fed at both ends then drops about 7 mV, and one fed at the
east end alone about 22 mV, both within the limit. The feed points are
listed in the integration notes and given to sign-off.

6.1 SRAM clock power
--------------------

The SRAMs' typical views charge a clock pin the same energy on every rising
and falling edge, whatever the select: 13.808 pJ on the 512x32 macro and
9.590 pJ on the 256x32 macro. A pin that toggles in every cycle therefore
takes 2.577 and 1.790 mW at 10.716 ns, and 2.147 and 1.492 mW at 12.86 ns,
so the 18 pins of an ungated block take 41.7 mW at 72 fps and 34.7 mW at
60 fps. Behind the port gates of section 3.8 a pin is clocked only in the
cycles that select its port and in the cycle after each run of selects.
Its share of the ungated power is its duty, the selected cycles plus the
runs, divided by the cycles. This figure is what the views allow. The
power of the arrays themselves is not in the views, and the 9.6 and 6.0 mW
per macro of section 6 (8 and 5 mW at 60 fps) stay in the analysis as
before.

A frame is 1,296,000 clk_pix cycles at both grades (two passes of 600
slots of 1,080 cycles). Each pass writes all 540 rows into every tracker,
512 columns into the low macro and 448 into the high one. Row 0 of a pass
reads nothing, DL reads columns 0 to 958 and DR columns 1 to 959, so the
low macros of V, DL and DR take 512, 512 and 511 reads in each of the
other 539 rows and the high macros 448, 447 and 448. The side-data macros
write and read 960 words a row in pass two only. Configuration and status
beats, row blanking and the rows of the slot that carry no pixels select
no port, and the row-end flush continues the run of its row's last
columns, so at 60 fps every port has one run in each row that it serves.
At 72 fps the credit test holds the window for single cycles (section 2.1),
and each hold splits a run. The runs per row are taken from the select
pins of the workload run at 72 fps (run ``r102``), which the gates do not
change: 7 for low writes and reads, 9 for high writes and reads, 14 for
side writes and 15 for side reads. Table 6.1 gives the duty of each port.

.. list-table:: Table 6.1 SRAM port duty over a frame
   :header-rows: 1

   * - Port
     - Selected cycles
     - Runs at 60 fps, 72 fps
     - Duty at 60 fps
     - Duty at 72 fps
   * - tracker low, write
     - 552,960
     - 1,080, 7,560
     - 42.75%
     - 43.25%
   * - tracker high, write
     - 483,840
     - 1,080, 9,720
     - 37.42%
     - 38.08%
   * - V and DL low, read
     - 551,936
     - 1,078, 7,546
     - 42.67%
     - 43.17%
   * - DR low, read
     - 550,858
     - 1,078, 7,546
     - 42.59%
     - 43.09%
   * - V and DR high, read
     - 482,944
     - 1,078, 9,702
     - 37.35%
     - 38.01%
   * - DL high, read
     - 481,866
     - 1,078, 9,702
     - 37.26%
     - 37.93%
   * - side data, write
     - 518,400
     - 540, 7,560
     - 40.04%
     - 40.58%
   * - side data, read
     - 518,400
     - 540, 8,100
     - 40.04%
     - 40.62%

The workload (both passes of a 960 x 6 image) has the same selects in 6
rows a pass. Its run lasts 12,909 cycles at 72 fps and 12,569 cycles at
60 fps (run ``r102``), the image being short against the reset,
configuration and drain cycles around it. Table 6.2 gives the views' clock
power that the gates leave.

.. list-table:: Table 6.2 SRAM clock power of the views
   :header-rows: 1

   * - Case
     - Ungated (mW)
     - Gated (mW)
     - Saving (mW)
   * - workload, 72 fps
     - 41.7
     - 17.7
     - 24.0
   * - workload, 60 fps
     - 34.7
     - 15.0
     - 19.8
   * - frame, 72 fps
     - 41.7
     - 16.9
     - 24.7
   * - frame, 60 fps
     - 34.7
     - 13.9
     - 20.8

While a reset is held every gate is open, which the workload's reset of
about 44 cycles adds (0.16 mW at 72 fps, seen in run ``r108``). The
views' leakage and the switching of the macros' input pins add about
0.2 mW to each case. The sign-off power of the workload should therefore
fall from 154.9 to about 131 mW at 72 fps and from 130.0 to about 110 mW
at 60 fps, and the current that the grid carries for the drop by the same
amounts.

7 Verification
==============

The reference model (``ofu_model_pkg``) follows the interface
specification bit for bit and was checked on its own against eleven
hand-worked and random cases before the RTL existed. The self-checking
testbench (``ofu_tb``) was written from the interface specification alone
and compares every word that the design writes with the model. Table 7.1
lists its runs.

.. list-table:: Table 7.1 Bench runs
   :header-rows: 1

   * - Run
     - Seeds
     - Contents
   * - ``workload``
     - 1
     - both passes of full-width rows at full rate, about 18% holes;
       prints ``FIGURE row_cycles`` and gives the activity for power
   * - ``stalls``
     - 1, 2
     - random ``s_axis_tvalid`` gaps and long ``m_axis_tready`` stalls
       across row and pass ends, over two frames (four with seed 2)
   * - ``edges``
     - 1, 2
     - holes in the first and last columns, a narrower frame after a full
       one, candidates at exactly reach and reach + 1, reach 1 and
       ``REACH``, every bias rank
   * - ``config``
     - 1, 2
     - configuration beats back to back, mid-row and mid-frame, every error
       case, pass two without pass one
   * - ``resets``
     - 1 to 4
     - each reset alone and both together in mid-traffic at the minimum
       length, swept over the clk_fab phase, ``rst_fab_n`` falling 0 to 4
       clk_pix cycles before the release of ``rst_pix_n`` after traffic
       (no word lost), an access in the first cycle after each reset, a
       full FIFO, a presented word held across either reset
   * - ``testmode``
     - 1
     - ``test_mode`` high and ``scan_en`` low, every reset released at a
       falling edge of its clock; a frame of traffic, ``rst_fab_n`` alone
       with words held in the stalled egress, ``rst_pix_n`` alone and both
       resets in mid-traffic

Each grade's configuration names a design file whose first clock is that
grade's clk_pix period, and sign-off passes it to every run as
``+period_ns``, so each grade's bench runs at its own pixel clock. clk_fab
is 11.11 ns in the testbench, as in both grades. The zero-rule tests and
the other seeds of the released tests run in an extra bench of each
configuration, because a bench takes twelve runs.

Sign-off accepts at most twelve runs, so the third ``stalls`` seed was
replaced by two more frames in the run of seed 2 when ``testmode`` was
added. The twelve runs take about 5 s on the RTL. Sign-off's mutant check
catches 30 of 30 mutants over all modules and 18 of 20 in control logic,
and the runs cover 100.0% of the RTL's lines and 99.2% of its branches
(run ``bench2``). The two control mutants that survive cannot be made
visible by inputs that keep to the specification.

- ``u_gather.tok_valid`` without its reset: the flop loads a reset value at
  the first clk_pix edge of any reset, and every reset lasts at least 16
  cycles, so the missing reset never shows.
- ``ack_count == COPY_SETTLE`` inverted in the logic of
  ``u_egress_fifo.fab_request``: the clk_fab side then withdraws its reset
  request at the first clk_fab edge after its release, and not three cycles
  after the acknowledge. Because every reset lasts at least 16 cycles with
  both clocks running, the clk_pix side has acknowledged and the read
  pointer has been copied before the release, or clk_pix is in reset itself
  and its own request empties the FIFO. The mutant only ends the drop
  window up to three clk_fab cycles earlier, and the words written in
  those cycles are presented instead of counted as lost. The interface
  specification bounds the recovery time (section 6.3) but does not fix
  it, so both outcomes are correct. The same holds in test mode.

The mutant ``u_reset_sync_fab.rst_n_in`` inverted at the bypass
multiplexer changes the clk_fab reset only while ``test_mode`` is high. It
survived while every run held ``test_mode`` low, and the ``testmode`` run
now catches it, because the inverted reset keeps the clk_fab side in reset
and ``s_axis_tready`` never rises after the first reset.

The skid buffer had a second entry, which sign-off's mutant check showed
to be unused (``u_ingress.tail_valid`` stuck at 0 survived). An induction
proof on the ingress (``make proof``, ``tests/proof``) shows that every
accepted beat finds the entry empty or leaving. Inputs are free, the reset
is low in the first cycle and free after it, and the registers behind
clock gates take any value in every cycle. With five invariants on the
parser state, the stop flag and the entry's kind, the property is
inductive from a depth of 2. With the second entry still present the property passed together
with ``!tail_valid``, and the entry was then removed (section 8). The proof
takes under a second. On a copy in which ``s_axis_tready`` is not lowered
while the parser waits (``tests/cases/skid_ready_not_lowered.sed``) it
fails at step 3 of the base case, where a pixel beat is accepted while a
configuration beat waits in the entry.

Table 7.2 lists the checks that the project runs besides the sign-off
command.

.. list-table:: Table 7.2 Own checks
   :header-rows: 1

   * - Check
     - Limit
   * - latency from an accepted beat to its FIFO write
     - 90 clk_pix cycles
   * - four-state simulation, control outputs after reset
     - no X or Z
   * - scan shift through every chain
     - pattern returns intact
   * - floorplan and scan rules on the placed design
     - utilization, keep-out, pin sides, macro orientation, chains, layers
   * - layer RC correlation against extraction
     - 5% total, 15% on 90% of nets above 10 fF
   * - stage margins against extracted post-route WNS
     - 0.3 ns
   * - skid buffer proof, every accepted beat finds the entry empty or
       leaving
     - k-induction passes

8 RTL Freeze
============

The RTL is frozen at commit 18db680, the last commit that changes
``rtl/``. At freeze the design synthesizes to 23,666 cells (23,655 without
buffers and ties) and 0.323 mm2 of cell area at ``REACH`` = 64. The planned
size is therefore about 24,000 cells. The first estimate of 36,000 cells
cannot be approached, because 64 is the largest reach that the architects
accept and the reach is what moves the size most. The cell ceiling is
48,000, twice the planned size. The outline at freeze was 2,416.84 x 1,523.20 um
(3,681,331 um2). From freeze on, an RTL change needs a reason from a report,
a review or a failing test, given in its commit message.

One change followed, at commit 8c0d200: the reset synchronizer's bypass is
a kit multiplexer, because sign-off's crossing check found the raw reset
reaching the FIFO's write pointer where synthesis had merged the bypass
into the pointer-clear logic. The signed-off netlist has 23,817 cells.

A second change removes the skid buffer's second entry, because the proof
of section 7 shows that no input fills it. The entry's 122 flops, its
clock gate, the head's valid flag and the multiplexers between the two
entries are gone, and the head's kind bits now mark it empty. The ports
behave as before, the latency stays at 79 cycles and ``FIGURE row_cycles``
at 1,042 (run ``proof1``). Synthesis then gives 23,479 cells (23,468
without buffers and ties) and 0.318 mm2 of cell area, against 23,817 cells
and 0.322 mm2 before the change.


Release 1.3 added the zero-disparity rule of the interface specification,
section 5.4, as a functional ECO on the routed block of release 1.2
(commit c67f261), whose RTL stayed frozen. The change was an RTL patch
applied to a copy, with its own specification of cells and goals, which
remain in release 1.3 (tag ``v1.3``). The ingress holds the rule as a
ninth configuration register and clears the valid bit of a rule pixel as
it enters the window, so that the window, the trackers, the selector and
the status counters see a hole. The status token carries the rule in bit 8
of its pixel field, which is 0 on status tokens in release 1.2, and the
egress writes it as bit 94 of the status word. The FIFO entries and the
output register already hold bit 94, which no word of release 1.2 sets,
because synthesis keeps every register of the RTL.

Release 1.4 applies that patch to the RTL itself, as a respin would, so
that the rule is part of the design, its testbench and its model, and the
ECO's files leave the project. The same RTL serves both speed grades.

Release 1.4 freezes the RTL for the 72 fps grade at commit f8b122d, which
folds in the zero rule. Synthesis at 10.716 ns gives 24,312 cells. With scan
flops, clock gates, derates and uncertainty in, the placed block met
clk_pix at ss_100C_1v60 with +1.679 ns on placement parasitics and
+1.055 ns on global-route parasitics (run ``r98``), well inside the 5% of
the period (0.54 ns) that the grade allows before the RTL must change, so
no stage was added behind the window.

Release 1.5 changes the RTL after the grade's freeze for power. The
sign-off power report of run ``r102`` charges 41.9 mW of the workload's
154.9 mW at 72 fps to the SRAMs' clock pins, and the views' ``when``
conditions price every edge alike, selected or not, while each port is
idle in more than half of the cycles. Each SRAM wrapper gates its two
port clocks by the rule of section 3.8, with two hold registers that are
set in reset. Nothing else in the RTL changes. Synthesis at 10.716 ns gives
24,749 cells, against 24,312 before the change: the 18 gates and 18
registers, their enable logic, and a different mapping of the same logic.

Release 1.6 leaves the RTL as it is and adds a second change after the
freeze, for a product request, as a patch beside it. The SoC's degraded
mode needs holes filled with the selector's background-biased candidate
alone, without the plane refiner's interpolation, so configuration bit 32,
reserved up to release 1.5, turns the refiner off (interface
specification, section 5.5). The ingress latches the bit with the other
configuration registers when a configuration applies, gated by the range
check, so that a rejected configuration and a reset clear it, and while
it is set the pair count that the refiner's stage 8 reads is forced to 0,
so the fill falls back to the chosen disparity and reports no pairs. A
configuration applies only once every word of the pass before is written,
so the refiner reads the ingress register directly. The change is made in
metal from the spare cells of section 5.3, on the signed-off base, and its
RTL, model, specification and test patches stand under
``eco/refine_off``, so that the base's RTL, model and testbench stay the
base's. Synthesis of the patched RTL, the reference for equivalence, gives
24,660 cells, against 24,749 for the base, although the change adds a
register and its gates. The difference was not traced.

Release 1.7 folds refinement off into the RTL, as release 1.4 folded the
zero rule, for the product request of release 1.6 (the SoC's degraded
mode): a block laid out again from the RTL of release 1.6 would lose the
bit, which lived only in the patches beside it. The four patches
(interface specification, RTL, model, test) apply to ``doc/``, ``rtl/``,
``model/`` and ``tb/`` hunk for hunk as written, 41 hunks, none changed,
and ``eco/refine_off`` leaves the build; its scripts stay in the tree,
outside the build and CI, and run at the release 1.6 commit (section 7 of
the flow document). The folded RTL equals the
patched RTL of release 1.6 file for file, and synthesis gives the same
netlist, byte for byte, with 24,660 cells, against 24,749 for the RTL of
releases 1.5 and 1.6. The 89 cells are not saved by the change, which costs
7 cells (the register and an AND gate in the ingress, five gates on the
refiner's pair count): technology mapping draws the whole netlist anew
once the logic changes. Over eight mapping orders each, the base gives
24,524 to 24,749 cells and the folded RTL 24,559 to 24,787, a mean
difference of 11 cells (run ``r142``). Both grades' design files hold the
same twelve bench runs: workload, stalls, edges, config, resets, testmode,
zero_clear, and five of the bit's seven tests (refine_on, refine_switch,
refine_reject, refine_resets and refine_zero, which sets the zero rule and
the bit together). refine_clear and refine_stalls run as extra benches
only.
