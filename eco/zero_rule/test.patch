diff -ruN a/tb/ofu_tb.sv b/tb/ofu_tb.sv
--- a/tb/ofu_tb.sv	2026-12-24 00:40:42.000000000 +0000
+++ b/tb/ofu_tb.sv	2026-12-24 01:44:37.229781747 +0000
@@ -150,6 +150,7 @@
     int     recovery_max     = 0;
     int     row_cycles_max   = 0;
     int     holes_sent       = 0;
+    int     zero_beats_sent  = 0;
     bit     finished         = 1'b0;
 
     function automatic void print_summary();
@@ -166,6 +167,9 @@
                  cover_pairs[0], cover_pairs[1], cover_pairs[2], cover_pairs[3], cover_pairs[4],
                  cover_direction[0], cover_direction[1], cover_direction[2], cover_direction[3],
                  cover_direction[4], cover_direction[5], cover_direction[6], cover_direction[7]);
+        $display("COVER zero rule holes %0d filled %0d unfilled %0d, zero beats %0d, status with rule %0d, release words %0d differing %0d",
+                 model.zero_holes, model.zero_filled, model.zero_unfilled, zero_beats_sent,
+                 zero_status_words, release_compared, release_differ);
     endfunction
 
     function automatic void finish_run();
@@ -243,6 +247,7 @@
     // ========================================================================
 
     ofu_model model;
+    ofu_model release_model;
 
     expected_t expected_queue[$];
     expected_t old_queue[$];
@@ -279,6 +284,33 @@
             compare(expected_queue.pop_front(), received_queue.pop_front(), "word");
     endfunction
 
+    // Release 1.2 comparison
+    localparam int RELEASE_OFF   = 0;
+    localparam int RELEASE_EQUAL = 1;
+    localparam int RELEASE_COUNT = 2;
+
+    int release_mode     = RELEASE_OFF;
+    int release_compared = 0;
+    int release_differ   = 0;
+
+    // The release model takes the same beats, so both queues grow together
+    function automatic void compare_release();
+        if (release_model.expected.size() != model.expected.size())
+            fail($sformatf("bench: the model wrote %0d words and the release model %0d",
+                           model.expected.size(), release_model.expected.size()));
+        for (int i = 0; i < model.expected.size() && i < release_model.expected.size(); i++) begin
+            release_compared++;
+            if (model.expected[i] !== release_model.expected[i]) begin
+                release_differ++;
+                if (release_mode == RELEASE_EQUAL)
+                    fail($sformatf("with bit 31 clear a word differs from release 1.2\n    now     %s\n    release %s",
+                                   word_text(model.expected[i], 2),
+                                   word_text(release_model.expected[i], 2)));
+            end
+        end
+        release_model.expected.delete();
+    endfunction
+
     // What the expected words show of the cases reached
     int cover_side_at_reach[3] = '{0, 0, 0};
     int cover_filled           = 0;
@@ -308,6 +340,8 @@
 
     function automatic void drain_model();
         expected_t e;
+        if (release_mode != RELEASE_OFF)
+            compare_release();
         while (model.expected.size() > 0) begin
             e.word   = model.expected.pop_front();
             e.known  = 1'b0;
@@ -335,6 +369,8 @@
     endfunction
 
     function automatic void model_push(logic [127:0] data, bit last, bit user);
+        if (release_mode != RELEASE_OFF)
+            release_model.push_beat(data, last, user);
         model.push_beat(data, last, user);
         drain_model();
         if (user) begin
@@ -407,6 +443,8 @@
             pixels_accepted++;
             if (!b.data[11])
                 holes_sent++;
