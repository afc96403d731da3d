// ============================================================================
// ofu_tb.sv                  self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module ofu_tb;

    import ofu_model_pkg::*;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  REACH          = 64;
    localparam real FAB_PERIOD     = 11.11;
    localparam real SAMPLE_LEAD    = 0.01;
    localparam real DRIVE_LAG      = 1.0;
    localparam int  RESET_CYCLES   = 16;
    localparam int  RECOVERY_LIMIT = 24;
    localparam int  SEEN_LIMIT     = 3;
    localparam int  ROW_SLOT       = 1080;
    localparam int  ERROR_LIMIT    = 10;
    localparam int  STALL_LIMIT    = 40000;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk_pix       = 1'b0;
    logic         clk_fab       = 1'b0;
    logic         rst_pix_n     = 1'b1;
    logic         rst_fab_n     = 1'b1;
    logic [127:0] s_axis_tdata  = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tlast  = 1'b0;
    logic         s_axis_tuser  = 1'b0;
    wire          s_axis_tready;
    wire  [95:0]  m_axis_tdata;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    wire          m_axis_tlast;
    wire          m_axis_tuser;
    logic         test_mode     = 1'b0;
    wire  [8:0]   scan_out;

    ofu dut (
        .clk_pix       (clk_pix),
        .rst_pix_n     (rst_pix_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (9'b0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run settings and random numbers
    // ========================================================================

    string       test_name  = "workload";
    int          seed       = 1;
    int          frames     = 2;
    real         pix_period = 12.86;
    real         fab_phase  = 0.0;
    int unsigned rng_state  = 32'h2545_f491;

    // xorshift32, so that a seed gives the same stimulus in every simulator
    function automatic int unsigned random_word();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit chance(int per_mille);
        return int'(random_word() % 1000) < per_mille;
    endfunction

    function automatic logic [127:0] random_beat();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // Each clock raises an event just before its rising edge. Monitors sample
    // there, so that every port has settled whatever the design's delays.
    event pix_sample;
    event fab_sample;

    task automatic run_pix_clock();
        forever begin
            #(pix_period / 2.0 - SAMPLE_LEAD);
            -> pix_sample;
            #(SAMPLE_LEAD);
            clk_pix = 1'b1;
            #(pix_period / 2.0);
            clk_pix = 1'b0;
        end
    endtask

    task automatic run_fab_clock();
        #(fab_phase);
        forever begin
            #(FAB_PERIOD / 2.0 - SAMPLE_LEAD);
            -> fab_sample;
            #(SAMPLE_LEAD);
            clk_fab = 1'b1;
            #(FAB_PERIOD / 2.0);
            clk_fab = 1'b0;
        end
    endtask

    // ========================================================================
    // Errors and counters
    // ========================================================================

    int     errors           = 0;
    longint pix_cycle        = 0;
    longint fab_cycle        = 0;
    longint progress         = 0;
    int     beats_accepted   = 0;
    int     pixels_accepted  = 0;
    int     configs_accepted = 0;
    int     words_received   = 0;
    int     words_matched    = 0;
    int     status_received  = 0;
    int     pix_resets       = 0;
    int     fab_resets       = 0;
    int     both_resets      = 0;
    int     lost_total       = 0;
    int     prefix_words     = 0;
    int     recovery_max     = 0;
    int     row_cycles_max   = 0;
    int     holes_sent       = 0;
    int     zero_beats_sent  = 0;
    bit     finished         = 1'b0;

    function automatic void print_summary();
        $display("SUMMARY test=%s seed=%0d clk_pix=%0d clk_fab=%0d beats=%0d pixels=%0d configs=%0d",
                 test_name, seed, pix_cycle, fab_cycle, beats_accepted, pixels_accepted,
                 configs_accepted);
        $display("SUMMARY words=%0d matched=%0d status=%0d holes_sent=%0d resets pix=%0d fab=%0d both=%0d lost=%0d prefix=%0d recovery_max=%0d errors=%0d",
                 words_received, words_matched, status_received, holes_sent, pix_resets,
                 fab_resets, both_resets, lost_total, prefix_words, recovery_max, errors);
        $display("COVER side words at reach S %0d SW %0d SE %0d, holes filled %0d unfilled %0d, eight candidates %0d",
                 cover_side_at_reach[0], cover_side_at_reach[1], cover_side_at_reach[2],
                 cover_filled, cover_unfilled, cover_eight);
        $display("COVER pairs 0-4 %0d %0d %0d %0d %0d, chosen N NE E SE S SW W NW %0d %0d %0d %0d %0d %0d %0d %0d",
                 cover_pairs[0], cover_pairs[1], cover_pairs[2], cover_pairs[3], cover_pairs[4],
                 cover_direction[0], cover_direction[1], cover_direction[2], cover_direction[3],
                 cover_direction[4], cover_direction[5], cover_direction[6], cover_direction[7]);
        $display("COVER zero rule holes %0d filled %0d unfilled %0d, zero beats %0d, status with rule %0d, release words %0d differing %0d",
                 model.zero_holes, model.zero_filled, model.zero_unfilled, zero_beats_sent,
                 zero_status_words, release_compared, release_differ);
        $display("COVER refinement off filled %0d changed %0d zero pixels %0d",
                 model.plain_filled, model.plain_changed, model.plain_zero);
    endfunction

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1'b1;
        print_summary();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (finished)
            return;
        $display("ERROR test=%s seed=%0d t=%0.3f ns clk_pix %0d clk_fab %0d: %s",
                 test_name, seed, $realtime, pix_cycle, fab_cycle, message);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endfunction

    // ========================================================================
    // Word decoding
    // ========================================================================

    typedef struct packed {
        logic [97:0] word;
        logic        known;
        logic        pass;
        logic [9:0]  row;
        logic [9:0]  column;
    } expected_t;

    typedef struct packed {
        logic [97:0] word;
        logic [31:0] cycle;
        logic [31:0] index;
    } receipt_t;

    function automatic string candidate_text(logic [31:0] c);
        if (!c[26])
            return (c == '0) ? "-" : $sformatf("-(%h)", c);
        return $sformatf("d%0d/l%0d/t%0d", c[10:0], c[18:11], c[25:19]);
    endfunction

    function automatic string word_text(logic [97:0] w, int pass);
        if (w[97])
            return $sformatf("status pixels %0d holes %0d unfilled %0d lost %0d rows %0d pass %0d cfg %0d short %0d long %0d incomplete %0d dropped %0d rejected %0d no_pass_one %0d (%h)",
                             w[19:0], w[39:20], w[59:40], w[75:60], w[85:76], w[86], w[87],
                             w[88], w[89], w[90], w[91], w[92], w[93], w[95:0]);
        if (pass == 0)
            return $sformatf("side last %0d S %s SW %s SE %s", w[96],
                             candidate_text(w[31:0]), candidate_text(w[63:32]),
                             candidate_text(w[95:64]));
        if (pass == 1)
            return $sformatf("pixel last %0d d %0d valid %0d label %0d filled %0d pairs %0d n %0d dir %0d upper %h",
                             w[96], w[10:0], w[11], w[19:12], w[20], w[23:21], w[27:24],
                             w[30:28], w[95:31]);
        return $sformatf("last %0d tdata %h", w[96], w[95:0]);
    endfunction

    function automatic string place_text(expected_t e);
        if (e.word[97])
            return "status word";
        if (!e.known)
            return "word";
        return $sformatf("pass %0d row %0d column %0d", e.pass + 1, e.row, e.column);
    endfunction

    // ========================================================================
    // Model and scoreboard
    // ========================================================================

    ofu_model model;
    ofu_model release_model;

    expected_t expected_queue[$];
    expected_t old_queue[$];
    receipt_t  received_queue[$];
    receipt_t  gap_queue[$];

    // Configuration that the model holds, for labelling and side words
    bit cfg_valid  = 1'b0;
    int cfg_width  = 0;
    int cfg_height = 0;
    int cfg_reach  = 0;
    int cfg_bias   = 0;
    bit cfg_pass   = 1'b0;

    int period_row    = 0;
    int period_column = 0;

    // Pass one words by arrival row and column, for pass two side words
    logic [95:0] pass_one_words[int];

    function automatic void compare(expected_t e, receipt_t r, string where);
        if (e.word !== r.word) begin
            fail($sformatf("%s mismatch at word %0d (clk_fab cycle %0d), %s\n    expected %s\n    received %s",
                           where, r.index, r.cycle, place_text(e),
                           word_text(e.word, e.word[97] ? 2 : (e.known ? int'(e.pass) : 2)),
                           word_text(r.word, e.word[97] ? 2 : (e.known ? int'(e.pass) : 2))));
        end else begin
            words_matched++;
        end
    endfunction

    function automatic void match_queues();
        while (expected_queue.size() > 0 && received_queue.size() > 0)
            compare(expected_queue.pop_front(), received_queue.pop_front(), "word");
    endfunction

    // Release comparison
    // The release model lacks one configuration bit, 31 (release 1.2) in the
    // zero tests and 32 (release 1.5) in the refinement tests.
    localparam int RELEASE_OFF   = 0;
    localparam int RELEASE_EQUAL = 1;
    localparam int RELEASE_COUNT = 2;

    int    release_mode     = RELEASE_OFF;
    int    release_compared = 0;
    int    release_differ   = 0;
    int    release_bit      = 31;
    string release_name     = "release 1.2";

    // The release model takes the same beats, so both queues grow together
    function automatic void compare_release();
        if (release_model.expected.size() != model.expected.size())
            fail($sformatf("bench: the model wrote %0d words and the release model %0d",
                           model.expected.size(), release_model.expected.size()));
        for (int i = 0; i < model.expected.size() && i < release_model.expected.size(); i++) begin
            release_compared++;
            if (model.expected[i] !== release_model.expected[i]) begin
                release_differ++;
                if (release_mode == RELEASE_EQUAL)
                    fail($sformatf("with bit %0d clear a word differs from %s\n    now     %s\n    release %s",
                                   release_bit, release_name, word_text(model.expected[i], 2),
                                   word_text(release_model.expected[i], 2)));
            end
        end
        release_model.expected.delete();
    endfunction

    // What the expected words show of the cases reached
    int cover_side_at_reach[3] = '{0, 0, 0};
    int cover_filled           = 0;
    int cover_unfilled         = 0;
    int cover_eight            = 0;
    int cover_pairs[8]         = '{0, 0, 0, 0, 0, 0, 0, 0};
    int cover_direction[8]     = '{0, 0, 0, 0, 0, 0, 0, 0};

    function automatic void cover_word(logic [95:0] w, bit pass);
        logic [31:0] candidate;
        if (!pass) begin
            for (int k = 0; k < 3; k++) begin
                candidate = w[32 * k +: 32];
                if (candidate[26] && int'(candidate[25:19]) == cfg_reach)
                    cover_side_at_reach[k]++;
            end
        end else if (w[20]) begin
            cover_filled++;
            cover_pairs[w[23:21]]++;
            cover_direction[w[30:28]]++;
            if (w[27:24] == 4'd8)
                cover_eight++;
        end else if (!w[11]) begin
            cover_unfilled++;
        end
    endfunction

    function automatic void drain_model();
        expected_t e;
        if (release_mode != RELEASE_OFF)
            compare_release();
        while (model.expected.size() > 0) begin
            e.word   = model.expected.pop_front();
            e.known  = 1'b0;
            e.pass   = cfg_pass;
            e.row    = period_row[9:0];
            e.column = period_column[9:0];
            if (!e.word[97] && cfg_valid) begin
                e.known = 1'b1;
                cover_word(e.word[95:0], cfg_pass);
                if (!cfg_pass)
                    pass_one_words[period_row * MAX_WIDTH + period_column] = e.word[95:0];
                period_column++;
                if (e.word[96]) begin
                    period_row++;
                    period_column = 0;
                end
            end
            expected_queue.push_back(e);
        end
    endfunction

    function automatic bit config_in_range(logic [127:0] data);
        return data[9:0] >= 1 && data[9:0] <= MAX_WIDTH && data[19:10] >= 1 &&
               data[19:10] <= MAX_HEIGHT && data[26:20] >= 1 && data[26:20] <= REACH;
    endfunction

    function automatic void model_push(logic [127:0] data, bit last, bit user);
        if (release_mode != RELEASE_OFF)
            release_model.push_beat(data, last, user);
        model.push_beat(data, last, user);
        drain_model();
        if (user) begin
            cfg_valid     = config_in_range(data);
            cfg_width     = data[9:0];
            cfg_height    = data[19:10];
            cfg_reach     = data[26:20];
            cfg_bias      = data[29:27];
            cfg_pass      = data[30];
            period_row    = 0;
            period_column = 0;
            if (cfg_valid && !cfg_pass)
                pass_one_words.delete();
        end
        match_queues();
    endfunction

    // ========================================================================
    // Ingress driver
    // ========================================================================

    typedef struct packed {
        logic [127:0] data;
        logic         last;
        logic         user;
        logic         row_start;
        logic         fill_side;
        logic [19:0]  side_index;
    } beat_t;

    beat_t beat_queue[$];

    int     gap_per_mille       = 0;
    int     gap_left            = 0;
    bit     measure_rows        = 1'b0;
    longint row_start_cycle     = -1;
    int     beats_since_reset   = 0;
    bit     pix_reset_seen      = 1'b0;
    longint last_accept_cycle   = 0;
    bit     recovery_pending    = 1'b0;
    int     recovery_edges      = 0;
    int     recovery_limit      = RECOVERY_LIMIT;
    event   row_end_accepted;
    event   config_accepted;

    function automatic void present_head();
        beat_t head;
        head = beat_queue[0];
        if (head.fill_side) begin
            head.data[115:20] = pass_one_words.exists(int'(head.side_index)) ?
                                pass_one_words[int'(head.side_index)] : '0;
            head.fill_side    = 1'b0;
            beat_queue[0]     = head;
        end
        s_axis_tdata  = head.data;
        s_axis_tlast  = head.last;
        s_axis_tuser  = head.user;
        s_axis_tvalid = 1'b1;
    endfunction

    function automatic void accept_beat(beat_t b);
        beats_accepted++;
        beats_since_reset++;
        progress++;
        last_accept_cycle = pix_cycle;
        if (b.user) begin
            configs_accepted++;
            -> config_accepted;
        end else begin
            pixels_accepted++;
            if (!b.data[11])
                holes_sent++;
            if (b.data[11] && b.data[10:0] == 11'd0)
                zero_beats_sent++;
            if (b.row_start) begin
                if (measure_rows && row_start_cycle >= 0 &&
                    int'(pix_cycle - row_start_cycle) > row_cycles_max)
                    row_cycles_max = int'(pix_cycle - row_start_cycle);
                row_start_cycle = pix_cycle;
            end
            if (b.last)
                -> row_end_accepted;
        end
        model_push(b.data, b.last, b.user);
    endfunction

    task automatic run_ingress();
        bit   fire;
        bit   ready;
        beat_t taken;
        forever begin
            @(pix_sample);
            ready = s_axis_tready;
            fire  = s_axis_tvalid && ready && rst_pix_n;
            if (pix_cycle > 2 && !rst_pix_n && ready)
                fail("s_axis_tready is high while rst_pix_n is low");
            if (recovery_pending) begin
                recovery_edges++;
                if (ready) begin
                    recovery_pending = 1'b0;
                    if (recovery_edges - 1 > recovery_max)
                        recovery_max = recovery_edges - 1;
                end else if (recovery_edges > recovery_limit + 1) begin
                    recovery_pending = 1'b0;
                    fail($sformatf("s_axis_tready still low %0d clk_pix cycles after the reset ended",
                                   recovery_edges));
                end
            end

            @(posedge clk_pix);
            pix_cycle++;
            if (!rst_pix_n)
                fire = 1'b0;
            if (fire && beat_queue.size() == 0) begin
                fail("bench: a beat was accepted that was never offered");
            end else if (fire) begin
                taken = beat_queue.pop_front();
                accept_beat(taken);
                if (chance(gap_per_mille))
                    gap_left = random_range(1, 8);
            end

            #(DRIVE_LAG);
            if (!rst_pix_n) begin
                beat_queue.delete();
                s_axis_tvalid = 1'b0;
                gap_left      = 0;
            end else if (s_axis_tvalid && !fire) begin
                // the beat on offer holds until accepted
            end else if (gap_left > 0) begin
                gap_left--;
                s_axis_tvalid = 1'b0;
            end else if (beat_queue.size() > 0) begin
                present_head();
            end else begin
                s_axis_tvalid = 1'b0;
            end
        end
    endtask

    task automatic wait_ingress_idle();
        while (beat_queue.size() > 0 || s_axis_tvalid)
            @(posedge clk_pix);
    endtask

    // ========================================================================
    // Egress monitor
    // ========================================================================

    int  ready_force        = -1;
    int  ready_per_mille    = 1000;
    int  stall_per_mille    = 0;
    int  stall_left         = 0;
    int  stall_delay        = -1;
    int  stall_length_max   = 300;
    bit  fab_release_edge   = 1'b0;
    int  fab_reset_count    = 0;
    bit  prefix_active      = 1'b0;
    int  prefix_edges       = 0;
    bit  prefix_held        = 1'b0;
    bit  gap_active         = 1'b0;
    bit  valid_now          = 1'b0;

    // Long egress stalls are requested at row ends and configuration beats,
    // so that they straddle the row-end flush and the pass change.
    always @(row_end_accepted or config_accepted) begin
        if (stall_per_mille > 0 && stall_left == 0 && stall_delay < 0 && chance(stall_per_mille))
            stall_delay = random_range(0, 120);
    end

    function automatic void take_old(receipt_t r);
        prefix_words++;
        if (old_queue.size() == 0)
            fail($sformatf("word %0d after rst_pix_n was never written: %s", r.index,
                           word_text(r.word, 2)));
        else
            compare(old_queue.pop_front(), r, "queued word after rst_pix_n");
    endfunction

    function automatic void take_new(receipt_t r);
        if (pix_reset_seen && beats_since_reset == 0)
            fail($sformatf("word %0d appeared after rst_pix_n before any new beat: %s", r.index,
                           word_text(r.word, 2)));
        if (gap_active) begin
            gap_queue.push_back(r);
        end else begin
            received_queue.push_back(r);
            match_queues();
        end
    endfunction

    function automatic void end_prefix();
        prefix_active = 1'b0;
        prefix_held   = 1'b0;
        old_queue.delete();
    endfunction

    task automatic run_egress();
        bit          valid;
        bit          ready;
        bit          reset_high;
        bit          fire;
        bit          consumed;
        bit          held_before    = 1'b0;
        logic [97:0] held_word      = '0;
        int          resets_before  = 0;
        logic [97:0] word;
        receipt_t    r;
        forever begin
            @(fab_sample);
            valid      = m_axis_tvalid;
            ready      = m_axis_tready;
            reset_high = rst_fab_n;
            word       = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
            valid_now  = valid;

            @(posedge clk_fab);
            fab_cycle++;
            fire     = valid && ready && reset_high && rst_fab_n;
            consumed = 1'b0;

            if (fab_cycle > 2) begin
                if (!reset_high && valid)
                    fail("m_axis_tvalid is high while rst_fab_n is low");
                if (fab_release_edge && valid)
                    fail("m_axis_tvalid is high in the first cycle after rst_fab_n ends");
                if (held_before && fab_reset_count == resets_before) begin
                    if (!valid)
                        fail($sformatf("m_axis_tvalid fell before the word was accepted: %s",
                                       word_text(held_word, 2)));
                    else if (word !== held_word)
                        fail($sformatf("presented word changed before it was accepted\n    was %s\n    now %s",
                                       word_text(held_word, 2), word_text(word, 2)));
                end
            end
            fab_release_edge = 1'b0;

            if (fire) begin
                words_received++;
                progress++;
                r.word  = word;
                r.cycle = 32'(fab_cycle);
                r.index = 32'(words_received);
                if (word[97])
                    status_received++;
            end

            if (prefix_active) begin
                prefix_edges++;
                if (prefix_edges <= SEEN_LIMIT) begin
                    if (fire) begin
                        take_old(r);
                        consumed = 1'b1;
                    end
                end else begin
                    if (prefix_edges == SEEN_LIMIT + 1)
                        prefix_held = valid && reset_high;
                    if (!prefix_held) begin
                        end_prefix();
                    end else if (fire) begin
                        take_old(r);
                        consumed = 1'b1;
                        end_prefix();
                    end else if (fab_reset_count != resets_before) begin
                        end_prefix();
                    end
                end
            end
            if (fire && !consumed)
                take_new(r);

            held_before   = valid && !fire && reset_high && rst_fab_n;
            held_word     = word;
            resets_before = fab_reset_count;

            #(DRIVE_LAG);
            if (stall_delay > 0) begin
                stall_delay--;
            end else if (stall_delay == 0) begin
                stall_delay = -1;
                stall_left  = random_range(30, stall_length_max);
            end
            if (ready_force >= 0) begin
                m_axis_tready = ready_force[0];
            end else if (stall_left > 0) begin
                stall_left--;
                m_axis_tready = 1'b0;
            end else begin
                m_axis_tready = chance(ready_per_mille);
            end
        end
    endtask

    // ========================================================================
    // Status words and egress framing
    // ========================================================================

    logic [95:0] status_seen[$];
    int          zero_status_words = 0;

    always @(fab_sample) begin
        if (rst_fab_n && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
            status_seen.push_back(m_axis_tdata);
            if (m_axis_tdata[94])
                zero_status_words++;
        end
    end

    // Status framing and bit 94
    assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
                     m_axis_tvalid && m_axis_tuser |-> m_axis_tlast)
        else fail("a status word is presented with m_axis_tlast low");

    assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
                     m_axis_tvalid && !m_axis_tuser |-> !m_axis_tdata[94])
        else fail("a pixel word is presented with bit 94 set");

    // ========================================================================
    // Settling, gaps and the end of a run
    // ========================================================================

    // The egress is quiet once nothing has been accepted for longer than the
    // pipeline latency and no word has been presented for a while.
    task automatic wait_quiet();
        int quiet;
        int waited;
        wait_ingress_idle();
        ready_force = 1;
        stall_left  = 0;
        stall_delay = -1;
        quiet       = 0;
        waited      = 0;
        while (quiet < 48 || pix_cycle - last_accept_cycle < 200) begin
            @(posedge clk_fab);
            quiet = valid_now ? 0 : quiet + 1;
            waited++;
            if (waited > STALL_LIMIT) begin
                fail("egress never went quiet");
                break;
            end
        end
        ready_force = -1;
    endtask

    // After rst_fab_n alone the words that arrived are the expected ones with
    // one gap. Once quiet, the received tail fixes the gap's size.
    function automatic void resolve_gap();
        int lost;
        if (!gap_active)
            return;
        gap_active = 1'b0;
        match_queues();
        if (received_queue.size() > 0)
            fail($sformatf("%0d words before rst_fab_n were never expected",
                           received_queue.size()));
        lost = expected_queue.size() - gap_queue.size();
        if (lost < 0) begin
            fail($sformatf("%0d more words than expected arrived after rst_fab_n", -lost));
            lost = 0;
        end else begin
            for (int i = 0; i < gap_queue.size(); i++)
                compare(expected_queue[lost + i], gap_queue[i], "word after rst_fab_n");
        end
        $display("NOTE rst_fab_n gap of %0d words, %0d words after it", lost, gap_queue.size());
        expected_queue.delete();
        gap_queue.delete();
        lost_total += lost;
        model.add_lost(lost);
        if (release_mode != RELEASE_OFF)
            release_model.add_lost(lost);
    endfunction

    task automatic settle();
        wait_quiet();
        resolve_gap();
    endtask

    task automatic end_run();
        settle();
        if (prefix_active)
            end_prefix();
        match_queues();
        drain_model();
        if (expected_queue.size() > 0)
            fail($sformatf("%0d expected words never arrived, first %s: %s", expected_queue.size(),
                           place_text(expected_queue[0]),
                           word_text(expected_queue[0].word,
                                     expected_queue[0].known ? int'(expected_queue[0].pass) : 2)));
        if (received_queue.size() > 0)
            fail($sformatf("%0d received words were never expected, first %s", received_queue.size(),
                           word_text(received_queue[0].word, 2)));
        finish_run();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // The model only writes a row's words when the row ends, so a partial
    // row is closed with a configuration beat to learn what the unit may
    // already have queued. That beat's own status word is then removed.
    function automatic void model_reset_pix();
        expected_t e;
        logic [127:0] closing;
        if (gap_active)
            fail("bench: rst_pix_n while a rst_fab_n gap is open");
        closing        = '0;
        closing[9:0]   = 10'd1;
        closing[19:10] = 10'd1;
        closing[26:20] = 7'd1;
        if (release_mode != RELEASE_OFF)
            release_model.push_beat(closing, 1'b0, 1'b1);
        model.push_beat(closing, 1'b0, 1'b1);
        drain_model();
        e = expected_queue.pop_back();
        if (!e.word[97])
            fail("bench: closing a row did not end with a status word");
        match_queues();
        if (received_queue.size() > 0)
            fail($sformatf("%0d words received before rst_pix_n were never expected, first %s",
                           received_queue.size(), word_text(received_queue[0].word, 2)));
        received_queue.delete();
        old_queue = expected_queue;
        expected_queue.delete();
        model.expected.delete();
        model.reset_pix();
        if (release_mode != RELEASE_OFF)
            release_model.reset_pix();
        cfg_valid         = 1'b0;
        cfg_pass          = 1'b0;
        period_row        = 0;
        period_column     = 0;
        prefix_active     = 1'b1;
        prefix_edges      = 0;
        prefix_held       = 1'b0;
        beats_since_reset = 0;
        pix_reset_seen    = 1'b1;
    endfunction

    function automatic void assert_pix_reset();
        rst_pix_n = 1'b0;
        model_reset_pix();
    endfunction

    function automatic void assert_fab_reset();
        rst_fab_n = 1'b0;
        fab_reset_count++;
        if (prefix_active && rst_pix_n)
            fail("bench: rst_fab_n while rst_pix_n is still being flushed");
        if (rst_pix_n) begin
            if (gap_active)
                fail("bench: second rst_fab_n before the first gap was resolved");
            gap_active = 1'b1;
            gap_queue.delete();
        end
    endfunction

    // A configuration beat is offered in the very cycle that the reset ends.
    function automatic void release_pix_reset(logic [127:0] first_beat, bit offer);
        beat_t b;
        rst_pix_n        = 1'b1;
        recovery_pending = 1'b1;
        recovery_edges   = 0;
        if (offer) begin
            b            = '0;
            b.data       = first_beat;
            b.user       = 1'b1;
            b.last       = random_word() % 2;
            beat_queue.delete();
            beat_queue.push_back(b);
            present_head();
        end
    endfunction

    function automatic void release_fab_reset();
        rst_fab_n        = 1'b1;
        fab_release_edge = 1'b1;
        m_axis_tready    = 1'b1;
    endfunction

    int sweep = 0;

    // Assertion times step through a clk_fab period from one reset to the next
    task automatic reset_phase();
        real fraction;
        @(posedge clk_fab);
        fraction = (real'(sweep % 8) + real'(random_range(5, 95)) / 100.0) / 8.0;
        sweep++;
        #(fraction * FAB_PERIOD);
    endtask

    // With test_mode high a reset pin reaches the flops without the
    // synchronizer, so it is released at a falling edge of its own clock,
    // half a period from the edges that the flops act on.
    task automatic pix_release_point();
        if (test_mode)
            @(negedge clk_pix);
    endtask

    task automatic fab_release_point();
        if (test_mode)
            @(negedge clk_fab);
    endtask

    task automatic pix_reset_pulse(int cycles, logic [127:0] first_beat, bit offer);
        pix_resets++;
        reset_phase();
        assert_pix_reset();
        #(real'(cycles) * pix_period + 0.05);
        pix_release_point();
        recovery_limit = rst_fab_n ? RECOVERY_LIMIT : 2 * RECOVERY_LIMIT;
        release_pix_reset(first_beat, offer);
    endtask

    task automatic fab_reset_pulse(int cycles);
        int beats_before;
        fab_resets++;
        reset_phase();
        assert_fab_reset();
        beats_before = beats_accepted;
        #(real'(cycles) * FAB_PERIOD + 0.05);
        fab_release_point();
        release_fab_reset();
        $display("NOTE rst_fab_n at clk_pix %0d, %0d beats accepted while it was low, %0d queued",
                 pix_cycle, beats_accepted - beats_before, beat_queue.size());
        repeat (2) @(posedge clk_fab);
    endtask

    task automatic both_reset_pulse(logic [127:0] first_beat);
        both_resets++;
        reset_phase();
        assert_pix_reset();
        assert_fab_reset();
        fork
            begin
                #(real'(RESET_CYCLES) * FAB_PERIOD + 0.05);
                fab_release_point();
                release_fab_reset();
            end
            begin
                #(real'(RESET_CYCLES) * pix_period + 0.05);
                pix_release_point();
                recovery_limit = 2 * RECOVERY_LIMIT;
                release_pix_reset(first_beat, 1'b1);
            end
        join
    endtask

    // rst_fab_n falls inside a rst_pix_n pulse, lead clk_pix cycles before
    // rst_pix_n is released. rst_pix_n has already emptied the FIFO, so no
    // word is lost to rst_fab_n.
    task automatic late_fab_reset_pulse(logic [127:0] first_beat, int lead);
        both_resets++;
        reset_phase();
        assert_pix_reset();
        #(real'(RESET_CYCLES) * pix_period + 0.05);
        assert_fab_reset();
        fork
            begin
                #(real'(RESET_CYCLES) * FAB_PERIOD + 0.05);
                fab_release_point();
                release_fab_reset();
            end
            begin
                #(real'(lead) * pix_period + 0.05);
                pix_release_point();
                recovery_limit = 2 * RECOVERY_LIMIT;
                release_pix_reset(first_beat, 1'b1);
            end
        join
    endtask

    // ========================================================================
    // Beats
    // ========================================================================

    // Reserved bits are 127:33. Bit 32 is drawn apart, and only where a
    // test asks for refinement off.
    function automatic logic [127:0] config_data(int width, int height, int reach, int bias,
                                                 bit pass, bit reserved, bit refine_off = 1'b0);
        logic [127:0] data;
        data        = reserved ? random_beat() : '0;
        data[9:0]   = width[9:0];
        data[19:10] = height[9:0];
        data[26:20] = reach[6:0];
        data[29:27] = bias[2:0];
        data[30]    = pass;
        data[32]    = refine_off;
        return data;
    endfunction

    function automatic void send_config(int width, int height, int reach, int bias, bit pass,
                                        bit reserved = 1'b0);
        beat_t b;
        b      = '0;
        b.data = config_data(width, height, reach, bias, pass, reserved);
        b.user = 1'b1;
        b.last = random_word() % 2;
        beat_queue.push_back(b);
    endfunction

    function automatic void send_pixel(logic [127:0] data, bit last, bit row_start);
        beat_t b;
        b           = '0;
        b.data      = data;
        b.last      = last;
        b.row_start = row_start;
        beat_queue.push_back(b);
    endfunction

    // ========================================================================
    // Images
    // ========================================================================

    logic [19:0] image[];
    int          image_width  = 0;
    int          image_height = 0;

    function automatic logic [19:0] pixel(bit valid, int disparity, int label);
        return {label[7:0], valid, disparity[10:0]};
    endfunction

    function automatic logic [19:0] hole();
        return chance(500) ? pixel(1'b0, random_range(0, 2047), random_range(0, 255))
                           : pixel(1'b0, 0, 0);
    endfunction

    function automatic void new_image(int width, int height);
        image_width  = width;
        image_height = height;
        image        = new[width * height];
        for (int i = 0; i < width * height; i++)
            image[i] = pixel(1'b0, 0, 0);
    endfunction

    function automatic void set_pixel(int y, int x, logic [19:0] value);
        if (x >= 0 && x < image_width && y >= 0 && y < image_height)
            image[y * image_width + x] = value;
    endfunction

    function automatic logic [19:0] get_pixel(int y, int x);
        return image[y * image_width + x];
    endfunction

    // Scene of a few planar segments whose borders drift from row to row,
    // with holes in runs (occlusions at borders) and as single pixels.
    function automatic void make_scene(int width, int height, int run_per_mille,
                                       int single_per_mille);
        int segments;
        int border[8];
        int drift[8];
        int label[8];
        int base[8];
        int slope[8];
        int tilt[8];
        int k;
        int d;
        int run;
        new_image(width, height);
        segments = random_range(4, 6);
        for (int s = 0; s < segments; s++) begin
            border[s] = (s == 0) ? 0 : s * width / segments + random_range(-width / (5 * segments), width / (5 * segments));
            drift[s]  = random_range(-3, 3);
            label[s]  = random_range(1, 255);
            base[s]   = random_range(60, 1400);
            slope[s]  = random_range(-6, 6);
            tilt[s]   = random_range(-8, 8);
        end
        for (int y = 0; y < height; y++) begin
            k = 0;
            for (int x = 0; x < width; x++) begin
                while (k + 1 < segments && x >= border[k + 1] + drift[k + 1] * y)
                    k++;
                d = base[k] + slope[k] * (x - border[k]) / 16 + tilt[k] * y + random_range(-2, 2);
                if (d < 0)
                    d = 0;
                if (d > 2047)
                    d = 2047;
                set_pixel(y, x, pixel(1'b1, d, label[k]));
            end
            run = 0;
            k   = 0;
            for (int x = 0; x < width; x++) begin
                if (k + 1 < segments && x >= border[k + 1] + drift[k + 1] * y) begin
                    k++;
                    if (chance(600))
                        run = random_range(3, 18);
                end
                if (run == 0 && chance(run_per_mille))
                    run = random_range(2, 24);
                if (run > 0) begin
                    run--;
                    set_pixel(y, x, hole());
                end else if (chance(single_per_mille)) begin
                    set_pixel(y, x, hole());
                end
            end
        end
    endfunction

    // A valid pixel at x, a run of holes of the given length, a valid pixel
    function automatic void hole_run(int y, int x, int length);
        set_pixel(y, x, pixel(1'b1, random_range(100, 1900), random_range(1, 4)));
        for (int i = 1; i <= length; i++)
            set_pixel(y, x + i, hole());
        set_pixel(y, x + length + 1, pixel(1'b1, random_range(100, 1900), random_range(1, 4)));
    endfunction

    // ========================================================================
    // Rows
    // ========================================================================

    // Side word modes for pixel beats
    localparam int SIDE_ZERO    = 0;
    localparam int SIDE_PASS    = 1;
    localparam int SIDE_RANDOM  = 2;
    localparam int SIDE_GARBAGE = 3;

    function automatic logic [31:0] random_candidate(int reach);
        logic [31:0] c;
        c = '0;
        if (chance(700)) begin
            c[10:0]  = random_range(0, 2047);
            c[18:11] = random_range(1, 4);
            c[25:19] = random_range(1, reach);
            c[26]    = 1'b1;
        end
        return c;
    endfunction

    // Sends arrival row r of a pass. Pass one sends the image bottom-up and
    // pass two top-down, with the side word that pass one gave that pixel.
    // A short row ends at column short_at, a long row runs extra beats on.
    function automatic void send_row(bit pass, int r, int side_mode, bit reserved,
                                     int short_at = -1, int extra = 0, int stop_at = -1);
        int           y;
        int           count;
        logic [127:0] data;
        logic [127:0] garbage;
        beat_t        b;
        y     = pass ? r : image_height - 1 - r;
        count = (short_at >= 0) ? short_at + 1 : image_width + extra;
        if (stop_at >= 0)
            count = stop_at;
        for (int x = 0; x < count; x++) begin
            data = reserved ? random_beat() : '0;
            data[19:0] = (x < image_width) ? get_pixel(y, x) : pixel(chance(500), random_range(0, 2047), 7);
            if (!reserved)
                data[115:20] = '0;
            b            = '0;
            b.row_start  = (x == 0);
            b.last       = (x == count - 1) && stop_at < 0;
            case (side_mode)
                SIDE_PASS: begin
                    b.fill_side  = 1'b1;
                    b.side_index = 20'((image_height - 1 - y) * MAX_WIDTH + x);
                end
                SIDE_RANDOM:
                    data[115:20] = {random_candidate(REACH), random_candidate(REACH),
                                    random_candidate(REACH)};
                SIDE_GARBAGE: begin
                    garbage      = random_beat();
                    data[115:20] = garbage[95:0];
                end
                default: ;
            endcase
            b.data = data;
            beat_queue.push_back(b);
        end
    endfunction

    function automatic void send_pass(bit pass, int side_mode, bit reserved);
        for (int r = 0; r < image_height; r++)
            send_row(pass, r, side_mode, reserved);
    endfunction

    function automatic void send_frame(int reach, int bias, bit reserved);
        send_config(image_width, image_height, reach, bias, 1'b0, reserved);
        send_pass(1'b0, reserved ? SIDE_GARBAGE : SIDE_ZERO, reserved);
        send_config(image_width, image_height, reach, bias, 1'b1, reserved);
        send_pass(1'b1, SIDE_PASS, reserved);
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    // Steady traffic at full width, both passes, egress always ready
    task automatic test_workload();
        make_scene(MAX_WIDTH, 6, 14, 35);
        measure_rows = 1'b1;
        send_frame(REACH, 1, 1'b0);
        send_config(MAX_WIDTH, 6, REACH, 1, 1'b0);
        wait_ingress_idle();
        measure_rows = 1'b0;
        $display("FIGURE row_cycles %0d", row_cycles_max);
        if (row_cycles_max > ROW_SLOT)
            fail($sformatf("a row took %0d clk_pix cycles, more than %0d", row_cycles_max, ROW_SLOT));
        if (row_cycles_max == 0)
            fail("no row was measured");
    endtask

    // Source gaps and egress stalls across row and pass ends
    task automatic test_stalls();
        int width;
        gap_per_mille    = 300;
        ready_per_mille  = 600;
        stall_per_mille  = 500;
        stall_length_max = 400;
        for (int frame = 0; frame < frames; frame++) begin
            width = (frame % 2 == 0) ? random_range(150, 260) : random_range(60, 120);
            make_scene(width, 5, 25, 40);
            send_frame(random_range(16, REACH), random_range(0, 7), 1'b0);
        end
        send_config(40, 3, REACH, 1, 1'b0);
    endtask

    // Border columns, frame widths, reach limits and every bias rank
    task automatic test_edges();
        int width;
        int reach;

        // Full width, then a narrower frame on the same tracker state
        for (int frame = 0; frame < 2; frame++) begin
            width = (frame == 0) ? MAX_WIDTH : random_range(600, 760);
            make_scene(width, 3, 14, 60);
            for (int y = 0; y < 3; y++) begin
                set_pixel(y, 0, hole());
                set_pixel(y, width - 1, hole());
                set_pixel(y, 1, pixel(1'b1, random_range(0, 2047), 9));
                set_pixel(y, width - 2, pixel(1'b1, random_range(0, 2047), 9));
                if (frame == 0) begin
                    set_pixel(y, 511, hole());
                    set_pixel(y, 512, hole());
                end
                hole_run(y, 100 + 7 * y, REACH - 1);
                hole_run(y, 260 + 5 * y, REACH);
                hole_run(y, 400 - 3 * y, REACH + 1);
            end
            send_frame(REACH, (frame == 0) ? 0 : 7, 1'b1);
        end

        // Vertical and diagonal rays at exactly REACH rows and one more
        new_image(66, 66);
        for (int x = 0; x < 66; x++)
            set_pixel(65, x, pixel(1'b1, 40 + x, 3));
        set_pixel(45, 33, pixel(1'b1, 900, 5));
        send_config(66, 66, REACH, 2, 1'b0);
        send_pass(1'b0, SIDE_ZERO, 1'b0);

        // All eight rays at a short reach and one more, both passes
        reach = 4;
        new_image(24, 10);
        for (int x = 0; x < 24; x++) begin
            set_pixel(0, x, pixel(1'b1, 300 + 3 * x, 2));
            set_pixel(9, x, pixel(1'b1, 700 - 5 * x, 2));
            set_pixel(4, x, hole());
        end
        hole_run(5, 1, reach);
        hole_run(5, 8, reach + 1);
        hole_run(6, 2, reach - 1);
        hole_run(3, 14, reach + 1);
        send_frame(reach, 4, 1'b0);

        // Reach 1
        make_scene(50, 4, 60, 250);
        send_frame(1, 5, 1'b0);

        // Remaining bias ranks, with pass two repeated without a pass one
        make_scene(100, 3, 20, 250);
        send_frame(random_range(8, REACH), 3, 1'b0);
        for (int bias = 0; bias < 8; bias++) begin
            if (bias == 2 || bias == 6 || bias == 1) begin
                send_config(100, 3, random_range(8, REACH), bias, 1'b1);
                send_pass(1'b1, SIDE_PASS, 1'b0);
            end
        end
        send_config(40, 3, REACH, 1, 1'b0);
    endtask

    // Configuration beats at row ends, mid-frame and mid-row, and errors
    task automatic test_config();
        int reach;
        reach = random_range(4, 20);

        // Pixels while unconfigured
        make_scene(40, 3, 40, 100);
        for (int x = 0; x < 5; x++)
            send_pixel(random_beat() & 128'hfff, x == 4, x == 0);

        // Normal, short and long rows, then a row after the last one
        send_config(40, 3, reach, 1, 1'b0);
        send_row(1'b0, 0, SIDE_ZERO, 1'b0);
        send_row(1'b0, 1, SIDE_ZERO, 1'b0, 25);
        send_row(1'b0, 2, SIDE_ZERO, 1'b0, -1, 6);
        send_row(1'b0, 0, SIDE_ZERO, 1'b0);

        // Back-to-back configuration beats straight after tlast
        send_config(40, 3, reach, 2, 1'b1);
        send_config(40, 3, reach, 0, 1'b1);
        send_row(1'b1, 0, SIDE_PASS, 1'b0);
        send_row(1'b1, 1, SIDE_PASS, 1'b0);

        // Mid-row, then mid-frame after a complete row
        send_row(1'b1, 2, SIDE_PASS, 1'b0, -1, 0, 17);
        send_config(40, 3, reach, 3, 1'b0);
        send_row(1'b0, 0, SIDE_ZERO, 1'b0);
        send_config(40, 3, reach, 1, 1'b0, 1'b1);
        send_pass(1'b0, SIDE_GARBAGE, 1'b1);
        send_config(40, 3, reach, 5, 1'b1);
        send_pass(1'b1, SIDE_PASS, 1'b1);

        // Rejected configurations, each followed by dropped pixels
        send_config(0, 3, reach, 1, 1'b0);
        send_row(1'b0, 0, SIDE_ZERO, 1'b0, 3);
        send_config(961, 3, reach, 1, 1'b0);
        send_config(40, 0, reach, 1, 1'b0);
        send_row(1'b0, 1, SIDE_ZERO, 1'b0, 3);
        send_config(40, 541, reach, 1, 1'b1);
        send_config(40, 3, 0, 1, 1'b0);
        send_config(40, 3, REACH + 1, 1, 1'b0);
        send_row(1'b0, 2, SIDE_ZERO, 1'b0, 3);

        // Pass two without pass one, with side words as given
        send_config(40, 3, reach, 6, 1'b1);
        send_pass(1'b1, SIDE_RANDOM, 1'b0);

        // Smallest and largest frames
        send_config(1, 1, 1, 7, 1'b0);
        send_pixel(128'h0000_0000_0000_0000_0000_0000_0000_0a55, 1'b1, 1'b1);
        send_pixel(128'h0000_0000_0000_0000_0000_0000_0000_0155, 1'b1, 1'b1);
        send_config(1, 1, 1, 7, 1'b1);
        send_pixel(128'h0000_0000_0000_0000_0000_0000_0000_0155, 1'b1, 1'b1);
        send_config(MAX_WIDTH, MAX_HEIGHT, REACH, 0, 1'b0, 1'b1);
        make_scene(MAX_WIDTH, 1, 30, 60);
        send_row(1'b0, 0, SIDE_ZERO, 1'b0, 30);
        send_config(40, 3, reach, 1, 1'b1);
        send_config(40, 3, reach, 1, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    int episode_width = 64;
    int episode_reach = 16;

    function automatic logic [127:0] episode_config(bit pass);
        return config_data(episode_width, 3, episode_reach, random_range(0, 7), pass, 1'b0);
    endfunction

    task automatic wait_beats(int count);
        int target;
        target = beats_accepted + count;
        while (beats_accepted < target && beat_queue.size() > 0)
            @(posedge clk_pix);
    endtask

    task automatic wait_presented();
        int waited;
        waited = 0;
        while (!valid_now && waited < 4000) begin
            @(posedge clk_fab);
            waited++;
        end
        if (!valid_now)
            fail("bench: no word was presented");
    endtask

    // A new frame after a reset, whose configuration beat is already offered
    task automatic frame_after_reset();
        make_scene(episode_width, 3, 30, 80);
        send_pass(1'b0, SIDE_ZERO, 1'b0);
        send_config(episode_width, 3, episode_reach, random_range(0, 7), 1'b1);
        send_pass(1'b1, SIDE_PASS, 1'b0);
    endtask

    task automatic new_episode_frame();
        episode_width = random_range(40, 110);
        episode_reach = random_range(2, REACH);
        make_scene(episode_width, 3, 30, 80);
    endtask

    task automatic test_resets();
        logic [127:0] first;
        int           lost_before;
        ready_per_mille = 800;
        gap_per_mille   = 100;

        for (int round = 0; round < 2; round++) begin

            // rst_pix_n alone in mid-traffic, then a whole frame, with the
            // egress ready in four cycles of five and then in every other one
            for (int pulse = 0; pulse < 2; pulse++) begin
                ready_per_mille = (pulse == 0) ? 800 : 500;
                new_episode_frame();
                send_frame(episode_reach, random_range(0, 7), 1'b0);
                wait_beats(random_range(20, 3 * episode_width));
                new_episode_frame();
                first = episode_config(1'b0);
                pix_reset_pulse(RESET_CYCLES + round * random_range(0, 5), first, 1'b1);
                frame_after_reset();
                settle();
            end
            ready_per_mille = 800;

            // rst_fab_n alone where words are being written, inside a row or
            // in its flush. The next configuration beat waits until the gap
            // is known, because the model needs the lost count first.
            episode_width = random_range(120, 220);
            episode_reach = random_range(4, 40);
            make_scene(episode_width, 3, 30, 80);
            send_config(episode_width, 3, episode_reach, random_range(0, 7), 1'b0);
            send_pass(1'b0, SIDE_ZERO, 1'b0);
            if (round == 0) begin
                wait_beats(episode_width + 1 + REACH +
                           random_range(0, episode_width - REACH - 1));
            end else begin
                @(row_end_accepted);
                repeat (random_range(0, episode_reach)) @(posedge clk_pix);
            end
            fab_reset_pulse(RESET_CYCLES + round * random_range(0, 5));
            settle();
            send_config(episode_width, 3, episode_reach, random_range(0, 7), 1'b1);
            send_pass(1'b1, SIDE_PASS, 1'b0);
            settle();

            // Both together, each at its own minimum length
            new_episode_frame();
            send_frame(episode_reach, random_range(0, 7), 1'b0);
            wait_beats(random_range(20, 5 * episode_width));
            new_episode_frame();
            first = episode_config(1'b0);
            both_reset_pulse(first);
            frame_after_reset();
            settle();

            // rst_fab_n inside rst_pix_n, shortly before its release
            for (int lead = round; lead <= 4; lead += 2) begin
                new_episode_frame();
                send_frame(episode_reach, random_range(0, 7), 1'b0);
                wait_beats(random_range(20, 5 * episode_width));
                new_episode_frame();
                first = episode_config(1'b0);
                late_fab_reset_pulse(first, lead);
                frame_after_reset();
                settle();
            end

            // (a) FIFO empty after traffic, rst_pix_n alone, nothing may follow
            new_episode_frame();
            send_config(episode_width, 3, episode_reach, 1, 1'b0);
            send_row(1'b0, 0, SIDE_ZERO, 1'b0);
            settle();
            pix_reset_pulse(RESET_CYCLES, '0, 1'b0);
            repeat (150) @(posedge clk_fab);
            new_episode_frame();
            send_config(episode_width, 3, episode_reach, 1, 1'b0);
            frame_after_reset();
            settle();

            // (b) word held on the egress, rst_fab_n alone
            new_episode_frame();
            send_config(episode_width, 3, episode_reach, 1, 1'b0);
            wait_ingress_idle();
            ready_force = 0;
            send_pass(1'b0, SIDE_ZERO, 1'b0);
            wait_presented();
            repeat (random_range(0, 6)) @(posedge clk_fab);
            lost_before = lost_total;
            fab_reset_pulse(RESET_CYCLES);
            ready_force = -1;
            settle();
            if (lost_total - lost_before < 1)
                fail("the word presented at rst_fab_n was not counted as lost");
            send_config(episode_width, 3, episode_reach, 1, 1'b1);
            send_pass(1'b1, SIDE_PASS, 1'b0);
            settle();

            // (c) word held on the egress, rst_pix_n alone, held until accepted
            new_episode_frame();
            send_config(episode_width, 3, episode_reach, 1, 1'b0);
            wait_ingress_idle();
            ready_force = 0;
            send_pass(1'b0, SIDE_ZERO, 1'b0);
            wait_presented();
            repeat (random_range(0, 6)) @(posedge clk_fab);
            // The held word is taken while the reset is low, or after the
            // recovery with the new frame's words already queued behind it.
            new_episode_frame();
            first = episode_config(1'b0);
            fork
                pix_reset_pulse(RESET_CYCLES, first, 1'b1);
                begin
                    wait (!rst_pix_n);
                    if (round == 0) begin
                        wait (rst_pix_n);
                        frame_after_reset();
                        @(config_accepted);
                        repeat (random_range(250, 400)) @(posedge clk_fab);
                    end else begin
                        repeat (random_range(2, 12)) @(posedge clk_fab);
                    end
                    if (!valid_now)
                        fail("the word presented at rst_pix_n was withdrawn");
                    ready_force = -1;
                end
            join
            if (round != 0)
                frame_after_reset();
            settle();

            // rst_fab_n alone with the FIFO full and the source stalled
            new_episode_frame();
            send_config(episode_width, 3, episode_reach, 1, 1'b0);
            wait_ingress_idle();
            ready_force = 0;
            send_pass(1'b0, SIDE_ZERO, 1'b0);
            repeat (300) @(posedge clk_pix);
            lost_before = lost_total;
            fab_reset_pulse(RESET_CYCLES + round);
            ready_force = -1;
            wait_ingress_idle();
            settle();
            if (lost_total - lost_before < 2)
                fail($sformatf("only %0d words counted lost with the FIFO full",
                               lost_total - lost_before));
            send_config(episode_width, 3, episode_reach, 1, 1'b1);
            send_pass(1'b1, SIDE_PASS, 1'b0);
            settle();
        end
        send_config(40, 3, REACH, 1, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------------

    // Scan capture conditions, test_mode high and scan_en low
    task automatic test_testmode();
        logic [127:0] first;
        int           beats_before;
        int           lost_before;
        ready_per_mille = 800;
        gap_per_mille   = 100;

        // One frame of traffic
        new_episode_frame();
        send_frame(episode_reach, random_range(0, 7), 1'b0);
        settle();

        // rst_fab_n alone with the egress stalled and words held in it. The
        // stalled source must move again, because the queued words are lost.
        episode_width = random_range(150, 220);
        episode_reach = random_range(4, 40);
        make_scene(episode_width, 3, 30, 80);
        send_config(episode_width, 3, episode_reach, 1, 1'b0);
        wait_ingress_idle();
        ready_force = 0;
        send_pass(1'b0, SIDE_ZERO, 1'b0);
        wait_presented();
        repeat (200) @(posedge clk_pix);
        beats_before = beats_accepted;
        lost_before  = lost_total;
        fab_reset_pulse(RESET_CYCLES);
        repeat (RECOVERY_LIMIT) @(posedge clk_fab);
        if (beats_accepted == beats_before)
            fail("no beat was accepted after rst_fab_n with the egress stalled");
        ready_force = -1;
        wait_ingress_idle();
        settle();
        if (lost_total - lost_before < 2)
            fail($sformatf("only %0d words counted lost after rst_fab_n with words held",
                           lost_total - lost_before));
        send_config(episode_width, 3, episode_reach, 1, 1'b1);
        send_pass(1'b1, SIDE_PASS, 1'b0);
        settle();

        // rst_pix_n alone in mid-traffic
        new_episode_frame();
        send_frame(episode_reach, random_range(0, 7), 1'b0);
        wait_beats(random_range(20, 3 * episode_width));
        new_episode_frame();
        first = episode_config(1'b0);
        pix_reset_pulse(RESET_CYCLES, first, 1'b1);
        frame_after_reset();
        settle();

        // Both together
        new_episode_frame();
        send_frame(episode_reach, random_range(0, 7), 1'b0);
        wait_beats(random_range(20, 3 * episode_width));
        new_episode_frame();
        first = episode_config(1'b0);
        both_reset_pulse(first);
        frame_after_reset();
        settle();
        send_config(40, 3, REACH, 1, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Zero rule: images
    // ------------------------------------------------------------------------

    localparam int SCENE_KEEP    = 0;
    localparam int SCENE_PLAIN   = 1;
    localparam int SCENE_ROWS    = 2;
    localparam int SCENE_COLUMNS = 3;
    localparam int SCENE_SPARSE  = 4;
    localparam int SCENE_BITS    = 5;
    localparam int SCENE_EMPTY   = 6;
    localparam int SCENE_TAIL    = 7;

    // Valid bit set and disparity 0, with a label of either kind
    function automatic logic [19:0] zero_pixel(logic [7:0] label = 8'd0);
        return pixel(1'b1, 0, chance(500) ? int'(label) : random_range(0, 255));
    endfunction

    function automatic logic [19:0] real_pixel();
        return pixel(1'b1, random_range(1, 2047), random_range(1, 6));
    endfunction

    // Valid pixels turned into zero pixels, alone and in runs
    function automatic void sprinkle_zeros(int single_per_mille, int run_per_mille);
        int run;
        run = 0;
        for (int i = 0; i < image_width * image_height; i++) begin
            if (run == 0 && chance(run_per_mille))
                run = random_range(2, 12);
            if (run > 0) begin
                run--;
                image[i] = zero_pixel(image[i][19:12]);
            end else if (image[i][11] && chance(single_per_mille)) begin
                image[i] = zero_pixel(image[i][19:12]);
            end
        end
    endfunction

    typedef struct {
        int y;
        int x;
        int dy;
        int dx;
        int near;
        bit zero_at_near;
    } ray_t;

    ray_t rays[$];

    // A ray from a hole towards (dy, dx) whose deciding pixel stands at
    // reach - 1, reach or reach + 1. With at_end, (y, x) is that pixel and
    // the hole lies back along the ray, otherwise (y, x) is the hole.
    function automatic void add_ray(int y, int x, int dy, int dx, int reach, bit at_end);
        ray_t r;
        r.near         = (reach > 1) ? random_range(reach - 1, reach + 1) : random_range(1, 2);
        r.zero_at_near = chance(500);
        r.dy           = dy;
        r.dx           = dx;
        r.y            = at_end ? y - dy * r.near : y;
        r.x            = at_end ? x - dx * r.near : x;
        rays.push_back(r);
    endfunction

    // Nearer than near the ray holds holes and zero pixels only. With
    // zero_at_near a zero pixel stands at near and a real one at near + 1,
    // otherwise the real one stands at near.
    function automatic void draw_ray(ray_t r);
        set_pixel(r.y, r.x, chance(500) ? zero_pixel() : hole());
        for (int j = 1; j < r.near; j++)
            set_pixel(r.y + r.dy * j, r.x + r.dx * j, chance(500) ? zero_pixel() : hole());
        set_pixel(r.y + r.dy * r.near, r.x + r.dx * r.near,
                  r.zero_at_near ? zero_pixel() : real_pixel());
        if (r.zero_at_near)
            set_pixel(r.y + r.dy * (r.near + 1), r.x + r.dx * (r.near + 1), real_pixel());
    endfunction

    // Every disparity bit alone beside holes and zero pixels, so that a zero
    // test that misses a bit turns a real candidate into a hole
    function automatic logic [19:0] bits_pixel(int y, int x);
        int i;
        i = (x - y) / 4;
        if (y == 2)
            return pixel(x % 4 != 0, (x % 4 == 3) ? 1 : 0, (x % 2 == 0) ? 255 : 0);
        if ((x - y) % 4 == 0 && x >= y)
            return pixel(1'b1, (i < 11) ? (1 << i) : 2047, random_range(0, 255));
        if ((x - y) % 4 == 2)
            return zero_pixel();
        return hole();
    endfunction

    localparam int TAIL_COLUMNS = 24;

    // The last columns of every row hold a plane of one label with a hole in
    // every other column. Every pair found for such a hole averages to the
    // plane, which no candidate lies on, so refinement off changes each of
    // these words, the last ones of a pass included.
    function automatic void draw_tail(int width, int height);
        int first;
        first = (width > TAIL_COLUMNS) ? width - TAIL_COLUMNS : 0;
        for (int y = 0; y < height; y++) begin
            for (int x = first; x < width; x++) begin
                if ((width - 1 - x) % 2 == 1)
                    set_pixel(y, x, hole());
                else
                    set_pixel(y, x, pixel(1'b1, 400 + 37 * (x - first) + 5 * y, 200));
            end
        end
    endfunction

    function automatic void build_scene(int scene, int width, int height, int reach);
        logic [19:0] value;
        rays.delete();
        if (scene == SCENE_PLAIN || scene == SCENE_ROWS || scene == SCENE_COLUMNS ||
            scene == SCENE_TAIL) begin
            make_scene(width, height, 40, 150);
            sprinkle_zeros(80, 20);
        end else begin
            new_image(width, height);
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    case (scene)
                        SCENE_SPARSE: value = chance(50) ? real_pixel() : (chance(60) ? zero_pixel() : hole());
                        SCENE_BITS:   value = bits_pixel(y, x);
                        default:      value = chance(600) ? zero_pixel() : hole();
                    endcase
                    set_pixel(y, x, value);
                end
            end
        end

        // West and east rays, some ending in the first and last columns
        if (scene == SCENE_ROWS) begin
            for (int y = 0; y < height; y++) begin
                add_ray(y, 0, 0, -1, reach, 1'b1);
                add_ray(y, width - 1, 0, 1, reach, 1'b1);
                for (int k = 0; k < width / (4 * reach + 8); k++)
                    add_ray(y, random_range(0, width - 1), 0, chance(500) ? 1 : -1, reach, 1'b0);
            end
        end

        // Vertical and diagonal rays, some ending in the first and last
        // rows and columns
        if (scene == SCENE_COLUMNS || scene == SCENE_SPARSE) begin
            for (int k = 0; k < width * height / (8 * reach + 8); k++)
                add_ray(random_range(0, height - 1), random_range(0, width - 1),
                        chance(500) ? 1 : -1, random_range(-1, 1), reach, 1'b0);
            for (int x = random_range(0, 3); x < width; x += random_range(3, 9)) begin
                add_ray(0, x, -1, random_range(-1, 1), reach, 1'b1);
                add_ray(height - 1, x, 1, random_range(-1, 1), reach, 1'b1);
            end
            for (int y = random_range(0, 3); y < height; y += random_range(2, 6)) begin
                add_ray(y, 0, chance(500) ? 1 : -1, -1, reach, 1'b1);
                add_ray(y, width - 1, chance(500) ? 1 : -1, 1, reach, 1'b1);
            end
        end

        foreach (rays[k])
            draw_ray(rays[k]);

        // Zero pixels in the border rows and columns
        if (scene == SCENE_ROWS || scene == SCENE_COLUMNS || scene == SCENE_SPARSE) begin
            for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x++) begin
                    if ((y == 0 || y == height - 1 || x == 0 || x == width - 1) && chance(300))
                        set_pixel(y, x, zero_pixel());
                end
            end
        end

        if (scene == SCENE_TAIL)
            draw_tail(width, height);
    endfunction

    // Present side word fields of disparity 0 are candidates whatever the
    // rule. Distances run to reach + 1, which is out of range.
    function automatic logic [31:0] zero_field(int reach);
        logic [31:0] c;
        c = '0;
        if (chance(850)) begin
            c[10:0]  = chance(500) ? 11'd0 : 11'(random_range(1, 2047));
            c[18:11] = random_range(1, 4);
            c[25:19] = random_range(1, reach + 1);
            c[26]    = 1'b1;
        end
        return c;
    endfunction

    function automatic void send_zero_field_row(int r, int reach);
        logic [127:0] data;
        beat_t        b;
        for (int x = 0; x < image_width; x++) begin
            data         = '0;
            data[19:0]   = get_pixel(r, x);
            data[115:20] = {zero_field(reach), zero_field(reach), zero_field(reach)};
            b            = '0;
            b.data       = data;
            b.row_start  = (x == 0);
            b.last       = (x == image_width - 1);
            beat_queue.push_back(b);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Zero rule: steps
    // ------------------------------------------------------------------------

    localparam int RESET_NONE      = 0;
    localparam int RESET_PIX       = 1;
    localparam int RESET_PIX_PIXEL = 2;
    localparam int RESET_FAB       = 3;
    localparam int RESET_BOTH      = 4;

    // One configuration beat, the rows that follow it, the status bits that
    // answer it and a reset after some of its beats
    typedef struct {
        int scene;
        int scene_width;
        int scene_height;
        int scene_reach;
        int width;
        int height;
        int reach;
        int bias;
        bit pass;
        bit rule;
        bit refine_off;
        bit reserved;
        int rows;
        int part;
        bit zero_fields;
        bit check;
        bit status_rule;
        bit no_pass_one;
        bit rejected;
        bit configured;
        int reset;
        int wait_count;
    } zero_step_t;

    zero_step_t zero_steps[$];
    int         zero_scene  = SCENE_KEEP;
    int         zero_width  = 40;
    int         zero_height = 3;
    int         zero_reach  = 4;

    // Frame of the steps that follow, and its image for the next one
    function automatic void zero_frame(int scene, int width, int height, int reach);
        zero_scene  = scene;
        zero_width  = width;
        zero_height = height;
        zero_reach  = reach;
    endfunction

    // rows of -1 sends the whole pass, part > 0 that many pixels of one more
    // row, which the next configuration cuts short
    function automatic void add_step(bit pass, bit rule, int rows = -1, int part = 0);
        zero_step_t s;
        s              = '{default: 0};
        s.scene        = zero_scene;
        s.scene_width  = zero_width;
        s.scene_height = zero_height;
        s.scene_reach  = zero_reach;
        s.width        = zero_width;
        s.height       = zero_height;
        s.reach        = zero_reach;
        s.bias         = random_range(0, 7);
        s.pass         = pass;
        s.rule         = rule;
        s.reserved     = chance(300);
        s.rows         = (rows < 0) ? zero_height : rows;
        s.part         = part;
        zero_steps.push_back(s);
        zero_scene = SCENE_KEEP;
    endfunction

    // A configuration with one field out of range
    function automatic void add_rejected(bit pass, bit rule, int rows = 0);
        int last;
        add_step(pass, rule, rows);
        last = zero_steps.size() - 1;
        case (random_range(0, 5))
            0:       zero_steps[last].width  = 0;
            1:       zero_steps[last].width  = MAX_WIDTH + 1;
            2:       zero_steps[last].height = 0;
            3:       zero_steps[last].height = MAX_HEIGHT + 1;
            4:       zero_steps[last].reach  = 0;
            default: zero_steps[last].reach  = REACH + 1;
        endcase
    endfunction

    function automatic void expect_status(bit rule, bit no_pass_one, bit rejected = 1'b0,
                                          bit configured = 1'b1);
        int last;
        last = zero_steps.size() - 1;
        zero_steps[last].check       = 1'b1;
        zero_steps[last].status_rule = rule;
        zero_steps[last].no_pass_one = no_pass_one;
        zero_steps[last].rejected    = rejected;
        zero_steps[last].configured  = configured;
    endfunction

    // The reset comes once wait_count beats of the step have been accepted
    function automatic void reset_after(int kind, int wait_count);
        int last;
        last = zero_steps.size() - 1;
        zero_steps[last].reset      = kind;
        zero_steps[last].wait_count = wait_count;
    endfunction

    function automatic void refine_bit(bit refine_off);
        zero_steps[zero_steps.size() - 1].refine_off = refine_off;
    endfunction

    function automatic int part_row();
        return random_range(1, zero_width - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Zero rule: checks
    // ------------------------------------------------------------------------

    // Sign-off builds the bench in Verilator, which expands a task at every
    // call. The zero rule runs settle from one process of its own, because
    // it is large and the build time grows with each call.
    event settle_request;
    event settle_done;

    always begin
        @(settle_request);
        settle();
        -> settle_done;
    end

    task automatic settle_shared();
        -> settle_request;
        @(settle_done);
    endtask

    // The model compares these bits too. They are checked here against the
    // step, apart from the model.
    task automatic check_status(zero_step_t s);
        logic [95:0] w;
        settle_shared();
        if (status_seen.size() == 0) begin
            fail("no status word answered the configuration");
            return;
        end
        w = status_seen[$];
        status_seen.delete();
        if (w[94] !== s.status_rule || w[93] !== s.no_pass_one || w[92] !== s.rejected ||
            w[87] !== s.configured)
            fail($sformatf("status zero rule %0d no pass one %0d rejected %0d configured %0d, expected %0d %0d %0d %0d, configuration pass %0d rule %0d",
                           w[94], w[93], w[92], w[87], s.status_rule, s.no_pass_one,
                           s.rejected, s.configured, s.pass, s.rule));
    endtask

    function automatic void require_cover(bit reached, string what);
        if (!reached)
            fail($sformatf("cover: %s was never reached", what));
    endfunction

    // A beat must be on offer in the first clk_pix cycle after rst_fab_n ends
    int fab_release_offers = 0;

    always @(posedge rst_fab_n) begin
        @(pix_sample);
        if (rst_pix_n && s_axis_tvalid)
            fab_release_offers++;
    end

    // Steps draw their beats from a generator of their own, apart from the
    // one that the clocked processes use. zero_edges and zero_clear of one
    // seed then send the same beats, which differ only in bit 31.
    int unsigned beat_rng_state;
    int unsigned main_rng_state;
    int unsigned beat_hash;
    int          hash_steps = 0;

    function automatic void beat_random(bit on);
        if (on) begin
            main_rng_state = rng_state;
            rng_state      = beat_rng_state;
        end else begin
            beat_rng_state = rng_state;
            rng_state      = main_rng_state;
        end
    endfunction

    // Beats from index first on, bit 31 left out
    function automatic void hash_beats(int first);
        logic [127:0] data;
        for (int i = first; i < beat_queue.size(); i++) begin
            data      = beat_queue[i].data;
            data[31]  = 1'b0;
            beat_hash = beat_hash * 32'd16777619 ^ data[31:0] ^ data[63:32] ^ data[95:64] ^
                        data[127:96] ^ {30'd0, beat_queue[i].user, beat_queue[i].last};
        end
    endfunction

    // Every beat of a step is queued at once. A reset's configuration is
    // offered as the reset ends, which takes the place of the next step's.
    task automatic run_zero_steps();
        zero_step_t   step;
        zero_step_t   next;
        logic [127:0] data;
        beat_t        b;
        int           ahead;
        int           gaps;
        int           side;
        int           queued;
        bit           offered;
        offered        = 1'b0;
        beat_rng_state = 32'h6a09_e667 ^ (32'(seed) * 32'h85eb_ca6b);
        beat_hash      = 32'h811c_9dc5;
        if (beat_rng_state == 0)
            beat_rng_state = 1;
        for (int index = 0; zero_steps.size() > 0; index++) begin
            step   = zero_steps.pop_front();
            ahead  = beats_accepted + beat_queue.size();
            queued = beat_queue.size();
            beat_random(1'b1);
            if (step.scene != SCENE_KEEP)
                build_scene(step.scene, step.scene_width, step.scene_height, step.scene_reach);
            if (!offered) begin
                b      = '0;
                b.data = rule_config(step.width, step.height, step.reach, step.bias, step.pass,
                                     step.rule, step.reserved, step.refine_off);
                b.user = 1'b1;
                b.last = random_word() % 2;
                beat_queue.push_back(b);
            end
            beat_random(1'b0);
            offered = 1'b0;
            if (step.check) begin
                check_status(step);
                queued = beat_queue.size();
            end

            beat_random(1'b1);
            side = step.pass ? SIDE_PASS : (step.reserved ? SIDE_GARBAGE : SIDE_ZERO);
            for (int r = 0; r < step.rows + (step.part > 0 ? 1 : 0); r++) begin
                if (step.zero_fields)
                    send_zero_field_row(r, step.reach);
                else
                    send_row(step.pass, r, side, step.reserved, -1, 0,
                             (r == step.rows) ? step.part : -1);
            end
            if (index < hash_steps)
                hash_beats(queued);
            if (index == hash_steps - 1)
                $display("NOTE beats of the first %0d steps, bit 31 left out, hash %h",
                         hash_steps, beat_hash);
            beat_random(1'b0);

            if (step.reset != RESET_NONE) begin
                wait_beats(ahead + step.wait_count - beats_accepted);
                next = zero_steps[0];
                beat_random(1'b1);
                data = rule_config(next.width, next.height, next.reach, next.bias, next.pass,
                                   next.rule, next.reserved, next.refine_off);
                beat_random(1'b0);
                if (step.reset == RESET_FAB) begin
                    gaps          = gap_per_mille;
                    gap_per_mille = 0;
                    fab_reset_pulse(RESET_CYCLES);
                    gap_per_mille = gaps;
                    settle_shared();
                end else if (step.reset == RESET_BOTH) begin
                    both_reset_pulse(data);
                    offered = 1'b1;
                end else begin
                    pix_reset_pulse(RESET_CYCLES, data, step.reset == RESET_PIX);
                    offered = step.reset == RESET_PIX;
                end

                // A zero pixel offered in the cycle that rst_pix_n ends
                if (step.reset == RESET_PIX_PIXEL) begin
                    b      = '0;
                    b.data = {108'b0, zero_pixel()};
                    b.last = random_word() % 2;
                    beat_queue.delete();
                    beat_queue.push_back(b);
                    present_head();
                end
            end
        end
        settle_shared();
    endtask

    function automatic logic [127:0] rule_config(int width, int height, int reach, int bias,
                                                 bit pass, bit rule, bit reserved, bit refine_off);
        logic [127:0] data;
        data     = config_data(width, height, reach, bias, pass, reserved, refine_off);
        data[31] = rule;
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Zero rule: runs
    // ------------------------------------------------------------------------

    // Both passes of every scene. Scene 6 takes its pass two side words with
    // fields of disparity 0.
    function automatic void add_scene_frames(bit rule);
        int reach;
        for (int scene = 0; scene < 9; scene++) begin
            reach = random_range(3, 10);
            case (scene)
                0:       zero_frame(SCENE_ROWS, random_range(300, 600), 3, REACH);
                1:       zero_frame(SCENE_ROWS, random_range(60, 200), 4, random_range(2, 12));
                2:       zero_frame(SCENE_ROWS, random_range(30, 60), 2, 1);
                3:       zero_frame(SCENE_COLUMNS, random_range(40, 90), 3 * reach + 2, reach);
                4:       zero_frame(SCENE_SPARSE, random_range(70, 100), REACH + 3, REACH);
                5:       zero_frame(SCENE_BITS, 48, 3, random_range(2, 6));
                6:       zero_frame(SCENE_COLUMNS, random_range(30, 60), 2 * reach, reach);
                7:       zero_frame(SCENE_EMPTY, 12, 3, random_range(1, REACH));
                default: zero_frame(SCENE_EMPTY, 1, 1, 1);
            endcase
            add_step(1'b0, rule);
            add_step(1'b1, rule);
            if (scene == 6)
                zero_steps[zero_steps.size() - 1].zero_fields = 1'b1;
        end
        hash_steps = zero_steps.size();
    endfunction

    // Zero pixels under the rule where candidates are decided, both passes
    task automatic test_zero_edges();
        release_mode    = RELEASE_COUNT;
        ready_per_mille = 900;
        gap_per_mille   = 50;
        add_scene_frames(1'b1);
        add_step(1'b0, 1'b0, 0);
        run_zero_steps();
        require_cover(model.zero_filled > 0, "a filled zero pixel");
        require_cover(model.zero_unfilled > 0, "an unfilled zero pixel");
        require_cover(release_differ > 0, "a word changed by the rule");
        require_cover(zero_status_words > 0, "a status word with the rule");
    endtask

    // The same beats with bit 31 clear give release 1.2's words, also with
    // reserved bits set, after rejected configurations with bit 31 set, and
    // across each reset
    task automatic test_zero_clear();
        release_mode    = RELEASE_EQUAL;
        ready_per_mille = 900;
        gap_per_mille   = 50;
        add_scene_frames(1'b0);

        // Rejected with bit 31 set, alone, twice and mid-row
        zero_frame(SCENE_PLAIN, random_range(40, 120), 3, random_range(4, 20));
        add_rejected(1'b0, 1'b1, 1);
        add_rejected(1'b1, 1'b1);
        add_rejected(1'b0, 1'b1);
        add_step(1'b0, 1'b0);
        add_rejected(1'b1, 1'b1);
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0, 0, part_row());
        add_rejected(1'b1, 1'b1, 1);

        // Each reset in mid-pass
        add_step(1'b0, 1'b0);
        reset_after(RESET_FAB, zero_width + random_range(1, zero_width));
        add_step(1'b1, 1'b0);
        reset_after(RESET_PIX, random_range(10, 2 * zero_width));
        add_step(1'b1, 1'b0);
        reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
        add_step(1'b0, 1'b0);
        add_step(1'b0, 1'b0, 0);
        run_zero_steps();

        require_cover(zero_beats_sent > 0, "a zero pixel with bit 31 clear");
        require_cover(release_compared > 0, "a word compared with release 1.2");
        if (model.zero_holes != 0 || zero_status_words != 0)
            fail("the rule was in force with bit 31 clear");
    endtask

    // The rule changed between frames and between the passes of a frame,
    // set and cleared mid-row, and carried by rejected configurations
    task automatic test_zero_switch();
        int width;
        bit first_rule;
        bit second_rule;
        gap_per_mille    = 100;
        ready_per_mille  = 700;
        stall_per_mille  = 200;
        stall_length_max = 200;
        width = random_range(60, 200);
        zero_frame(SCENE_PLAIN, width, 4, random_range(4, REACH));

        // Set in both passes
        add_step(1'b0, 1'b1);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
        add_step(1'b1, 1'b1);
        expect_status(1'b1, 1'b0);

        // Set in pass one, clear in pass two
        add_step(1'b0, 1'b1);
        expect_status(1'b1, 1'b0);
        add_step(1'b1, 1'b0);
        expect_status(1'b1, 1'b1);

        // Clear in pass one, set in pass two, then pass two again
        add_step(1'b0, 1'b0);
        expect_status(1'b0, 1'b0);
        add_step(1'b1, 1'b1);
        expect_status(1'b0, 1'b1);
        add_step(1'b1, 1'b1);
        expect_status(1'b1, 1'b1);

        // Clear in both passes
        add_step(1'b0, 1'b0);
        expect_status(1'b1, 1'b0);
        add_step(1'b1, 1'b0);
        expect_status(1'b0, 1'b0);

        // Set mid-row in pass one, cleared mid-row in pass two
        add_step(1'b0, 1'b0, 1, part_row());
        expect_status(1'b0, 1'b0);
        add_step(1'b0, 1'b1);
        expect_status(1'b0, 1'b0);
        add_step(1'b1, 1'b1, 1, part_row());
        expect_status(1'b1, 1'b0);
        add_step(1'b1, 1'b0);
        expect_status(1'b1, 1'b1);

        // Cleared mid-row in pass one
        add_step(1'b0, 1'b1, 0, part_row());
        expect_status(1'b0, 1'b0);
        add_step(1'b0, 1'b0);
        expect_status(1'b1, 1'b0);

        // Rejected with bit 31 set, after periods with and without the rule
        add_step(1'b0, 1'b1);
        expect_status(1'b0, 1'b0);
        add_rejected(1'b1, 1'b1, 1);
        expect_status(1'b1, 1'b0, 1'b1);
        add_step(1'b1, 1'b1);
        expect_status(1'b0, 1'b1, 1'b0, 1'b0);
        add_rejected(1'b0, 1'b1);
        expect_status(1'b1, 1'b0, 1'b1);
        add_rejected(1'b1, 1'b1);
        expect_status(1'b0, 1'b0, 1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
        add_rejected(1'b0, 1'b1);
        expect_status(1'b0, 1'b0, 1'b1);

        // Pass one with the rule, incomplete or of another width
        add_step(1'b0, 1'b1, 3);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
        add_step(1'b1, 1'b1);
        expect_status(1'b1, 1'b1);
        zero_frame(SCENE_PLAIN, width + 1, 4, zero_reach);
        add_step(1'b0, 1'b1);
        expect_status(1'b1, 1'b0);
        zero_frame(SCENE_KEEP, width, 4, zero_reach);
        add_step(1'b1, 1'b1, 0);
        expect_status(1'b1, 1'b1);

        // Random rules over whole frames
        second_rule = 1'b0;
        for (int frame = 0; frame < 3; frame++) begin
            zero_frame(SCENE_PLAIN, random_range(40, 160), 4, random_range(2, REACH));
            first_rule  = chance(500);
            second_rule = chance(500);
            add_step(1'b0, first_rule);
            add_step(1'b1, second_rule);
            expect_status(first_rule, first_rule != second_rule);
        end
        add_step(1'b0, 1'b0, 0);
        expect_status(second_rule, 1'b0);
        run_zero_steps();
        require_cover(zero_status_words > 0, "a status word with the rule");
    endtask

    // Each reset in mid-pass with the rule set, with a beat offered in the
    // first cycle after it
    task automatic test_zero_resets();
        bit rule;
        ready_per_mille = 800;
        gap_per_mille   = 100;
        for (int round = 0; round < 2; round++) begin

            // rst_pix_n alone in pass one, a configuration offered
            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
            add_step(1'b0, 1'b1);
            reset_after(RESET_PIX, random_range(20, 2 * zero_width));
            rule = chance(500);
            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
            add_step(1'b0, rule);
            expect_status(1'b0, 1'b0, 1'b0, 1'b0);
            add_step(1'b1, rule);
            expect_status(rule, 1'b0);

            // rst_pix_n alone in pass two, a zero pixel offered
            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
            add_step(1'b0, 1'b1);
            add_step(1'b1, 1'b1);
            reset_after(RESET_PIX_PIXEL, random_range(10, 2 * zero_width));
            add_step(1'b1, 1'b1);
            expect_status(1'b0, 1'b1, 1'b0, 1'b0);

            // rst_fab_n alone in pass one and in pass two, the rule kept
            zero_frame(SCENE_PLAIN, random_range(120, 220), 3, random_range(4, 40));
            add_step(1'b0, 1'b1);
            reset_after(RESET_FAB, zero_width + random_range(1, zero_width - 20));
            add_step(1'b1, 1'b1);
            expect_status(1'b1, 1'b0);
            reset_after(RESET_FAB, random_range(20, 2 * zero_width));

            // Both in pass one, a pass two without pass one offered
            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
            add_step(1'b0, 1'b1);
            reset_after(RESET_BOTH, random_range(20, 2 * zero_width));
            add_step(1'b1, 1'b1);
            expect_status(1'b0, 1'b1, 1'b0, 1'b0);

            // Both in pass two, a pass one offered
            zero_frame(SCENE_PLAIN, random_range(40, 110), 3, random_range(2, REACH));
            add_step(1'b0, 1'b1);
            add_step(1'b1, 1'b1);
            reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
            add_step(1'b0, 1'b1);
            expect_status(1'b0, 1'b0, 1'b0, 1'b0);
            add_step(1'b1, 1'b1);
            expect_status(1'b1, 1'b0);
        end
        add_step(1'b0, 1'b0, 0);
        expect_status(1'b1, 1'b0);
        run_zero_steps();
        require_cover(model.zero_holes > 0, "a zero pixel under the rule");
        require_cover(zero_status_words > 0, "a status word with the rule");
        if (fab_release_offers < fab_resets)
            fail($sformatf("a beat was on offer as rst_fab_n ended after %0d of %0d resets",
                           fab_release_offers, fab_resets));
    endtask

    // ------------------------------------------------------------------------
    // Refinement off
    // ------------------------------------------------------------------------

    // The refinement tests run their steps from one process of their own,
    // for the same reason as settle_shared.
    event steps_request;
    event steps_done;

    always begin
        @(steps_request);
        run_zero_steps();
        -> steps_done;
    end

    task automatic run_steps_shared();
        -> steps_request;
        @(steps_done);
    endtask

    // Release 1.5 as the reference, which ignores bit 32
    function automatic void refine_reference(int mode);
        release_model = new(REACH, 1'b1, 1'b0);
        release_mode  = mode;
        release_bit   = 32;
        release_name  = "release 1.5";
    endfunction

    function automatic void bias_last(int bias);
        zero_steps[zero_steps.size() - 1].bias = bias;
    endfunction

    // A frame with bit 32 given for each pass
    function automatic void refine_frame(bit first, bit second, bit rule = 1'b0);
        add_step(1'b0, rule);
        refine_bit(first);
        add_step(1'b1, rule);
        refine_bit(second);
    endfunction

    function automatic void require_refine_cover(bit refined = 1'b1);
        require_cover(model.plain_changed > 0, "a word changed by refinement off");
        require_cover(release_differ > 0, "a word that differs from release 1.5");
        if (refined)
            require_cover(cover_pairs[1] + cover_pairs[2] + cover_pairs[3] + cover_pairs[4] > 0,
                          "a refined word");
    endfunction

    // Bit 32 set in pass two of frames at every bias rank, reach and width,
    // and at random in pass one, where it changes nothing
    task automatic test_refine_on();
        refine_reference(RELEASE_COUNT);
        ready_per_mille = 900;
        gap_per_mille   = 50;

        // Every bias rank
        for (int bias = 0; bias < 8; bias++) begin
            zero_frame((bias % 2 == 0) ? SCENE_PLAIN : SCENE_TAIL, random_range(40, 200),
                       random_range(3, 5), random_range(2, REACH));
            refine_frame(chance(500), 1'b1);
            bias_last(bias);
            expect_status(1'b0, 1'b0);
        end

        // Full width at the largest reach, and reach 1
        zero_frame(SCENE_TAIL, MAX_WIDTH, 3, REACH);
        refine_frame(1'b1, 1'b1);
        zero_frame(SCENE_PLAIN, random_range(40, 80), 4, 1);
        refine_frame(1'b0, 1'b1);

        // Pass two without pass one, side words with fields out of reach
        zero_frame(SCENE_COLUMNS, random_range(30, 60), 8, 4);
        add_step(1'b0, 1'b0, 0);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        zero_steps[zero_steps.size() - 1].zero_fields = 1'b1;
        expect_status(1'b0, 1'b1);

        // Pass two repeated with the bit
        zero_frame(SCENE_TAIL, random_range(40, 120), 3, random_range(2, REACH));
        refine_frame(1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b1);

        add_step(1'b0, 1'b0, 0);
        run_steps_shared();
        require_refine_cover(1'b0);
    endtask

    // Bit 32 clear in every accepted configuration gives release 1.5's
    // words, with the zero rule and reserved bits set at random, after
    // rejected configurations with bit 32 set, and across each reset
    task automatic test_refine_clear();
        refine_reference(RELEASE_EQUAL);
        ready_per_mille = 900;
        gap_per_mille   = 50;

        // Whole frames, the zero rule at random
        for (int frame = 0; frame < 4; frame++) begin
            zero_frame((frame % 2 == 0) ? SCENE_TAIL : SCENE_ROWS, random_range(40, 300), 3,
                       random_range(2, REACH));
            refine_frame(1'b0, 1'b0, chance(500));
            zero_steps[zero_steps.size() - 1].reserved = 1'b1;
        end

        // Rejected with bit 32 set, alone, twice and mid-row
        zero_frame(SCENE_TAIL, random_range(40, 120), 3, random_range(4, 20));
        add_rejected(1'b0, 1'b0, 1);
        refine_bit(1'b1);
        add_rejected(1'b1, 1'b0);
        refine_bit(1'b1);
        add_step(1'b0, 1'b0);
        add_rejected(1'b1, 1'b1);
        refine_bit(1'b1);
        add_step(1'b1, 1'b0);
        add_step(1'b1, 1'b0, 1, part_row());
        add_rejected(1'b1, 1'b0, 1);
        refine_bit(1'b1);

        // Each reset in mid-pass
        add_step(1'b0, 1'b0);
        reset_after(RESET_FAB, zero_width + random_range(1, zero_width));
        add_step(1'b1, 1'b0);
        reset_after(RESET_PIX, random_range(10, 2 * zero_width));
        add_step(1'b1, 1'b0);
        reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
        add_step(1'b0, 1'b0);
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0, 0);
        run_steps_shared();

        require_cover(release_compared > 0, "a word compared with release 1.5");
        require_cover(cover_pairs[1] + cover_pairs[2] + cover_pairs[3] + cover_pairs[4] > 0,
                      "a refined word");
        if (model.plain_filled != 0)
            fail("refinement was off with bit 32 clear");
    endtask

    // The bit changed between the passes of a frame and from one pass to
    // the next, each configuration beat straight behind the last pixels of
    // the pass before, whose planar tail is then still in the pipeline
    task automatic test_refine_switch();
        int width;
        refine_reference(RELEASE_COUNT);
        ready_per_mille = 950;
        gap_per_mille   = 20;
        width = random_range(60, 200);

        // Set in pass one only, then in pass two only
        zero_frame(SCENE_TAIL, width, 4, random_range(4, REACH));
        refine_frame(1'b1, 1'b0);
        expect_status(1'b0, 1'b0);
        refine_frame(1'b0, 1'b1);
        expect_status(1'b0, 1'b0);

        // Next frames, their pass one without and with the bit
        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
        refine_frame(1'b0, 1'b0);
        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
        refine_frame(1'b1, 1'b1);
        zero_frame(SCENE_TAIL, random_range(60, 200), 4, random_range(4, REACH));
        refine_frame(1'b0, 1'b0);

        // Pass two repeated, the bit toggled each time
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        expect_status(1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);

        // Mid-frame after a complete row, then mid-row
        add_step(1'b1, 1'b0, 2);
        add_step(1'b1, 1'b0, 2);
        refine_bit(1'b1);
        add_step(1'b1, 1'b0, 1, part_row());
        add_step(1'b1, 1'b0, 1, part_row());
        refine_bit(1'b1);
        add_step(1'b1, 1'b0);

        // Random bits over whole frames
        for (int frame = 0; frame < 3; frame++) begin
            zero_frame(SCENE_TAIL, random_range(40, 160), 4, random_range(2, REACH));
            refine_frame(chance(500), chance(500));
        end
        add_step(1'b0, 1'b0, 0);
        refine_bit(1'b1);
        run_steps_shared();
        require_refine_cover();
    endtask

    // Rejected configurations with and without bit 32, between passes with
    // and without it
    task automatic test_refine_reject();
        refine_reference(RELEASE_COUNT);
        ready_per_mille = 900;
        gap_per_mille   = 50;
        zero_frame(SCENE_TAIL, random_range(60, 160), 3, random_range(4, REACH));

        // Rejected with the bit, then accepted without it
        refine_frame(1'b0, 1'b0);
        add_rejected(1'b1, 1'b0, 1);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        expect_status(1'b0, 1'b1, 1'b0, 1'b0);

        // Rejected without the bit, then accepted with it
        add_rejected(1'b1, 1'b0, 1);
        expect_status(1'b0, 1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b1, 1'b0, 1'b0);

        // With the bit in force, rejected without it and with it, then a
        // frame with the bit in pass one only
        add_rejected(1'b1, 1'b0);
        expect_status(1'b0, 1'b0, 1'b1);
        add_rejected(1'b1, 1'b0, 1);
        refine_bit(1'b1);
        add_step(1'b0, 1'b0);
        refine_bit(1'b1);
        add_step(1'b1, 1'b0);
        expect_status(1'b0, 1'b0);

        // Rejected mid-row with the bit, after a pass with it
        add_step(1'b1, 1'b0, 1, part_row());
        refine_bit(1'b1);
        add_rejected(1'b1, 1'b0, 1);
        refine_bit(1'b1);
        add_step(1'b1, 1'b0);

        // Rejected mid-row without the bit, then a pass with it, rejected
        // with the bit
        add_step(1'b1, 1'b0, 1, part_row());
        add_rejected(1'b0, 1'b0);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        add_rejected(1'b0, 1'b0);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b0, 1'b1);
        add_step(1'b0, 1'b0, 0);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
        run_steps_shared();
        require_refine_cover();
    endtask

    // Each reset with the bit in force, mid-pass and between frames, and
    // then a configuration without it
    task automatic test_refine_resets();
        ready_per_mille = 800;
        gap_per_mille   = 100;
        refine_reference(RELEASE_COUNT);
        for (int round = 0; round < 2; round++) begin

            // rst_pix_n alone in pass two, a pass two without the bit offered
            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
            refine_frame(1'b0, 1'b1);
            reset_after(RESET_PIX, random_range(10, 2 * zero_width));
            add_step(1'b1, 1'b0);
            expect_status(1'b0, 1'b1, 1'b0, 1'b0);

            // rst_pix_n alone after the last beat of a frame, the next pass
            // one without the bit offered
            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
            refine_frame(1'b1, 1'b1);
            reset_after(RESET_PIX, 3 * zero_width + 1);
            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
            refine_frame(1'b0, 1'b0);
            expect_status(1'b0, 1'b0);

            // rst_pix_n alone in pass two with the bit, a pixel offered
            refine_frame(1'b1, 1'b1);
            reset_after(RESET_PIX_PIXEL, random_range(10, 2 * zero_width));
            refine_frame(1'b0, 1'b0);
            expect_status(1'b0, 1'b0);

            // rst_pix_n alone in pass one with the bit, then a pass two
            // without it
            add_step(1'b0, 1'b0);
            refine_bit(1'b1);
            reset_after(RESET_PIX, random_range(10, 2 * zero_width));
            add_step(1'b1, 1'b0);
            expect_status(1'b0, 1'b1, 1'b0, 1'b0);

            // rst_fab_n alone in pass two, which keeps the bit
            zero_frame(SCENE_TAIL, random_range(120, 220), 3, random_range(4, 40));
            refine_frame(1'b0, 1'b1);
            reset_after(RESET_FAB, random_range(20, 2 * zero_width));

            // Both in pass two, a pass one without the bit offered
            zero_frame(SCENE_TAIL, random_range(40, 110), 3, random_range(2, REACH));
            refine_frame(1'b0, 1'b1);
            reset_after(RESET_BOTH, random_range(10, 2 * zero_width));
            refine_frame(1'b0, 1'b0);
            expect_status(1'b0, 1'b0);
        end
        add_step(1'b0, 1'b0, 0);
        run_steps_shared();
        require_refine_cover();
    endtask

    // The zero rule and refinement off together and apart, in both passes
    task automatic test_refine_zero();
        int reach;
        refine_reference(RELEASE_COUNT);
        ready_per_mille = 900;
        gap_per_mille   = 50;

        // Each scene twice, with each value of bit 31 and of bit 32
        for (int frame = 0; frame < 8; frame++) begin
            reach = random_range(3, 10);
            case (frame % 4)
                0:       zero_frame(SCENE_ROWS, random_range(60, 200), 4, random_range(2, 12));
                1:       zero_frame(SCENE_COLUMNS, random_range(40, 90), 3 * reach + 2, reach);
                2:       zero_frame(SCENE_SPARSE, random_range(70, 100), REACH + 3, REACH);
                default: zero_frame(SCENE_BITS, 48, 3, random_range(2, 6));
            endcase
            refine_frame(chance(500), frame[1] ^ frame[2], frame[0] ^ frame[2]);
        end

        // The rule in one pass only
        zero_frame(SCENE_PLAIN, random_range(60, 160), 4, random_range(2, REACH));
        add_step(1'b0, 1'b1);
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        expect_status(1'b1, 1'b1);
        add_step(1'b0, 1'b0);
        add_step(1'b1, 1'b1);
        refine_bit(1'b1);
        expect_status(1'b0, 1'b1);
        add_step(1'b0, 1'b0, 0);
        run_steps_shared();
        require_refine_cover();
        require_cover(model.plain_zero > 0, "a zero pixel filled without refinement");
        require_cover(model.zero_filled > model.plain_zero, "a zero pixel refined");
    endtask

    // Source gaps and egress stalls, across row ends and every change of
    // the bit
    task automatic test_refine_stalls();
        refine_reference(RELEASE_COUNT);
        gap_per_mille    = 300;
        ready_per_mille  = 600;
        stall_per_mille  = 500;
        stall_length_max = 400;
        for (int frame = 0; frame < 4; frame++) begin
            zero_frame(SCENE_TAIL, (frame % 2 == 0) ? random_range(150, 260) : random_range(60, 120),
                       4, random_range(16, REACH));
            refine_frame(frame[0], frame[1] ^ frame[0]);
        end
        add_step(1'b1, 1'b0);
        refine_bit(1'b1);
        add_step(1'b0, 1'b0, 0);
        run_steps_shared();
        require_refine_cover();
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    task automatic run_watchdog();
        longint seen;
        int     idle;
        seen = -1;
        idle = 0;
        forever begin
            repeat (1000) @(posedge clk_pix);
            if (progress == seen)
                idle++;
            else
                idle = 0;
            seen = progress;
            if (idle >= 20 || pix_cycle > 400000) begin
                fail($sformatf("watchdog: %0d beats queued, %0d words expected, nothing moved for %0d cycles",
                               beat_queue.size(), expected_queue.size(), idle * 1000));
                finish_run();
            end
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", frames));
        void'($value$plusargs("period_ns=%f", pix_period));
        rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
        if (rng_state == 0)
            rng_state = 1;
        repeat (8) void'(random_word());
        fab_phase = real'(random_range(0, 1110)) / 100.0;
        model     = new(REACH);

        // The zero tests' reference takes bit 32 as the unit does, so that
        // the two can differ in bit 31 alone.
        release_model = new(REACH, 1'b0, 1'b1);
        $display("RUN test=%s seed=%0d clk_pix %0.3f ns clk_fab %0.2f ns phase %0.2f ns",
                 test_name, seed, pix_period, FAB_PERIOD, fab_phase);

        fork
            run_pix_clock();
            run_fab_clock();
            run_ingress();
            run_egress();
            run_watchdog();
        join_none

        test_mode = (test_name == "testmode");

        // Both resets from the start, released at different times
        #0.5;
        rst_pix_n = 1'b0;
        rst_fab_n = 1'b0;
        #(real'(RESET_CYCLES + 4) * FAB_PERIOD + 0.05);
        fab_release_point();
        rst_fab_n = 1'b1;
        #(real'(RESET_CYCLES + 4) * pix_period);
        pix_release_point();
        rst_pix_n        = 1'b1;
        recovery_pending = 1'b1;
        recovery_edges   = 0;
        recovery_limit   = 2 * RECOVERY_LIMIT;

        case (test_name)
            "workload": test_workload();
            "stalls":   test_stalls();
            "edges":    test_edges();
            "config":   test_config();
            "resets":   test_resets();
            "testmode": test_testmode();
            "zero_edges":  test_zero_edges();
            "zero_clear":  test_zero_clear();
            "zero_switch": test_zero_switch();
            "zero_resets": test_zero_resets();
            "refine_on":     test_refine_on();
            "refine_clear":  test_refine_clear();
            "refine_switch": test_refine_switch();
            "refine_reject": test_refine_reject();
            "refine_resets": test_refine_resets();
            "refine_zero":   test_refine_zero();
            "refine_stalls": test_refine_stalls();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        end_run();
    end

endmodule
