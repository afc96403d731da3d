==============================================
Occlusion-Fill Unit: Interface Specification
==============================================

1 Overview
==========

The occlusion-fill unit (OFU) takes a disparity map as an AXI4-Stream of
pixel beats on ``clk_pix`` and returns one word per pixel as an AXI4-Stream on
``clk_fab``. Each frame is sent twice. In pass one the rows arrive bottom-up
and every pixel returns as a side word that holds its nearest valid
neighbours below. In pass two the rows arrive top-down, each pixel beat
carries its side word back, and every pixel returns filled. In-band
configuration beats set the frame size, reach, bias rank, pass, the
zero-disparity rule and whether the plane refiner is used, and each one is
answered by a status word.

This document gives everything that can be seen at the ports. The
internal structure is given in the plan.

2 Ports
=======

Table 2.1 lists the ports.

.. list-table:: Table 2.1 Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 77.76 MHz (60 fps grade) or 93.312 MHz (72 fps grade)
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - ``clk_pix`` domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk_pix``
     - pixel beat or configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_pix``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_pix``
     - beat accepted when high with ``s_axis_tvalid``, driven by a flop
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_pix``
     - last pixel of a row, ignored on configuration beats
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_pix``
     - 1 on configuration beats
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 90 MHz, asynchronous to ``clk_pix``
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - ``clk_fab`` domain reset, active low
   * - ``m_axis_tdata``
     - out
     - 96
     - ``clk_fab``
     - side word, filled pixel or status word, driven by flops
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_fab``
     - word presented, driven by a flop
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_fab``
     - word accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_fab``
     - last word of a row, and the status word
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_fab``
     - 1 on the status word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - reset synchronizers bypassed, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - chains 0 to 7 on ``clk_pix``, chain 8 on ``clk_fab``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, 0 in functional mode before scan insertion

Both streams follow AXI4-Stream. A beat or word transfers in a cycle where
its valid and ready are both high. Once ``m_axis_tvalid`` is high, it and the
presented word hold until the word is accepted, also across ``rst_pix_n``.
``s_axis_tready`` may fall in any cycle, and a source may offer beats with
gaps. The parameter ``REACH`` (default 64) is the largest search reach.

3 Data Formats
==============

3.1 Pixel beat
--------------

A beat with ``s_axis_tuser`` = 0 is a pixel. Table 3.1 gives its fields.
The side word is read in pass two only.

.. list-table:: Table 3.1 Pixel beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - disparity
     - unsigned 8.3 fixed point
   * - 11
     - valid
     - 1 where the stereo matcher's check passed; under the
       zero-disparity rule a pixel of disparity 0 is a hole (section 5.4)
   * - 19:12
     - label
     - segment label
   * - 115:20
     - side word
     - pass two only, as returned in pass one (Table 3.3)
   * - 127:116
     - reserved
     - ignored

3.2 Candidate word
------------------

A candidate word describes the nearest valid pixel in one direction. An
absent candidate is all zeros. Table 3.2 gives its fields.

.. list-table:: Table 3.2 Candidate word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - disparity
     - of the valid pixel found
   * - 18:11
     - label
     - of the valid pixel found
   * - 25:19
     - distance
     - 1 to reach, in rows for vertical and diagonal directions, in
       columns for west and east
   * - 26
     - present
     - 1 when a valid pixel lies within reach
   * - 31:27
     - zero
     -

3.3 Pass one word
-----------------

In pass one every pixel returns a side word of three candidate words, with
``m_axis_tuser`` = 0 and ``m_axis_tlast`` = 1 on column ``width - 1``.
Table 3.3 gives its layout.

.. list-table:: Table 3.3 Side word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - S, the same column
   * - 63:32
     - SW, the diagonal through column ``c - 1`` of the row before
   * - 95:64
     - SE, the diagonal through column ``c + 1`` of the row before

3.4 Pass two word
-----------------

In pass two every pixel returns one word, with ``m_axis_tuser`` = 0 and
``m_axis_tlast`` = 1 on column ``width - 1``. A valid pixel, and a hole
with no candidate, return bits 19:0 of the beat unchanged and zeros above,
except that a pixel which the zero-disparity rule takes as a hole (section
5.4) returns with bit 11 (valid) at 0. A filled hole returns the fields of
Table 3.4.