+            if (b.data[11] && b.data[10:0] == 11'd0)
+                zero_beats_sent++;
             if (b.row_start) begin
                 if (measure_rows && row_start_cycle >= 0 &&
                     int'(pix_cycle - row_start_cycle) > row_cycles_max)
@@ -627,6 +665,30 @@
     endtask
 
     // ========================================================================
+    // Status words and egress framing
+    // ========================================================================
+
+    logic [95:0] status_seen[$];
+    int          zero_status_words = 0;
+
+    always @(fab_sample) begin
+        if (rst_fab_n && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
+            status_seen.push_back(m_axis_tdata);
+            if (m_axis_tdata[94])
+                zero_status_words++;
+        end
+    end
+
+    // Status framing and bit 94
+    assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
+                     m_axis_tvalid && m_axis_tuser |-> m_axis_tlast)
+        else fail("a status word is presented with m_axis_tlast low");
+
+    assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
+                     m_axis_tvalid && !m_axis_tuser |-> !m_axis_tdata[94])
+        else fail("a pixel word is presented with bit 94 set");
+
+    // ========================================================================
     // Settling, gaps and the end of a run
     // ========================================================================
 
@@ -677,6 +739,8 @@
         gap_queue.delete();
         lost_total += lost;
         model.add_lost(lost);
+        if (release_mode != RELEASE_OFF)
+            release_model.add_lost(lost);
     endfunction
 
     task automatic settle();
@@ -717,6 +781,8 @@
         closing[9:0]   = 10'd1;
         closing[19:10] = 10'd1;
         closing[26:20] = 7'd1;
+        if (release_mode != RELEASE_OFF)
+            release_model.push_beat(closing, 1'b0, 1'b1);
         model.push_beat(closing, 1'b0, 1'b1);
         drain_model();
         e = expected_queue.pop_back();
@@ -731,6 +797,8 @@
         expected_queue.delete();
         model.expected.delete();
         model.reset_pix();
+        if (release_mode != RELEASE_OFF)
+            release_model.reset_pix();
         cfg_valid         = 1'b0;
         cfg_pass          = 1'b0;
         period_row        = 0;
@@ -1464,6 +1532,715 @@
         send_config(40, 3, REACH, 1, 1'b0);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Zero rule: images
+    // ------------------------------------------------------------------------
+
+    localparam int SCENE_KEEP    = 0;
+    localparam int SCENE_PLAIN   = 1;
+    localparam int SCENE_ROWS    = 2;
+    localparam int SCENE_COLUMNS = 3;
+    localparam int SCENE_SPARSE  = 4;
+    localparam int SCENE_BITS    = 5;
+    localparam int SCENE_EMPTY   = 6;
+
+    // Valid bit set and disparity 0, with a label of either kind
+    function automatic logic [19:0] zero_pixel(logic [7:0] label = 8'd0);
+        return pixel(1'b1, 0, chance(500) ? int'(label) : random_range(0, 255));
+    endfunction
+
+    function automatic logic [19:0] real_pixel();
+        return pixel(1'b1, random_range(1, 2047), random_range(1, 6));
+    endfunction
+
+    // Valid pixels turned into zero pixels, alone and in runs
+    function automatic void sprinkle_zeros(int single_per_mille, int run_per_mille);
+        int run;
+        run = 0;
+        for (int i = 0; i < image_width * image_height; i++) begin
+            if (run == 0 && chance(run_per_mille))
+                run = random_range(2, 12);
+            if (run > 0) begin
+                run--;
+                image[i] = zero_pixel(image[i][19:12]);
+            end else if (image[i][11] && chance(single_per_mille)) begin
+                image[i] = zero_pixel(image[i][19:12]);
+            end
+        end
+    endfunction
+
+    typedef struct {
+        int y;
+        int x;
+        int dy;
+        int dx;
+        int near;
+        bit zero_at_near;
+    } ray_t;
+
+    ray_t rays[$];
+
+    // A ray from a hole towards (dy, dx) whose deciding pixel stands at
+    // reach - 1, reach or reach + 1. With at_end, (y, x) is that pixel and
+    // the hole lies back along the ray, otherwise (y, x) is the hole.
+    function automatic void add_ray(int y, int x, int dy, int dx, int reach, bit at_end);
+        ray_t r;
+        r.near         = (reach > 1) ? random_range(reach - 1, reach + 1) : random_range(1, 2);
+        r.zero_at_near = chance(500);
+        r.dy           = dy;
+        r.dx           = dx;
+        r.y            = at_end ? y - dy * r.near : y;
+        r.x            = at_end ? x - dx * r.near : x;
+        rays.push_back(r);
+    endfunction
+
+    // Nearer than near the ray holds holes and zero pixels only. With
+    // zero_at_near a zero pixel stands at near and a real one at near + 1,
+    // otherwise the real one stands at near.
+    function automatic void draw_ray(ray_t r);
+        set_pixel(r.y, r.x, chance(500) ? zero_pixel() : hole());
+        for (int j = 1; j < r.near; j++)
+            set_pixel(r.y + r.dy * j, r.x + r.dx * j, chance(500) ? zero_pixel() : hole());
+        set_pixel(r.y + r.dy * r.near, r.x + r.dx * r.near,
+                  r.zero_at_near ? zero_pixel() : real_pixel());
+        if (r.zero_at_near)
+            set_pixel(r.y + r.dy * (r.near + 1), r.x + r.dx * (r.near + 1), real_pixel());
+    endfunction
+
+    // Every disparity bit alone beside holes and zero pixels, so that a zero
+    // test that misses a bit turns a real candidate into a hole
+    function automatic logic [19:0] bits_pixel(int y, int x);
+        int i;
+        i = (x - y) / 4;
+        if (y == 2)
+            return pixel(x % 4 != 0, (x % 4 == 3) ? 1 : 0, (x % 2 == 0) ? 255 : 0);
+        if ((x - y) % 4 == 0 && x >= y)
+            return pixel(1'b1, (i < 11) ? (1 << i) : 2047, random_range(0, 255));
+        if ((x - y) % 4 == 2)
+            return zero_pixel();
+        return hole();
+    endfunction
+
+    function automatic void build_scene(int scene, int width, int height, int reach);
+        logic [19:0] value;
+        rays.delete();
+        if (scene == SCENE_PLAIN || scene == SCENE_ROWS || scene == SCENE_COLUMNS) begin
+            make_scene(width, height, 40, 150);
+            sprinkle_zeros(80, 20);
+        end else begin
+            new_image(width, height);
+            for (int y = 0; y < height; y++) begin
+                for (int x = 0; x < width; x++) begin
+                    case (scene)
+                        SCENE_SPARSE: value = chance(50) ? real_pixel() : (chance(60) ? zero_pixel() : hole());
+                        SCENE_BITS:   value = bits_pixel(y, x);
+                        default:      value = chance(600) ? zero_pixel() : hole();
+                    endcase
+                    set_pixel(y, x, value);
+                end
+            end
+        end
+
+        // West and east rays, some ending in the first and last columns
+        if (scene == SCENE_ROWS) begin
+            for (int y = 0; y < height; y++) begin
+                add_ray(y, 0, 0, -1, reach, 1'b1);
+                add_ray(y, width - 1, 0, 1, reach, 1'b1);
+                for (int k = 0; k < width / (4 * reach + 8); k++)
+                    add_ray(y, random_range(0, width - 1), 0, chance(500) ? 1 : -1, reach, 1'b0);
+            end
+        end
+
+        // Vertical and diagonal rays, some ending in the first and last
+        // rows and columns
+        if (scene == SCENE_COLUMNS || scene == SCENE_SPARSE) begin
+            for (int k = 0; k < width * height / (8 * reach + 8); k++)
+                add_ray(random_range(0, height - 1), random_range(0, width - 1),
+                        chance(500) ? 1 : -1, random_range(-1, 1), reach, 1'b0);
+            for (int x = random_range(0, 3); x < width; x += random_range(3, 9)) begin
+                add_ray(0, x, -1, random_range(-1, 1), reach, 1'b1);
+                add_ray(height - 1, x, 1, random_range(-1, 1), reach, 1'b1);
+            end
+            for (int y = random_range(0, 3); y < height; y += random_range(2, 6)) begin
+                add_ray(y, 0, chance(500) ? 1 : -1, -1, reach, 1'b1);
+                add_ray(y, width - 1, chance(500) ? 1 : -1, 1, reach, 1'b1);
+            end
+        end
+
+        foreach (rays[k])
+            draw_ray(rays[k]);
+
+        // Zero pixels in the border rows and columns
+        if (scene == SCENE_ROWS || scene == SCENE_COLUMNS || scene == SCENE_SPARSE) begin
+            for (int y = 0; y < height; y++) begin
+                for (int x = 0; x < width; x++) begin
+                    if ((y == 0 || y == height - 1 || x == 0 || x == width - 1) && chance(300))
+                        set_pixel(y, x, zero_pixel());
+                end
+            end
+        end
+    endfunction
+
+    // Present side word fields of disparity 0 are candidates whatever the
+    // rule. Distances run to reach + 1, which is out of range.
+    function automatic logic [31:0] zero_field(int reach);
+        logic [31:0] c;
+        c = '0;
+        if (chance(850)) begin
+            c[10:0]  = chance(500) ? 11'd0 : 11'(random_range(1, 2047));
+            c[18:11] = random_range(1, 4);
+            c[25:19] = random_range(1, reach + 1);
+            c[26]    = 1'b1;
+        end
+        return c;
+    endfunction
+
+    function automatic void send_zero_field_row(int r, int reach);
+        logic [127:0] data;
+        beat_t        b;
+        for (int x = 0; x < image_width; x++) begin
+            data         = '0;
+            data[19:0]   = get_pixel(r, x);
+            data[115:20] = {zero_field(reach), zero_field(reach), zero_field(reach)};
+            b            = '0;
+            b.data       = data;
+            b.row_start  = (x == 0);
+            b.last       = (x == image_width - 1);
+            beat_queue.push_back(b);
+        end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Zero rule: steps
+    // ------------------------------------------------------------------------
+
+    localparam int RESET_NONE      = 0;
+    localparam int RESET_PIX       = 1;
+    localparam int RESET_PIX_PIXEL = 2;
+    localparam int RESET_FAB       = 3;
+    localparam int RESET_BOTH      = 4;
+
+    // One configuration beat, the rows that follow it, the status bits that
+    // answer it and a reset after some of its beats
+    typedef struct {
+        int scene;
+        int scene_width;
+        int scene_height;
+        int scene_reach;
+        int width;
+        int height;
+        int reach;
+        int bias;
+        bit pass;
+        bit rule;
+        bit reserved;
+        int rows;
+        int part;
+        bit zero_fields;
+        bit check;
+        bit status_rule;
+        bit no_pass_one;
+        bit rejected;
+        bit configured;
+        int reset;
+        int wait_count;
+    } zero_step_t;
+
+    zero_step_t zero_steps[$];
+    int         zero_scene  = SCENE_KEEP;
+    int         zero_width  = 40;
+    int         zero_height = 3;
+    int         zero_reach  = 4;
+
+    // Frame of the steps that follow, and its image for the next one
+    function automatic void zero_frame(int scene, int width, int height, int reach);
+        zero_scene  = scene;
+        zero_width  = width;
+        zero_height = height;
+        zero_reach  = reach;
+    endfunction
+
+    // rows of -1 sends the whole pass, part > 0 that many pixels of one more
+    // row, which the next configuration cuts short
+    function automatic void add_step(bit pass, bit rule, int rows = -1, int part = 0);
+        zero_step_t s;
+        s              = '{default: 0};
+        s.scene        = zero_scene;
+        s.scene_width  = zero_width;
+        s.scene_height = zero_height;
+        s.scene_reach  = zero_reach;
+        s.width        = zero_width;
+        s.height       = zero_height;
+        s.reach        = zero_reach;
+        s.bias         = random_range(0, 7);
+        s.pass         = pass;
+        s.rule         = rule;
+        s.reserved     = chance(300);
+        s.rows         = (rows < 0) ? zero_height : rows;
+        s.part         = part;
+        zero_steps.push_back(s);
+        zero_scene = SCENE_KEEP;
+    endfunction
+
+    // A configuration with one field out of range
+    function automatic void add_rejected(bit pass, bit rule, int rows = 0);
+        int last;
+        add_step(pass, rule, rows);
+        last = zero_steps.size() - 1;
+        case (random_range(0, 5))
+            0:       zero_steps[last].width  = 0;
+            1:       zero_steps[last].width  = MAX_WIDTH + 1;
+            2:       zero_steps[last].height = 0;
+            3:       zero_steps[last].height = MAX_HEIGHT + 1;
+            4:       zero_steps[last].reach  = 0;
+            default: zero_steps[last].reach  = REACH + 1;
+        endcase
+    endfunction
+
+    function automatic void expect_status(bit rule, bit no_pass_one, bit rejected = 1'b0,
+                                          bit configured = 1'b1);
+        int last;
+        last = zero_steps.size() - 1;
+        zero_steps[last].check       = 1'b1;
+        zero_steps[last].status_rule = rule;
+        zero_steps[last].no_pass_one = no_pass_one;
+        zero_steps[last].rejected    = rejected;
+        zero_steps[last].configured  = configured;
+    endfunction
+
+    // The reset comes once wait_count beats of the step have been accepted
+    function automatic void reset_after(int kind, int wait_count);
+        int last;
+        last = zero_steps.size() - 1;
+        zero_steps[last].reset      = kind;
+        zero_steps[last].wait_count = wait_count;
+    endfunction
+
+    function automatic int part_row();
+        return random_range(1, zero_width - 1);
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Zero rule: checks
+    // ------------------------------------------------------------------------
+
+    // Sign-off builds the bench in Verilator, which expands a task at every
+    // call. The zero rule runs settle from one process of its own, because
+    // it is large and the build time grows with each call.
+    event settle_request;
+    event settle_done;
+
+    always begin
+        @(settle_request);
+        settle();
+        -> settle_done;
+    end
+
+    task automatic settle_shared();
+        -> settle_request;
+        @(settle_done);
+    endtask
+
+    // The model compares these bits too. They are checked here against the
+    // step, apart from the model.
+    task automatic check_status(zero_step_t s);
+        logic [95:0] w;
+        settle_shared();
+        if (status_seen.size() == 0) begin
+            fail("no status word answered the configuration");
+            return;
+        end
+        w = status_seen[$];
+        status_seen.delete();
+        if (w[94] !== s.status_rule || w[93] !== s.no_pass_one || w[92] !== s.rejected ||
+            w[87] !== s.configured)
+            fail($sformatf("status zero rule %0d no pass one %0d rejected %0d configured %0d, expected %0d %0d %0d %0d, configuration pass %0d rule %0d",
+                           w[94], w[93], w[92], w[87], s.status_rule, s.no_pass_one,
+                           s.rejected, s.configured, s.pass, s.rule));
+    endtask
+
+    function automatic void require_cover(bit reached, string what);
+        if (!reached)
+            fail($sformatf("cover: %s was never reached", what));
+    endfunction
+
+    // A beat must be on offer in the first clk_pix cycle after rst_fab_n ends
+    int fab_release_offers = 0;
+
+    always @(posedge rst_fab_n) begin
+        @(pix_sample);
+        if (rst_pix_n && s_axis_tvalid)
+            fab_release_offers++;
+    end
+
+    // Steps draw their beats from a generator of their own, apart from the
+    // one that the clocked processes use. zero_edges and zero_clear of one
+    // seed then send the same beats, which differ only in bit 31.
+    int unsigned beat_rng_state;
+    int unsigned main_rng_state;
+    int unsigned beat_hash;
+    int          hash_steps = 0;
+
+    function automatic void beat_random(bit on);
+        if (on) begin
+            main_rng_state = rng_state;
+            rng_state      = beat_rng_state;
+        end else begin
+            beat_rng_state = rng_state;
+            rng_state      = main_rng_state;
+        end
+    endfunction
+
+    // Beats from index first on, bit 31 left out
+    function automatic void hash_beats(int first);
+        logic [127:0] data;
+        for (int i = first; i < beat_queue.size(); i++) begin
+            data      = beat_queue[i].data;
+            data[31]  = 1'b0;
+            beat_hash = beat_hash * 32'd16777619 ^ data[31:0] ^ data[63:32] ^ data[95:64] ^
+                        data[127:96] ^ {30'd0, beat_queue[i].user, beat_queue[i].last};
+        end
+    endfunction
+
+    // Every beat of a step is queued at once. A reset's configuration is
+    // offered as the reset ends, which takes the place of the next step's.
+    task automatic run_zero_steps();
+        zero_step_t   step;
+        zero_step_t   next;
+        logic [127:0] data;
+        beat_t        b;
+        int           ahead;
+        int           gaps;
+        int           side;
+        int           queued;
+        bit           offered;
+        offered        = 1'b0;
+        beat_rng_state = 32'h6a09_e667 ^ (32'(seed) * 32'h85eb_ca6b);
+        beat_hash      = 32'h811c_9dc5;
+        if (beat_rng_state == 0)
+            beat_rng_state = 1;
+        for (int index = 0; zero_steps.size() > 0; index++) begin
+            step   = zero_steps.pop_front();
+            ahead  = beats_accepted + beat_queue.size();
+            queued = beat_queue.size();
+            beat_random(1'b1);
+            if (step.scene != SCENE_KEEP)
+                build_scene(step.scene, step.scene_width, step.scene_height, step.scene_reach);
+            if (!offered) begin
+                b      = '0;
+                b.data = rule_config(step.width, step.height, step.reach, step.bias, step.pass,
+                                     step.rule, step.reserved);
+                b.user = 1'b1;
+                b.last = random_word() % 2;
+                beat_queue.push_back(b);
+            end
+            beat_random(1'b0);
+            offered = 1'b0;
+            if (step.check) begin
+                check_status(step);
+                queued = beat_queue.size();
+            end
+
+            beat_random(1'b1);
+            side = step.pass ? SIDE_PASS : (step.reserved ? SIDE_GARBAGE : SIDE_ZERO);
+            for (int r = 0; r < step.rows + (step.part > 0 ? 1 : 0); r++) begin
+                if (step.zero_fields)
+                    send_zero_field_row(r, step.reach);
+                else
+                    send_row(step.pass, r, side, step.reserved, -1, 0,
+                             (r == step.rows) ? step.part : -1);
+            end
+            if (index < hash_steps)
+                hash_beats(queued);
+            if (index == hash_steps - 1)
+                $display("NOTE beats of the first %0d steps, bit 31 left out, hash %h",
+                         hash_steps, beat_hash);
+            beat_random(1'b0);
+
+            if (step.reset != RESET_NONE) begin
+                wait_beats(ahead + step.wait_count - beats_accepted);
+                next = zero_steps[0];
+                beat_random(1'b1);
+                data = rule_config(next.width, next.height, next.reach, next.bias, next.pass,
+                                   next.rule, next.reserved);
+                beat_random(1'b0);
+                if (step.reset == RESET_FAB) begin
+                    gaps          = gap_per_mille;
+                    gap_per_mille = 0;
+                    fab_reset_pulse(RESET_CYCLES);
+                    gap_per_mille = gaps;
+                    settle_shared();
+                end else if (step.reset == RESET_BOTH) begin
+                    both_reset_pulse(data);
+                    offered = 1'b1;
+                end else begin
+                    pix_reset_pulse(RESET_CYCLES, data, step.reset == RESET_PIX);
+                    offered = step.reset == RESET_PIX;
+                end
+
+                // A zero pixel offered in the cycle that rst_pix_n ends
+                if (step.reset == RESET_PIX_PIXEL) begin
+                    b      = '0;
+                    b.data = {108'b0, zero_pixel()};
+                    b.last = random_word() % 2;
+                    beat_queue.delete();
+                    beat_queue.push_back(b);
+                    present_head();
+                end
+            end
+        end
+        settle_shared();
+    endtask
+
+    function automatic logic [127:0] rule_config(int width, int height, int reach, int bias,
+                                                 bit pass, bit rule, bit reserved);
+        logic [127:0] data;
+        data     = config_data(width, height, reach, bias, pass, reserved);
+        data[31] = rule;
+        return data;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Zero rule: runs
+    // ------------------------------------------------------------------------
+
+    // Both passes of every scene. Scene 6 takes its pass two side words with
+    // fields of disparity 0.
+    function automatic void add_scene_frames(bit rule);
+        int reach;
+        for (int scene = 0; scene < 9; scene++) begin
+            reach = random_range(3, 10);
+            case (scene)
+                0:       zero_frame(SCENE_ROWS, random_range(300, 600), 3, REACH);
+                1:       zero_frame(SCENE_ROWS, random_range(60, 200), 4, random_range(2, 12));
+                2:       zero_frame(SCENE_ROWS, random_range(30, 60), 2, 1);
+                3:       zero_frame(SCENE_COLUMNS, random_range(40, 90), 3 * reach + 2, reach);
+                4:       zero_frame(SCENE_SPARSE, random_range(70, 100), REACH + 3, REACH);
+                5:       zero_frame(SCENE_BITS, 48, 3, random_range(2, 6));
+                6:       zero_frame(SCENE_COLUMNS, random_range(30, 60), 2 * reach, reach);
+                7:       zero_frame(SCENE_EMPTY, 12, 3, random_range(1, REACH));
+                default: zero_frame(SCENE_EMPTY, 1, 1, 1);
+            endcase
+            add_step(1'b0, rule);
+            add_step(1'b1, rule);
+            if (scene == 6)
+                zero_steps[zero_steps.size() - 1].zero_fields = 1'b1;
+        end
+        hash_steps = zero_steps.size();
+    endfunction
+
+    // Zero pixels under the rule where candidates are decided, both passes
+    task automatic test_zero_edges();
+        release_mode    = RELEASE_COUNT;
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+        add_scene_frames(1'b1);
+        add_step(1'b0, 1'b0, 0);
+        run_zero_steps();
+        require_cover(model.zero_filled > 0, "a filled zero pixel");
+        require_cover(model.zero_unfilled > 0, "an unfilled zero pixel");
+        require_cover(release_differ > 0, "a word changed by the rule");
+        require_cover(zero_status_words > 0, "a status word with the rule");
+    endtask
+
+    // The same beats with bit 31 clear give release 1.2's words, also with
+    // reserved bits set, after rejected configurations with bit 31 set, and
+    // across each reset
+    task automatic test_zero_clear();
+        release_mode    = RELEASE_EQUAL;
+        ready_per_mille = 900;
+        gap_per_mille   = 50;
+        add_scene_frames(1'b0);
+
+        // Rejected with bit 31 set, alone, twice and mid-row
+        zero_frame(SCENE_PLAIN, random_range(40, 120), 3, random_range(4, 20));
+        add_rejected(1'b0, 1'b1, 1);
+        add_rejected(1'b1, 1'b1);
+        add_rejected(1'b0, 1'b1);
+        add_step(1'b0, 1'b0);
+        add_rejected(1'b1, 1'b1);
+        add_step(1'b1, 1'b0);
+        add_step(1'b0, 1'b0, 0, part_row());
+        add_rejected(1'b1, 1'b1, 1);
+
+        // Each reset in mid-pass
+        add_step(1'b0, 1'b0);
+        reset_after(RESET_FAB, zero_width + random_range(1, zero_width));
+        add_step(1'b1, 1'b0);
+        reset_after(RESET_PIX, random_range(10, 2 * zero_width));
+        add_step(1'b1, 1'b0);
+        reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
+        add_step(1'b0, 1'b0);
+        add_step(1'b0, 1'b0, 0);
+        run_zero_steps();
+
+        require_cover(zero_beats_sent > 0, "a zero pixel with bit 31 clear");
+        require_cover(release_compared > 0, "a word compared with release 1.2");
+        if (model.zero_holes != 0 || zero_status_words != 0)
+            fail("the rule was in force with bit 31 clear");
+    endtask
+
+    // The rule changed between frames and between the passes of a frame,
+    // set and cleared mid-row, and carried by rejected configurations
+    task automatic test_zero_switch();
+        int width;
+        bit first_rule;
+        bit second_rule;
+        gap_per_mille    = 100;
+        ready_per_mille  = 700;
+        stall_per_mille  = 200;
+        stall_length_max = 200;
+        width = random_range(60, 200);
+        zero_frame(SCENE_PLAIN, width, 4, random_range(4, REACH));
+
+        // Set in both passes
+        add_step(1'b0, 1'b1);
+        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+        add_step(1'b1, 1'b1);
+        expect_status(1'b1, 1'b0);
+
+        // Set in pass one, clear in pass two
+        add_step(1'b0, 1'b1);
+        expect_status(1'b1, 1'b0);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b1, 1'b1);
+
+        // Clear in pass one, set in pass two, then pass two again
+        add_step(1'b0, 1'b0);
+        expect_status(1'b0, 1'b0);
+        add_step(1'b1, 1'b1);
+        expect_status(1'b0, 1'b1);
+        add_step(1'b1, 1'b1);
+        expect_status(1'b1, 1'b1);
+
+        // Clear in both passes
+        add_step(1'b0, 1'b0);
+        expect_status(1'b1, 1'b0);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b0, 1'b0);
+
+        // Set mid-row in pass one, cleared mid-row in pass two
+        add_step(1'b0, 1'b0, 1, part_row());
+        expect_status(1'b0, 1'b0);
+        add_step(1'b0, 1'b1);
+        expect_status(1'b0, 1'b0);
+        add_step(1'b1, 1'b1, 1, part_row());
+        expect_status(1'b1, 1'b0);
+        add_step(1'b1, 1'b0);
+        expect_status(1'b1, 1'b1);
+
+        // Cleared mid-row in pass one
+        add_step(1'b0, 1'b1, 0, part_row());
+        expect_status(1'b0, 1'b0);
+        add_step(1'b0, 1'b0);
+        expect_status(1'b1, 1'b0);
+
+        // Rejected with bit 31 set, after periods with and without the rule
+        add_step(1'b0, 1'b1);
+        expect_status(1'b0, 1'b0);
+        add_rejected(1'b1, 1'b1, 1);
+        expect_status(1'b1, 1'b0, 1'b1);
+        add_step(1'b1, 1'b1);
+        expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+        add_rejected(1'b0, 1'b1);
+        expect_status(1'b1, 1'b0, 1'b1);
+        add_rejected(1'b1, 1'b1);
+        expect_status(1'b0, 1'b0, 1'b1, 1'b0);
+        add_step(1'b0, 1'b0);
+        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+        add_rejected(1'b0, 1'b1);
+        expect_status(1'b0, 1'b0, 1'b1);
+
+        // Pass one with the rule, incomplete or of another width
+        add_step(1'b0, 1'b1, 3);
+        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+        add_step(1'b1, 1'b1);
+        expect_status(1'b1, 1'b1);
+        zero_frame(SCENE_PLAIN, width + 1, 4, zero_reach);
+        add_step(1'b0, 1'b1);
+        expect_status(1'b1, 1'b0);
+        zero_frame(SCENE_KEEP, width, 4, zero_reach);
+        add_step(1'b1, 1'b1, 0);
+        expect_status(1'b1, 1'b1);
+
+        // Random rules over whole frames
+        second_rule = 1'b0;
+        for (int frame = 0; frame < 3; frame++) begin
+            zero_frame(SCENE_PLAIN, random_range(40, 160), 4, random_range(2, REACH));
+            first_rule  = chance(500);
+            second_rule = chance(500);
+            add_step(1'b0, first_rule);
+            add_step(1'b1, second_rule);
+            expect_status(first_rule, first_rule != second_rule);
+        end
+        add_step(1'b0, 1'b0, 0);
+        expect_status(second_rule, 1'b0);
+        run_zero_steps();
+        require_cover(zero_status_words > 0, "a status word with the rule");
+    endtask
+
+    // Each reset in mid-pass with the rule set, with a beat offered in the
+    // first cycle after it
+    task automatic test_zero_resets();
+        bit rule;
+        ready_per_mille = 800;
+        gap_per_mille   = 100;
+        for (int round = 0; round < 2; round++) begin
+
+            // rst_pix_n alone in pass one, a configuration offered
+            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
+            add_step(1'b0, 1'b1);
+            reset_after(RESET_PIX, random_range(20, 2 * zero_width));
+            rule = chance(500);
+            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
+            add_step(1'b0, rule);
+            expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+            add_step(1'b1, rule);
+            expect_status(rule, 1'b0);
+
+            // rst_pix_n alone in pass two, a zero pixel offered
+            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
+            add_step(1'b0, 1'b1);
+            add_step(1'b1, 1'b1);
+            reset_after(RESET_PIX_PIXEL, random_range(10, 2 * zero_width));
+            add_step(1'b1, 1'b1);
+            expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+            // rst_fab_n alone in pass one and in pass two, the rule kept
+            zero_frame(SCENE_PLAIN, random_range(120, 220), 3, random_range(4, 40));
+            add_step(1'b0, 1'b1);
+            reset_after(RESET_FAB, zero_width + random_range(1, zero_width - 20));
+            add_step(1'b1, 1'b1);
+            expect_status(1'b1, 1'b0);
+            reset_after(RESET_FAB, random_range(20, 2 * zero_width));
+
+            // Both in pass one, a pass two without pass one offered
+            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
+            add_step(1'b0, 1'b1);
+            reset_after(RESET_BOTH, random_range(20, 2 * zero_width));
+            add_step(1'b1, 1'b1);
+            expect_status(1'b0, 1'b1, 1'b0, 1'b0);
+
+            // Both in pass two, a pass one offered
+            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
+            add_step(1'b0, 1'b1);
+            add_step(1'b1, 1'b1);
+            reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
+            add_step(1'b0, 1'b1);
+            expect_status(1'b0, 1'b0, 1'b0, 1'b0);
+            add_step(1'b1, 1'b1);
+            expect_status(1'b1, 1'b0);
+        end
+        add_step(1'b0, 1'b0, 0);
+        expect_status(1'b1, 1'b0);
+        run_zero_steps();
+        require_cover(model.zero_holes > 0, "a zero pixel under the rule");
+        require_cover(zero_status_words > 0, "a status word with the rule");
+        if (fab_release_offers < fab_resets)
+            fail($sformatf("a beat was on offer as rst_fab_n ended after %0d of %0d resets",
+                           fab_release_offers, fab_resets));
+    endtask
+
     // ========================================================================
     // Watchdog
     // ========================================================================
@@ -1503,6 +2280,7 @@
         repeat (8) void'(random_word());
         fab_phase = real'(random_range(0, 1110)) / 100.0;
         model     = new(REACH);
+        release_model = new(REACH, 1'b0);
         $display("RUN test=%s seed=%0d clk_pix %0.3f ns clk_fab %0.2f ns phase %0.2f ns",
                  test_name, seed, pix_period, FAB_PERIOD, fab_phase);
 
@@ -1537,6 +2315,10 @@
             "config":   test_config();
             "resets":   test_resets();
             "testmode": test_testmode();
+            "zero_edges":  test_zero_edges();
+            "zero_clear":  test_zero_clear();
+            "zero_switch": test_zero_switch();
+            "zero_resets": test_zero_resets();
             default:    fail($sformatf("unknown test %s", test_name));
         endcase
 
diff -ruN a/model/ofu_model_pkg.sv b/model/ofu_model_pkg.sv
--- a/model/ofu_model_pkg.sv	2026-12-24 00:40:42.000000000 +0000
+++ b/model/ofu_model_pkg.sv	2026-12-24 01:13:28.983237406 +0000
@@ -39,6 +39,10 @@
         int unsigned reach;
         int unsigned bias;
         bit          pass;
+        bit          zero_rule;
+
+        // Cleared, the model ignores configuration bit 31 as release 1.2 did
+        bit          rule_supported;
 
         // --------------------------------------------------------------------
         // Position
@@ -48,6 +52,7 @@
         bit          discarding;
         logic [19:0] row_pixel[$];
         logic [95:0] row_side[$];
+        bit          row_zero[$];
 
         // Candidate words of the row above, per column, for the ray that
         // starts at that column of the row above.
@@ -67,8 +72,20 @@
         bit          long_row;
         bit          dropped;
 
-        function new(int unsigned reach_max = 64);
-            this.reach_max = reach_max;
+        // --------------------------------------------------------------------
+        // Zero-rule holes seen, for coverage
+        // --------------------------------------------------------------------
+
+        int unsigned zero_holes;
+        int unsigned zero_filled;
+        int unsigned zero_unfilled;
+
+        function new(int unsigned reach_max = 64, bit rule_supported = 1'b1);
+            this.reach_max      = reach_max;
+            this.rule_supported = rule_supported;
+            zero_holes          = 0;
+            zero_filled         = 0;
+            zero_unfilled       = 0;
             reset_pix();
         endfunction
 
@@ -81,10 +98,12 @@
             reach      = 0;
             bias       = 0;
             pass       = 1'b0;
+            zero_rule  = 1'b0;
             row_index  = 0;
             discarding = 1'b0;
             row_pixel.delete();
             row_side.delete();
+            row_zero.delete();
             forget_trackers();
             clear_period();
         endfunction
@@ -111,6 +130,9 @@
         // Beats discarded after a long row count under the long row flag
         // only, not under dropped, also when the long row was the last one.
         protected function void take_pixel(logic [127:0] data, bit last);
+            logic [19:0] pixel;
+            bit          zero;
+
             if (!configured) begin
                 dropped = 1'b1;
                 return;
@@ -127,8 +149,19 @@
                 return;
             end
 
-            row_pixel.push_back(data[19:0]);
+            // Zero rule
+            // The valid bit is cleared on entry, so the hole count, every
+            // ray and the unfilled pass two word all see a hole.
+            pixel = data[19:0];
+            zero  = zero_rule && pixel[11] && pixel[10:0] == 11'd0;
+            if (zero) begin
+                pixel[11] = 1'b0;
+                zero_holes++;
+            end
+
+            row_pixel.push_back(pixel);
             row_side.push_back(data[115:20]);
+            row_zero.push_back(zero);
 
             if (row_pixel.size() == width) begin
                 if (!last) begin
@@ -152,6 +185,7 @@
             int unsigned new_width;
             int unsigned new_height;
             int unsigned new_reach;
+            bit          new_rule;
             bit          accepted;
             bit          complete_pass_one;
 
@@ -164,12 +198,14 @@
             new_width  = 32'(data[9:0]);
             new_height = 32'(data[19:10]);
             new_reach  = 32'(data[26:20]);
+            new_rule   = rule_supported && data[31];
             accepted   = new_width >= 1 && new_width <= MAX_WIDTH &&
                          new_height >= 1 && new_height <= MAX_HEIGHT &&
                          new_reach >= 1 && new_reach <= reach_max;
 
             complete_pass_one = configured && !pass && row_index == height &&
-                                width == new_width && height == new_height;
+                                width == new_width && height == new_height &&
+                                zero_rule == new_rule;
 
             write_status(!accepted, accepted && data[30] && !complete_pass_one);
             clear_period();
@@ -180,10 +216,12 @@
             reach      = accepted ? new_reach  : 0;
             bias       = accepted ? int'(data[29:27]) : 0;
             pass       = accepted ? data[30] : 1'b0;
+            zero_rule  = accepted && new_rule;
             row_index  = 0;
             discarding = 1'b0;
             row_pixel.delete();
             row_side.delete();
+            row_zero.delete();
             forget_trackers();
         endfunction
 
@@ -191,6 +229,7 @@
             while (row_pixel.size() < width) begin
                 row_pixel.push_back('0);
                 row_side.push_back('0);
+                row_zero.push_back(1'b0);
             end
         endfunction
 
@@ -215,11 +254,18 @@
                     holes++;
                 if (pass && !word[11])
                     unfilled++;
+                if (pass && row_zero[c]) begin
+                    if (word[20])
+                        zero_filled++;
+                    else
+                        zero_unfilled++;
+                end
             end
 
             update_trackers();
             row_pixel.delete();
             row_side.delete();
+            row_zero.delete();
             row_index++;
         endfunction
 
@@ -443,9 +489,10 @@
         // Status word
         // --------------------------------------------------------------------
 
-        // The pass field of an unconfigured period is 0. The incomplete flag
-        // follows the row count after any padding, so a configuration in the
-        // last row of a pass sets short row without incomplete.
+        // The pass and zero rule fields of an unconfigured period are 0. The
+        // incomplete flag follows the row count after any padding, so a
+        // configuration in the last row of a pass sets short row without
+        // incomplete.
         protected function void write_status(bit rejected, bit no_pass_one);
             logic [95:0] word;
             word        = '0;
@@ -462,6 +509,7 @@
             word[91]    = dropped;
             word[92]    = rejected;
             word[93]    = no_pass_one;
+            word[94]    = configured && zero_rule;
             expected.push_back({1'b1, 1'b1, word});
         endfunction
 
