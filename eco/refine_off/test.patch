--- a/tb/ofu_tb.sv
+++ b/tb/ofu_tb.sv
@@ -170,6 +170,8 @@
         $display("COVER zero rule holes %0d filled %0d unfilled %0d, zero beats %0d, status with rule %0d, release words %0d differing %0d",
                  model.zero_holes, model.zero_filled, model.zero_unfilled, zero_beats_sent,
                  zero_status_words, release_compared, release_differ);
+        $display("COVER refinement off filled %0d changed %0d zero pixels %0d",
+                 model.plain_filled, model.plain_changed, model.plain_zero);
     endfunction
 
     function automatic void finish_run();
@@ -284,14 +286,18 @@
             compare(expected_queue.pop_front(), received_queue.pop_front(), "word");
     endfunction
 
-    // Release 1.2 comparison
+    // Release comparison
+    // The release model lacks one configuration bit, 31 (release 1.2) in the
+    // zero tests and 32 (release 1.5) in the refinement tests.
     localparam int RELEASE_OFF   = 0;
     localparam int RELEASE_EQUAL = 1;
     localparam int RELEASE_COUNT = 2;
 
-    int release_mode     = RELEASE_OFF;
-    int release_compared = 0;
-    int release_differ   = 0;
+    int    release_mode     = RELEASE_OFF;
+    int    release_compared = 0;
+    int    release_differ   = 0;
+    int    release_bit      = 31;
+    string release_name     = "release 1.2";
 
     // The release model takes the same beats, so both queues grow together
     function automatic void compare_release();
@@ -303,8 +309,8 @@
             if (model.expected[i] !== release_model.expected[i]) begin
                 release_differ++;
                 if (release_mode == RELEASE_EQUAL)