.. list-table:: Table 3.4 Pass two word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - disparity
     - refined disparity (section 5.3), or the chosen candidate's with
       refinement off (section 5.5)
   * - 11
     - valid
     - 1
   * - 19:12
     - label
     - the chosen candidate's label
   * - 20
     - filled
     - 1
   * - 23:21
     - pairs
     - number of pairs that were averaged, 0 to 4
   * - 27:24
     - candidates
     - number of candidates present, 1 to 8
   * - 30:28
     - direction
     - chosen candidate, in the order of Table 5.1
   * - 95:31
     - zero
     -

3.5 Configuration beat
----------------------

A beat with ``s_axis_tuser`` = 1 is a configuration beat. Each configuration
beat is a packet of its own, and ``s_axis_tlast`` is ignored on it. Table 3.5
gives its fields.

.. list-table:: Table 3.5 Configuration beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Description
   * - 9:0
     - width
     - 1 to 960
     - pixels per row
   * - 19:10
     - height
     - 1 to 540
     - rows per pass
   * - 26:20
     - reach
     - 1 to ``REACH``
     - search reach in pixels and rows
   * - 29:27
     - bias
     - 0 to 7
     - selector rank k; 1 takes the second farthest candidate
   * - 30
     - pass
     - 0, 1
     - 0 for pass one, 1 for pass two
   * - 31
     - zero rule
     - 0, 1
     - 1 takes a pixel of disparity 0 as a hole in this pass (section 5.4)
   * - 32
     - refinement off
     - 0, 1
     - 1 fills every hole of this pass with the chosen candidate's
       disparity, without the plane refiner (section 5.5)
   * - 127:33
     - reserved
     -
     - ignored, to be written as 0

A configuration with width, height or reach outside its range is rejected.
The unit is then unconfigured until the next accepted configuration, and
the zero-disparity rule and refinement off are both clear while it is
unconfigured, whatever bits 31 and 32 of the rejected beat were. Every
accepted configuration starts a new pass at row 0, even when it repeats the
pass in force, so the trackers hold no state across it.

3.6 Status word
---------------

Every configuration beat is answered by one status word, with
``m_axis_tuser`` = 1 and ``m_axis_tlast`` = 1. It reports the period since
the previous status word or ``rst_pix_n``, which is normally one pass, and the
counters restart from zero after it. Table 3.6 gives its fields.

.. list-table:: Table 3.6 Status word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:0
     - pixels
     - pixel words made in the period, padding and words dropped by a
       ``clk_fab`` reset included
   * - 39:20
     - holes
     - invalid pixels among them
   * - 59:40
     - unfilled
     - pass two holes that had no candidate
   * - 75:60
     - lost
     - words lost to a ``clk_fab`` reset (section 6.2), saturating
   * - 85:76
     - rows
     - rows completed in the period
   * - 86
     - pass
     - pass of the period, 0 when it was unconfigured
   * - 87
     - configured
     - a valid configuration was in force during the period
   * - 88
     - short row
     - a row ended early and was padded
   * - 89
     - long row
     - the pixel at column ``width - 1`` of a row came without
       ``s_axis_tlast`` (Table 7.1)
   * - 90
     - incomplete
     - the period was configured and ended with fewer than height rows
   * - 91
     - dropped
     - pixel beats were dropped, unconfigured or after the last row
   * - 92
     - rejected
     - the configuration that this word answers was rejected
   * - 93
     - no pass one
     - the configuration answered is an accepted pass two, and the period
       was not a complete pass one (configured, pass 0, height rows) of
       the same width, height and zero rule
   * - 94
     - zero rule
     - the zero-disparity rule in force during the period, 0 when it was
       unconfigured
   * - 95
     - zero
     -

4 Normal Operation
==================

After both resets the unit is unconfigured. The DMA sends a configuration
beat for pass one, then ``height`` rows of ``width`` pixel beats bottom-up,
each row ending with ``s_axis_tlast``. It then sends a configuration beat
for pass two and the rows again top-down, each beat with the side word that
pass one returned for that pixel. The next frame starts with its pass one
configuration.

Every accepted pixel beat gives exactly one word, in the order of the beats.
A configuration beat is held until every word of the beats before it has
been written to the egress FIFO, then its status word is written, and only
then does the new configuration apply. Pixels accepted before it are
therefore processed with the configuration in force when they were accepted.

