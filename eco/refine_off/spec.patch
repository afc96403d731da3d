--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -11,8 +11,9 @@
 and every pixel returns as a side word that holds its nearest valid
 neighbours below. In pass two the rows arrive top-down, each pixel beat
 carries its side word back, and every pixel returns filled. In-band
-configuration beats set the frame size, reach, bias rank, pass and the
-zero-disparity rule, and each one is answered by a status word.
+configuration beats set the frame size, reach, bias rank, pass, the
+zero-disparity rule and whether the plane refiner is used, and each one is
+answered by a status word.
 
 This document gives everything that can be seen at the ports. The
 internal structure is given in the plan.
@@ -225,7 +226,8 @@
      - Description
    * - 10:0
      - disparity
-     - refined disparity (section 5.3)
+     - refined disparity (section 5.3), or the chosen candidate's with
+       refinement off (section 5.5)
    * - 11
      - valid
      - 1
@@ -286,15 +288,20 @@
      - zero rule
      - 0, 1
      - 1 takes a pixel of disparity 0 as a hole in this pass (section 5.4)
-   * - 127:32
+   * - 32
+     - refinement off
+     - 0, 1
+     - 1 fills every hole of this pass with the chosen candidate's
+       disparity, without the plane refiner (section 5.5)
+   * - 127:33
      - reserved
      -
      - ignored, to be written as 0
 
 A configuration with width, height or reach outside its range is rejected.
 The unit is then unconfigured until the next accepted configuration, and
-the zero-disparity rule is off while it is unconfigured, whatever bit 31 of
-the rejected beat was. Every
+the zero-disparity rule and refinement off are both clear while it is
+unconfigured, whatever bits 31 and 32 of the rejected beat were. Every
 accepted configuration starts a new pass at row 0, even when it repeats the
 pass in force, so the trackers hold no state across it.
 
@@ -518,12 +525,12 @@
 
 The rule belongs to the configuration: it applies to the pixels accepted
 while that configuration is in force, and reset clears it with the rest of
-the configuration. Where no accepted configuration sets bit 31, every word
-equals the word that the unit gives without the rule (release 1.2) for the
-same beats. A period with the rule shows it in its status word (bit 94)
-and in the no pass one flag of a pass two without it (bit 93), so those
-words differ from release 1.2's even where the next configuration clears
-bit 31.
+the configuration. Where no accepted configuration sets bit 31 or bit 32
+(section 5.5), every word equals the word that the unit gives without the
+rule (release 1.2) for the same beats. A period with the rule shows it in
+its status word (bit 94) and in the no pass one flag of a pass two without
+it (bit 93), so those words differ from release 1.2's even where the next
+configuration clears bit 31.
 
 Pass one and pass two are configured separately, and each pass applies its
 own rule. A pass two whose rule differs from that of the period before it
@@ -531,6 +538,38 @@
 as given; the status word that answers its configuration has no pass one
 (bit 93) set, since that period was not a pass one under the same rule.
 
+5.5 Refinement off
+------------------
+
+Bit 32 of the configuration beat turns the plane refiner off, for example
+for a degraded mode of the SoC in which holes take the selector's choice
+alone. In a pass whose accepted configuration has bit 32 set, every filled
+hole takes the disparity of the chosen candidate (section 5.2), as a hole
+does under section 5.3 when no pair is used, and its pass two word has
+pairs at 0. Whether a hole is filled, and its label, candidates and
+direction fields, are the same as with the bit clear. Holes are filled in
+pass two only, so bit 32 of a pass one configuration has no visible effect.
+
+Under the zero-disparity rule (section 5.4) a valid pixel of disparity 0 is
+a hole, and with both bits set it is filled with the chosen candidate's
+disparity like any other hole.
+
+Side words and status words are the same as with the bit clear. The status
+word does not report bit 32, and the bit plays no part in the no pass one
+flag (bit 93).
+
+The bit belongs to the configuration, as the zero-disparity rule does. It
+applies to the pixels accepted while that configuration is in force, and
+the words of the pass before keep the bit of their own configuration. A
+rejected configuration clears it, and reset clears it with the rest of the
+configuration, so it is 0 whenever the unit is unconfigured.
+
+Bit 32 was reserved and ignored up to release 1.5. A source that set it
+there now gets, for every pass two hole that the refiner averaged from one
+or more pairs, the chosen candidate's disparity and pairs at 0, so such a
+source must clear it. Where no accepted configuration sets bit 32, every
+word equals the word that release 1.5 gives for the same beats.
+
 6 Resets
 ========
 
@@ -546,8 +585,8 @@
 6.1 ``rst_pix_n`` alone
 -----------------------
 
-The ``clk_pix`` logic, the configuration (the zero-disparity rule
-included) and the counters are reset, and the
+The ``clk_pix`` logic, the configuration (the zero-disparity rule and
+refinement off included) and the counters are reset, and the
 frame in progress is abandoned, and beats and words in flight are discarded.
 The ``clk_fab`` side sees the reset through a synchronizer, at most three
 ``clk_fab`` cycles after ``rst_pix_n`` falls. Until then it may still present
@@ -646,7 +685,10 @@
    * - configuration with bit 31 set, rejected
      - unit unconfigured, rule off
      - rejected
-   * - reserved bits set (pixel beat 127:116, configuration beat 127:32)
+   * - configuration with bit 32 set, rejected
+     - unit unconfigured, refinement off clear
+     - rejected
+   * - reserved bits set (pixel beat 127:116, configuration beat 127:33)
      - ignored
      -
 