-                    fail($sformatf("with bit 31 clear a word differs from release 1.2\n    now     %s\n    release %s",
-                                   word_text(model.expected[i], 2),
+                    fail($sformatf("with bit %0d clear a word differs from %s\n    now     %s\n    release %s",
+                                   release_bit, release_name, word_text(model.expected[i], 2),
                                    word_text(release_model.expected[i], 2)));
             end
         end
@@ -923,8 +929,10 @@
     // Beats
     // ========================================================================
 
+    // Reserved bits are 127:33. Bit 32 is drawn apart, and only where a
+    // test asks for refinement off.
     function automatic logic [127:0] config_data(int width, int height, int reach, int bias,
-                                                 bit pass, bit reserved);
+                                                 bit pass, bit reserved, bit refine_off = 1'b0);
         logic [127:0] data;
         data        = reserved ? random_beat() : '0;
         data[9:0]   = width[9:0];
@@ -932,6 +940,7 @@
         data[26:20] = reach[6:0];
         data[29:27] = bias[2:0];
         data[30]    = pass;
+        data[32]    = refine_off;
         return data;
     endfunction
 
@@ -1543,6 +1552,7 @@
     localparam int SCENE_SPARSE  = 4;
     localparam int SCENE_BITS    = 5;
     localparam int SCENE_EMPTY   = 6;
+    localparam int SCENE_TAIL    = 7;
 
     // Valid bit set and disparity 0, with a label of either kind
     function automatic logic [19:0] zero_pixel(logic [7:0] label = 8'd0);
@@ -1621,10 +1631,30 @@
         return hole();
     endfunction
 
+    localparam int TAIL_COLUMNS = 24;
+
+    // The last columns of every row hold a plane of one label with a hole in
+    // every other column. Every pair found for such a hole averages to the
+    // plane, which no candidate lies on, so refinement off changes each of
+    // these words, the last ones of a pass included.
+    function automatic void draw_tail(int width, int height);
+        int first;
+        first = (width > TAIL_COLUMNS) ? width - TAIL_COLUMNS : 0;
+        for (int y = 0; y < height; y++) begin
+            for (int x = first; x < width; x++) begin
+                if ((width - 1 - x) % 2 == 1)
+                    set_pixel(y, x, hole());
+                else
+                    set_pixel(y, x, pixel(1'b1, 400 + 37 * (x - first) + 5 * y, 200));
+            end
+        end
+    endfunction
+
     function automatic void build_scene(int scene, int width, int height, int reach);
         logic [19:0] value;
         rays.delete();
-        if (scene == SCENE_PLAIN || scene == SCENE_ROWS || scene == SCENE_COLUMNS) begin
+        if (scene == SCENE_PLAIN || scene == SCENE_ROWS || scene == SCENE_COLUMNS ||
+            scene == SCENE_TAIL) begin
             make_scene(width, height, 40, 150);
             sprinkle_zeros(80, 20);
         end else begin
@@ -1679,6 +1709,9 @@
                 end
             end
         end
+
+        if (scene == SCENE_TAIL)
+            draw_tail(width, height);
     endfunction
 
     // Present side word fields of disparity 0 are candidates whatever the
@@ -1733,6 +1766,7 @@
         int bias;
         bit pass;
         bit rule;
+        bit refine_off;
         bit reserved;
         int rows;
         int part;
@@ -1816,6 +1850,10 @@
         zero_steps[last].wait_count = wait_count;
     endfunction
 
+    function automatic void refine_bit(bit refine_off);
+        zero_steps[zero_steps.size() - 1].refine_off = refine_off;
+    endfunction
+
     function automatic int part_row();
         return random_range(1, zero_width - 1);
     endfunction
@@ -1929,7 +1967,7 @@
             if (!offered) begin
                 b      = '0;
                 b.data = rule_config(step.width, step.height, step.reach, step.bias, step.pass,
-                                     step.rule, step.reserved);
+                                     step.rule, step.reserved, step.refine_off);
                 b.user = 1'b1;
                 b.last = random_word() % 2;
                 beat_queue.push_back(b);
@@ -1962,7 +2000,7 @@
                 next = zero_steps[0];
                 beat_random(1'b1);
                 data = rule_config(next.width, next.height, next.reach, next.bias, next.pass,
-                                   next.rule, next.reserved);
+                                   next.rule, next.reserved, next.refine_off);
                 beat_random(1'b0);
                 if (step.reset == RESET_FAB) begin
                     gaps          = gap_per_mille;
@@ -1993,9 +2031,9 @@
     endtask
 
     function automatic logic [127:0] rule_config(int width, int height, int reach, int bias,
-                                                 bit pass, bit rule, bit reserved);
+                                                 bit pass, bit rule, bit reserved, bit refine_off);
         logic [127:0] data;
-        data     = config_data(width, height, reach, bias, pass, reserved);
+        data     = config_data(width, height, reach, bias, pass, reserved, refine_off);
         data[31] = rule;
         return data;
     endfunction
@@ -2241,6 +2279,366 @@
                            fab_release_offers, fab_resets));
     endtask
 
+    // ------------------------------------------------------------------------
+    // Refinement off
+    // ------------------------------------------------------------------------
+
+    // The refinement tests run their steps from one process of their own,
+    // for the same reason as settle_shared.
+    event steps_request;
+    event steps_done;
+
+    always begin
+        @(steps_request);
+        run_zero_steps();
+        -> steps_done;
+    end
+
+    task automatic run_steps_shared();
+        -> steps_request;
+        @(steps_done);
+    endtask
+
+    // Release 1.5 as the reference, which ignores bit 32
+    function automatic void refine_reference(int mode);
+        release_model = new(REACH, 1'b1, 1'b0);
+        release_mode  = mode;
+        release_bit   = 32;
+        release_name  = "release 1.5";
+    endfunction
+
+    function automatic void bias_last(int bias);
+        zero_steps[zero_steps.size() - 1].bias = bias;
+    endfunction
+
+    // A frame with bit 32 given for each pass
+    function automatic void refine_frame(bit first, bit second, bit rule = 1'b0);
+        add_step(1'b0, rule);
+        refine_bit(first);
+        add_step(1'b1, rule);
+        refine_bit(second);
+    endfunction
+
+    function automatic void require_refine_cover(bit refined = 1'b1);
+        require_cover(model.plain_changed > 0, "a word changed by refinement off");
+        require_cover(release_differ > 0, "a word that differs from release 1.5");
+        if (refined)
+            require_cover(cover_pairs[1] + cover_pairs[2] + cover_pairs[3] + cover_pairs[4] > 0,
+                          "a refined word");
+    endfunction
+
+    // Bit 32 set in pass two of frames at every bias rank, reach and width,
+    // and at random in pass one, where it changes nothing
+    task automatic test_refine_on();
+        refine_reference(RELEASE_COUNT);
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+
+        // Every bias rank
+        for (int bias = 0; bias < 8; bias++) begin
+            zero_frame((bias % 2 == 0) ? SCENE_PLAIN : SCENE_TAIL, random_range(40, 200),
+                       random_range(3, 5), random_range(2, REACH));
+            refine_frame(chance(500), 1'b1);
+            bias_last(bias);
+            expect_status(1'b0, 1'b0);
+        end
+
+        // Full width at the largest reach, and reach 1
+        zero_frame(SCENE_TAIL, MAX_WIDTH, 3, REACH);
+        refine_frame(1'b1, 1'b1);
+        zero_frame(SCENE_PLAIN, random_range(40, 80), 4, 1);
+        refine_frame(1'b0, 1'b1);
+
+        // Pass two without pass one, side words with fields out of reach
+        zero_frame(SCENE_COLUMNS, random_range(30, 60), 8, 4);
+        add_step(1'b0, 1'b0, 0);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        zero_steps[zero_steps.size() - 1].zero_fields = 1'b1;
+        expect_status(1'b0, 1'b1);
+
+        // Pass two repeated with the bit
+        zero_frame(SCENE_TAIL, random_range(40, 120), 3, random_range(2, REACH));
+        refine_frame(1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b1);
+
+        add_step(1'b0, 1'b0, 0);
+        run_steps_shared();
+        require_refine_cover(1'b0);
+    endtask
+
+    // Bit 32 clear in every accepted configuration gives release 1.5's
+    // words, with the zero rule and reserved bits set at random, after
+    // rejected configurations with bit 32 set, and across each reset
+    task automatic test_refine_clear();
+        refine_reference(RELEASE_EQUAL);
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+
+        // Whole frames, the zero rule at random
+        for (int frame = 0; frame < 4; frame++) begin
+            zero_frame((frame % 2 == 0) ? SCENE_TAIL : SCENE_ROWS, random_range(40, 300), 3,
+                       random_range(2, REACH));
+            refine_frame(1'b0, 1'b0, chance(500));
+            zero_steps[zero_steps.size() - 1].reserved = 1'b1;
+        end
+
+        // Rejected with bit 32 set, alone, twice and mid-row
+        zero_frame(SCENE_TAIL, random_range(40, 120), 3, random_range(4, 20));
+        add_rejected(1'b0, 1'b0, 1);
+        refine_bit(1'b1);
+        add_rejected(1'b1, 1'b0);
+        refine_bit(1'b1);
+        add_step(1'b0, 1'b0);
+        add_rejected(1'b1, 1'b1);
+        refine_bit(1'b1);
+        add_step(1'b1, 1'b0);
+        add_step(1'b1, 1'b0, 1, part_row());
+        add_rejected(1'b1, 1'b0, 1);
+        refine_bit(1'b1);
+
+        // Each reset in mid-pass
+        add_step(1'b0, 1'b0);
+        reset_after(RESET_FAB, zero_width + random_range(1, zero_width));
+        add_step(1'b1, 1'b0);
+        reset_after(RESET_PIX, random_range(10, 2 * zero_width));
+        add_step(1'b1, 1'b0);
+        reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
+        add_step(1'b0, 1'b0);
+        add_step(1'b1, 1'b0);
+        add_step(1'b0, 1'b0, 0);
+        run_steps_shared();
+
+        require_cover(release_compared > 0, "a word compared with release 1.5");
+        require_cover(cover_pairs[1] + cover_pairs[2] + cover_pairs[3] + cover_pairs[4] > 0,
+                      "a refined word");
+        if (model.plain_filled != 0)
+            fail("refinement was off with bit 32 clear");
+    endtask
+
+    // The bit changed between the passes of a frame and from one pass to
+    // the next, each configuration beat straight behind the last pixels of
+    // the pass before, whose planar tail is then still in the pipeline
+    task automatic test_refine_switch();
+        int width;
+        refine_reference(RELEASE_COUNT);
+        ready_per_mille = 950;
+        gap_per_mille   = 20;
+        width = random_range(60, 200);
+
+        // Set in pass one only, then in pass two only
+        zero_frame(SCENE_TAIL, width, 4, random_range(4, REACH));
+        refine_frame(1'b1, 1'b0);
+        expect_status(1'b0, 1'b0);
+        refine_frame(1'b0, 1'b1);
+        expect_status(1'b0, 1'b0);
+
+        // Next frames, their pass one without and with the bit
+        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
+        refine_frame(1'b0, 1'b0);
+        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
+        refine_frame(1'b1, 1'b1);
+        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
+        refine_frame(1'b0, 1'b0);
+
+        // Pass two repeated, the bit toggled each time
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+
+        // Mid-frame after a complete row, then mid-row
+        add_step(1'b1, 1'b0, 2);
+        add_step(1'b1, 1'b0, 2);
+        refine_bit(1'b1);
+        add_step(1'b1, 1'b0, 1, part_row());
+        add_step(1'b1, 1'b0, 1, part_row());
+        refine_bit(1'b1);
+        add_step(1'b1, 1'b0);
+
+        // Random bits over whole frames
+        for (int frame = 0; frame < 3; frame++) begin
+            zero_frame(SCENE_TAIL, random_range(40, 160), 4, random_range(2, REACH));
+            refine_frame(chance(500), chance(500));
+        end
+        add_step(1'b0, 1'b0, 0);
+        refine_bit(1'b1);
+        run_steps_shared();
+        require_refine_cover();
+    endtask
+
+    // Rejected configurations with and without bit 32, between passes with
+    // and without it
+    task automatic test_refine_reject();
+        refine_reference(RELEASE_COUNT);
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+        zero_frame(SCENE_TAIL, random_range(60, 160), 3, random_range(4, REACH));
+
+        // Rejected with the bit, then accepted without it
+        refine_frame(1'b0, 1'b0);
+        add_rejected(1'b1, 1'b0, 1);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+        // Rejected without the bit, then accepted with it
+        add_rejected(1'b1, 1'b0, 1);
+        expect_status(1'b0, 1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+        // With the bit in force, rejected without it and with it, then a
+        // frame with the bit in pass one only
+        add_rejected(1'b1, 1'b0);
+        expect_status(1'b0, 1'b0, 1'b1);
+        add_rejected(1'b1, 1'b0, 1);
+        refine_bit(1'b1);
+        add_step(1'b0, 1'b0);
+        refine_bit(1'b1);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b0, 1'b0);
+
+        // Rejected mid-row with the bit, after a pass with it
+        add_step(1'b1, 1'b0, 1, part_row());
+        refine_bit(1'b1);
+        add_rejected(1'b1, 1'b0, 1);
+        refine_bit(1'b1);
+        add_step(1'b1, 1'b0);
+
+        // Rejected mid-row without the bit, then a pass with it, rejected
+        // with the bit
+        add_step(1'b1, 1'b0, 1, part_row());
+        add_rejected(1'b0, 1'b0);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        add_rejected(1'b0, 1'b0);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b0, 1'b1);
+        add_step(1'b0, 1'b0, 0);
+        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+        run_steps_shared();
+        require_refine_cover();
+    endtask
+
+    // Each reset with the bit in force, mid-pass and between frames, and
+    // then a configuration without it
+    task automatic test_refine_resets();
+        ready_per_mille = 800;
+        gap_per_mille   = 100;
+        refine_reference(RELEASE_COUNT);
+        for (int round = 0; round < 2; round++) begin
+
+            // rst_pix_n alone in pass two, a pass two without the bit offered
+            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
+            refine_frame(1'b0, 1'b1);
+            reset_after(RESET_PIX, random_range(10, 2 * zero_width));
+            add_step(1'b1, 1'b0);
+            expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+            // rst_pix_n alone after the last beat of a frame, the next pass
+            // one without the bit offered
+            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
+            refine_frame(1'b1, 1'b1);
+            reset_after(RESET_PIX, 3 * zero_width + 1);
+            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
+            refine_frame(1'b0, 1'b0);
+            expect_status(1'b0, 1'b0);
+
+            // rst_pix_n alone in pass two with the bit, a pixel offered
+            refine_frame(1'b1, 1'b1);
+            reset_after(RESET_PIX_PIXEL, random_range(10, 2 * zero_width));
+            refine_frame(1'b0, 1'b0);
+            expect_status(1'b0, 1'b0);
+
+            // rst_pix_n alone in pass one with the bit, then a pass two
+            // without it
+            add_step(1'b0, 1'b0);
+            refine_bit(1'b1);
+            reset_after(RESET_PIX, random_range(10, 2 * zero_width));
+            add_step(1'b1, 1'b0);
+            expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+            // rst_fab_n alone in pass two, which keeps the bit
+            zero_frame(SCENE_TAIL, random_range(120, 220), 3, random_range(4, 40));
+            refine_frame(1'b0, 1'b1);
+            reset_after(RESET_FAB, random_range(20, 2 * zero_width));
+
+            // Both in pass two, a pass one without the bit offered
+            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
+            refine_frame(1'b0, 1'b1);
+            reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
+            refine_frame(1'b0, 1'b0);
+            expect_status(1'b0, 1'b0);
+        end
+        add_step(1'b0, 1'b0, 0);
+        run_steps_shared();
+        require_refine_cover();
+    endtask
+
+    // The zero rule and refinement off together and apart, in both passes
+    task automatic test_refine_zero();
+        int reach;
+        refine_reference(RELEASE_COUNT);
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+
+        // Each scene twice, with each value of bit 31 and of bit 32
+        for (int frame = 0; frame < 8; frame++) begin
+            reach = random_range(3, 10);
+            case (frame % 4)
+                0:       zero_frame(SCENE_ROWS, random_range(60, 200), 4, random_range(2, 12));
+                1:       zero_frame(SCENE_COLUMNS, random_range(40, 90), 3 * reach + 2, reach);
+                2:       zero_frame(SCENE_SPARSE, random_range(70, 100), REACH + 3, REACH);
+                default: zero_frame(SCENE_BITS, 48, 3, random_range(2, 6));
+            endcase
+            refine_frame(chance(500), frame[1] ^ frame[2], frame[0] ^ frame[2]);
+        end
+
+        // The rule in one pass only
+        zero_frame(SCENE_PLAIN, random_range(60, 160), 4, random_range(2, REACH));
+        add_step(1'b0, 1'b1);
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        expect_status(1'b1, 1'b1);
+        add_step(1'b0, 1'b0);
+        add_step(1'b1, 1'b1);
+        refine_bit(1'b1);
+        expect_status(1'b0, 1'b1);
+        add_step(1'b0, 1'b0, 0);
+        run_steps_shared();
+        require_refine_cover();
+        require_cover(model.plain_zero > 0, "a zero pixel filled without refinement");
+        require_cover(model.zero_filled > model.plain_zero, "a zero pixel refined");
+    endtask
+
+    // Source gaps and egress stalls, across row ends and every change of
+    // the bit
+    task automatic test_refine_stalls();
+        refine_reference(RELEASE_COUNT);
+        gap_per_mille    = 300;
+        ready_per_mille  = 600;
+        stall_per_mille  = 500;
+        stall_length_max = 400;
+        for (int frame = 0; frame < 4; frame++) begin
+            zero_frame(SCENE_TAIL, (frame % 2 == 0) ? random_range(150, 260) : random_range(60, 120),
+                       4, random_range(16, REACH));
+            refine_frame(frame[0], frame[1] ^ frame[0]);
+        end
+        add_step(1'b1, 1'b0);
+        refine_bit(1'b1);
+        add_step(1'b0, 1'b0, 0);
+        run_steps_shared();
+        require_refine_cover();
+    endtask
+
     // ========================================================================
     // Watchdog
     // ========================================================================
@@ -2280,7 +2678,10 @@
         repeat (8) void'(random_word());
         fab_phase = real'(random_range(0, 1110)) / 100.0;
         model     = new(REACH);
-        release_model = new(REACH, 1'b0);
+
+        // The zero tests' reference takes bit 32 as the unit does, so that
+        // the two can differ in bit 31 alone.
+        release_model = new(REACH, 1'b0, 1'b1);
         $display("RUN test=%s seed=%0d clk_pix %0.3f ns clk_fab %0.2f ns phase %0.2f ns",
                  test_name, seed, pix_period, FAB_PERIOD, fab_phase);
 
@@ -2319,6 +2720,13 @@
             "zero_clear":  test_zero_clear();
             "zero_switch": test_zero_switch();
             "zero_resets": test_zero_resets();
+            "refine_on":     test_refine_on();
+            "refine_clear":  test_refine_clear();
+            "refine_switch": test_refine_switch();
+            "refine_reject": test_refine_reject();
+            "refine_resets": test_refine_resets();
+            "refine_zero":   test_refine_zero();
+            "refine_stalls": test_refine_stalls();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
 