4.1 Throughput and latency
--------------------------

With beats offered whenever ``s_axis_tready`` is high and ``m_axis_tready``
held high, a row of 960 pixels takes at most 1,080 ``clk_pix`` cycles from
its first accepted beat to the first accepted beat of the next row. After
the beat with ``s_axis_tlast`` of a row is accepted, ``s_axis_tready`` is low
until the row has left the lookahead window, so that the next row's first
pixel is accepted only when it can enter the window.

Under the same conditions, at most 90 ``clk_pix`` cycles pass from the
acceptance of a pixel beat to the egress FIFO write of its word, at either
grade. With the FIFO empty, a written word is presented on ``m_axis`` at
most one ``clk_pix`` and five ``clk_fab`` cycles after its write. At 72 fps the bound includes the cycles in which the unit holds a
row because ``clk_fab`` reads one word in 11.11 ns and ``clk_pix`` offers
one in 10.716 ns. Every cycle in which the source offers no beat, or
``m_axis_tready`` is low, adds to this.

4.2 Egress backpressure
-----------------------

``m_axis_tready`` may be low for any time. The unit then stops accepting
beats once the FIFO's free entries would not hold every word in flight, and
no word is lost or repeated. Row ends and configuration beats wait in the
same way.

5 Processing
============

Rows are numbered by arrival within a pass, from 0 to ``height - 1``,
and columns from 0 to ``width - 1``. Only valid pixels of the current pass
are ever candidates. A pixel is valid when its valid bit is 1 and the
zero-disparity rule (section 5.4) does not make it a hole.

5.1 Candidates
--------------

For pixel (r, c) the candidate in a direction is the nearest valid pixel on
that direction's ray within ``reach`` steps, with its distance in steps.

- Vertical (S in pass one, N in pass two): (r - j, c) for j = 1 to reach.
- Left diagonal (SW in pass one, NW in pass two): (r - j, c - j), while
  c - j is at least 0.
- Right diagonal (SE in pass one, NE in pass two): (r - j, c + j), while
  c + j is at most ``width - 1``.
- West, pass two only: (r, c - j), while c - j is at least 0.
- East, pass two only: (r, c + j), while c + j is at most ``width - 1``.

Only rows of the current pass are searched. Row 0 of a pass therefore has
no vertical or diagonal candidate, column 0 has no left-diagonal candidate,
and column ``width - 1`` has no right-diagonal candidate, whatever the
unit held before.

In pass two the S, SW and SE candidates are taken from the beat's side
word. A field counts as present only when its present bit is 1 and its
distance lies between 1 and the configured reach. Any other field is
absent and is treated as all zeros.

West and east candidates are found among the beats' valid pixels only. A
hole filled earlier in the row is never a candidate.

5.2 Selector
------------

A valid pixel passes unchanged. For a hole the eight candidates are
numbered as in Table 5.1.

.. list-table:: Table 5.1 Candidate order
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Direction
     - N
     - NE
     - E
     - SE
     - S
     - SW
     - W
     - NW

The present candidates are ranked by disparity, smallest first, and equal
disparities by index, smallest first. With n candidates present and bias
rank k, the candidate of rank min(k, n - 1) is chosen. With n = 0 the hole
stays unfilled and is counted.

5.3 Plane refiner
-----------------

The chosen candidate's label is the segment. The pairs are (N, S),
(NE, SW), (E, W) and (SE, NW). A pair is used when both of its candidates are
present and both labels equal the segment. For a pair (a, b) with
disparities d_a and d_b and distances t_a and t_b:

- s = t_a + t_b
- R(s) = floor((65536 + floor(s / 2)) / s), a 16-bit table entry
- p = floor(((d_a * t_b + d_b * t_a) * R(s) + 32768) / 65536)

With m pairs used and their values summed as P:

- Q(1) = 65536, Q(2) = 32768, Q(3) = 21845, Q(4) = 16384
- d = min(floor((P * Q(m) + 32768) / 65536), 2047)

With m = 0 the chosen candidate's disparity is written. The arithmetic is
exact in these widths: d_a * t_b + d_b * t_a below 2^18, p below 2^12 and
P below 2^14.

