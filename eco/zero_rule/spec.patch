diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -11,8 +11,8 @@
 and every pixel returns as a side word that holds its nearest valid
 neighbours below. In pass two the rows arrive top-down, each pixel beat
 carries its side word back, and every pixel returns filled. In-band
-configuration beats set the frame size, reach, bias rank and pass, and each
-one is answered by a status word.
+configuration beats set the frame size, reach, bias rank, pass and the
+zero-disparity rule, and each one is answered by a status word.
 
 This document gives everything that can be seen at the ports. The
 internal structure is given in the plan.
@@ -147,7 +147,8 @@
      - unsigned 8.3 fixed point
    * - 11
      - valid
-     - 1 where the stereo matcher's check passed
+     - 1 where the stereo matcher's check passed; under the
+       zero-disparity rule a pixel of disparity 0 is a hole (section 5.4)
    * - 19:12
      - label
      - segment label
@@ -211,8 +212,10 @@
 
 In pass two every pixel returns one word, with ``m_axis_tuser`` = 0 and
 ``m_axis_tlast`` = 1 on column ``width - 1``. A valid pixel, and a hole
-with no candidate, return bits 19:0 of the beat unchanged and zeros above.
-A filled hole returns the fields of Table 3.4.
+with no candidate, return bits 19:0 of the beat unchanged and zeros above,
+except that a pixel which the zero-disparity rule takes as a hole (section
+5.4) returns with bit 11 (valid) at 0. A filled hole returns the fields of
+Table 3.4.
 
 .. list-table:: Table 3.4 Pass two word
    :header-rows: 1
@@ -279,13 +282,19 @@
      - pass
      - 0, 1
      - 0 for pass one, 1 for pass two
-   * - 127:31
+   * - 31
+     - zero rule
+     - 0, 1
+     - 1 takes a pixel of disparity 0 as a hole in this pass (section 5.4)
+   * - 127:32
      - reserved
      -
-     - ignored
+     - ignored, to be written as 0
 
 A configuration with width, height or reach outside its range is rejected.
-The unit is then unconfigured until the next accepted configuration. Every
+The unit is then unconfigured until the next accepted configuration, and
+the zero-disparity rule is off while it is unconfigured, whatever bit 31 of
+the rejected beat was. Every
 accepted configuration starts a new pass at row 0, even when it repeats the
 pass in force, so the trackers hold no state across it.
 
@@ -343,8 +352,12 @@
      - no pass one
      - the configuration answered is an accepted pass two, and the period
        was not a complete pass one (configured, pass 0, height rows) of
-       the same width and height
-   * - 95:94
+       the same width, height and zero rule
+   * - 94
+     - zero rule
+     - the zero-disparity rule in force during the period, 0 when it was
+       unconfigured
+   * - 95
      - zero
      -
 
@@ -391,7 +404,8 @@
 
 Rows are numbered by arrival within a pass, from 0 to ``height - 1``,
 and columns from 0 to ``width - 1``. Only valid pixels of the current pass
-are ever candidates.
+are ever candidates. A pixel is valid when its valid bit is 1 and the
+zero-disparity rule (section 5.4) does not make it a hole.
 
 5.1 Candidates
 --------------
@@ -474,6 +488,46 @@
 exact in these widths: d_a * t_b + d_b * t_a below 2^18, p below 2^12 and
 P below 2^14.
 
+5.4 Zero-disparity rule
+-----------------------
+
+Some stereo matchers put out a disparity of 0 with the valid bit set where
+they found no match. In a pass whose accepted configuration has bit 31 set,
+a pixel beat with valid bit 1 and disparity (bits 10:0) 0 is taken as a
+hole in every respect:
+
+- it counts among the status word's holes;
+- it is never a candidate in any direction: it ends no vertical or
+  diagonal ray in pass one, so no side word names it, and no west or east
+  ray in pass two;
+- in pass two it is filled like any other hole, and counted as unfilled
+  when it has no candidate; an unfilled one returns bits 19:0 of the beat
+  with bit 11 at 0 (section 3.4).
+
+The rule reads the pixel's own disparity and valid bit only. The label
+(bits 19:12) plays no part, and a side word arriving in pass two is taken
+as it comes: a field whose present bit is 1 and whose distance is in range
+is a candidate even when its disparity is 0. Pad pixels of a short row are
+holes in any case.
+
+Bit 31 was reserved and ignored up to release 1.2. A source that set it
+there now gets the rule, so such a source must clear it.
+
+The rule belongs to the configuration: it applies to the pixels accepted
+while that configuration is in force, and reset clears it with the rest of
+the configuration. Where no accepted configuration sets bit 31, every word
+equals the word that the unit gives without the rule (release 1.2) for the
+same beats. A period with the rule shows it in its status word (bit 94)
+and in the no pass one flag of a pass two without it (bit 93), so those
+words differ from release 1.2's even where the next configuration clears
+bit 31.
+
+Pass one and pass two are configured separately, and each pass applies its
+own rule. A pass two whose rule differs from that of the period before it
+is processed as usual, with its own rule for its pixels and the side words
+as given; the status word that answers its configuration has no pass one
+(bit 93) set, since that period was not a pass one under the same rule.
+
 6 Resets
 ========
 
@@ -489,7 +543,8 @@
 6.1 ``rst_pix_n`` alone
 -----------------------
 
-The ``clk_pix`` logic, the configuration and the counters are reset, and the
+The ``clk_pix`` logic, the configuration (the zero-disparity rule
+included) and the counters are reset, and the
 frame in progress is abandoned, and beats and words in flight are discarded.
 The ``clk_fab`` side sees the reset through a synchronizer, at most three
 ``clk_fab`` cycles after ``rst_pix_n`` falls. Until then it may still present
@@ -582,7 +637,13 @@
    * - pass two without pass one
      - processed as usual, with the side words as given
      - no pass one
-   * - reserved bits set
+   * - pass two whose zero-disparity rule differs from its pass one's
+     - processed as usual, with its own rule and the side words as given
+     - no pass one
+   * - configuration with bit 31 set, rejected
+     - unit unconfigured, rule off
+     - rejected
+   * - reserved bits set (pixel beat 127:116, configuration beat 127:32)
      - ignored
      -
 
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -619,3 +619,17 @@
 without buffers and ties) and 0.318 mm2 of cell area, against 23,817 cells
 and 0.322 mm2 before the change.
 
+
+Release 1.3 adds the zero-disparity rule of the interface specification,
+section 5.4, as a functional ECO on the routed block of release 1.2
+(commit c67f261), whose RTL stays frozen. The change is an RTL patch
+applied to a copy. The ingress holds the rule as a ninth configuration
+register and clears the valid bit of a rule pixel as it enters the window,
+so that the window, the trackers, the selector and the status counters
+see a hole. The status token carries the rule in bit 8 of its pixel field,
+which is 0 on status tokens in release 1.2, and the egress writes it as
+bit 94 of the status word. The FIFO entries and the output register
+already hold bit 94, which no word of release 1.2 sets, because synthesis
+keeps every register of the RTL. The specification of the ECO, its cells
+and its goals are given in "Occlusion-Fill Unit: Functional ECO of the
+Zero Rule".