5.4 Zero-disparity rule
-----------------------

Some stereo matchers put out a disparity of 0 with the valid bit set where
they found no match. In a pass whose accepted configuration has bit 31 set,
a pixel beat with valid bit 1 and disparity (bits 10:0) 0 is taken as a
hole in every respect:

- it counts among the status word's holes;
- it is never a candidate in any direction: it ends no vertical or
  diagonal ray in pass one, so no side word names it, and no west or east
  ray in pass two;
- in pass two it is filled like any other hole, and counted as unfilled
  when it has no candidate; an unfilled one returns bits 19:0 of the beat
  with bit 11 at 0 (section 3.4).

The rule reads the pixel's own disparity and valid bit only. The label
(bits 19:12) plays no part, and a side word arriving in pass two is taken
as it comes: a field whose present bit is 1 and whose distance is in range
is a candidate even when its disparity is 0. Pad pixels of a short row are
holes in any case.

Bit 31 was reserved and ignored up to release 1.2. A source that set it
there now gets the rule, so such a source must clear it.

The rule belongs to the configuration: it applies to the pixels accepted
while that configuration is in force, and reset clears it with the rest of
the configuration. Where no accepted configuration sets bit 31 or bit 32
(section 5.5), every word equals the word that the unit gives without the
rule (release 1.2) for the same beats. A period with the rule shows it in
its status word (bit 94) and in the no pass one flag of a pass two without
it (bit 93), so those words differ from release 1.2's even where the next
configuration clears bit 31.

Pass one and pass two are configured separately, and each pass applies its
own rule. A pass two whose rule differs from that of the period before it
is processed as usual, with its own rule for its pixels and the side words
as given; the status word that answers its configuration has no pass one
(bit 93) set, since that period was not a pass one under the same rule.

5.5 Refinement off
------------------

Bit 32 of the configuration beat turns the plane refiner off, for example
for a degraded mode of the SoC in which holes take the selector's choice
alone. In a pass whose accepted configuration has bit 32 set, every filled
hole takes the disparity of the chosen candidate (section 5.2), as a hole
does under section 5.3 when no pair is used, and its pass two word has
pairs at 0. Whether a hole is filled, and its label, candidates and
direction fields, are the same as with the bit clear. Holes are filled in
pass two only, so bit 32 of a pass one configuration has no visible effect.

Under the zero-disparity rule (section 5.4) a valid pixel of disparity 0 is
a hole, and with both bits set it is filled with the chosen candidate's
disparity like any other hole.

Side words and status words are the same as with the bit clear. The status
word does not report bit 32, and the bit plays no part in the no pass one
flag (bit 93).

The bit belongs to the configuration, as the zero-disparity rule does. It
applies to the pixels accepted while that configuration is in force, and
the words of the pass before keep the bit of their own configuration. A
rejected configuration clears it, and reset clears it with the rest of the
configuration, so it is 0 whenever the unit is unconfigured.

Bit 32 was reserved and ignored up to release 1.5. A source that set it
there now gets, for every pass two hole that the refiner averaged from one
or more pairs, the chosen candidate's disparity and pairs at 0, so such a
source must clear it. Where no accepted configuration sets bit 32, every
word equals the word that release 1.5 gives for the same beats.

6 Resets
========

Each reset asserts asynchronously and is released through a synchronizer
on its own clock. While ``clk_pix`` logic is in reset ``s_axis_tready`` is
low, and while ``clk_fab`` logic is in reset ``m_axis_tvalid`` is low. After
a reset, each side waits for the other side to acknowledge it before it
transfers again (section 6.3).

Each reset must be held low for at least 16 cycles of its own clock, with
both clocks running.

6.1 ``rst_pix_n`` alone
-----------------------

The ``clk_pix`` logic, the configuration (the zero-disparity rule and
refinement off included) and the counters are reset, and the
frame in progress is abandoned, and beats and words in flight are discarded.
The ``clk_fab`` side sees the reset through a synchronizer, at most three
``clk_fab`` cycles after ``rst_pix_n`` falls. Until then it may still present
queued words, in order. The words still queued when it sees the reset are
discarded and are never presented. A word already presented on ``m_axis``
stays until it is accepted. No word that was never written is presented.
After the release the unit is unconfigured.

6.2 ``rst_fab_n`` alone
-----------------------

The ``clk_fab`` logic is reset and ``m_axis_tvalid`` falls, so the presented
word is lost. The ``clk_pix`` side keeps its configuration and position and
keeps accepting beats. Every word that it would write from the time it sees
the reset until the ``clk_fab`` side has recovered is dropped and counted,
together with the words that were queued at that time, the presented word
included. The count is reported in the next status word (field lost),
whose own write may also be dropped and then counted in the following one,
and the counters restart after it as after any status word.
Words written after the recovery are presented in order.

6.3 Recovery
------------

Each domain holds a request to the other from the assertion of its reset
until the other has acknowledged it, and returns to operation only when the
acknowledge has been withdrawn. ``s_axis_tready`` rises at most 24
``clk_pix`` cycles after ``rst_pix_n`` rises, and no word that the unit
writes 24 ``clk_fab`` cycles or more after ``rst_fab_n`` rises is dropped,
provided the other reset is high and both clocks run. With both resets low
together, recovery starts when both are released, and both bounds count
from the later release.

A beat offered in the first cycle after a reset ends waits until
``s_axis_tready`` rises. ``m_axis_tready`` may be high in that cycle, and no
word is presented.

6.4 Test mode
-------------

With ``test_mode`` high and ``scan_en`` low, which is the capture condition
of scan test, both reset synchronizers are bypassed. Each reset pin then
acts on the logic of its own domain directly, when it is asserted and when
it is released. In every other respect the unit works as in functional
mode, and sections 6.1 to 6.3 apply unchanged. Each domain still sees the
other domain's reset through a synchronizer, so the minimum length of 16
cycles and the recovery bounds of section 6.3 still hold.

Because a release reaches the registers without the synchronizer's delay,
the tester must release each reset pin away from the rising edges of its
own clock, for example at the falling edge.

7 Error Cases
=============

Table 7.1 gives each error case and its outcome. Flags are fields of the
status word (Table 3.6).

.. list-table:: Table 7.1 Error cases
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - pixel beat while unconfigured
     - dropped, no word
     - dropped
   * - pixel beat after ``height`` rows
     - dropped, no word
     - dropped
   * - short row: ``s_axis_tlast`` before column ``width - 1``
     - the row is completed with pad pixels (all fields zero, invalid),
       which are processed and return words like other pixels
     - short row
   * - long row: no ``s_axis_tlast`` at column ``width - 1``
     - the row ends there, and later pixel beats up to and including the
       next one with ``s_axis_tlast`` are dropped, also after the last row.
       A configuration beat ends the dropping.
     - long row only
   * - configuration mid-row
     - the row is completed with pad pixels as a short row, then the
       configuration is handled as usual
     - short row, and incomplete when fewer than height rows are then
       complete
   * - configuration mid-frame, after a complete row
     - handled as usual
     - incomplete
   * - width 0 or above 960, height 0 or above 540, reach 0 or above
       ``REACH``
     - configuration rejected, unit unconfigured
     - rejected
   * - pass two without pass one
     - processed as usual, with the side words as given
     - no pass one
   * - pass two whose zero-disparity rule differs from its pass one's
     - processed as usual, with its own rule and the side words as given
     - no pass one
   * - configuration with bit 31 set, rejected
     - unit unconfigured, rule off
     - rejected
   * - configuration with bit 32 set, rejected
     - unit unconfigured, refinement off clear
     - rejected
   * - reserved bits set (pixel beat 127:116, configuration beat 127:33)
     - ignored
     -

8 Order at Shared Resources
===========================

Table 8.1 gives the outcome wherever two requests meet on one resource.

.. list-table:: Table 8.1 Ordering
   :header-rows: 1

   * - Requests
     - Outcome
   * - configuration beat and the pipeline's last words
     - the configuration waits in the parser until the last word of the
       earlier beats has been written to the FIFO
   * - status word and row words
     - the status word follows every word of the earlier beats
   * - ``rst_pix_n`` and a word in flight or queued
     - discarded
   * - ``rst_pix_n`` and a word presented on ``m_axis``
     - presented until accepted
   * - ``rst_fab_n`` and a word presented or queued
     - lost and counted (section 6.2)
   * - tracker write and read of one column
     - the write of a column for a row always follows that row's last read
       of it, so the order is fixed
