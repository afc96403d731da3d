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

    // ========================================================================
    // Beats
    // ========================================================================

    function automatic logic [127:0] config_data(int width, int height, int reach, int bias,
                                                 bit pass, bit reserved);
        logic [127:0] data;
        data        = reserved ? random_beat() : '0;
        data[9:0]   = width[9:0];
        data[19:10] = height[9:0];
        data[26:20] = reach[6:0];
        data[29:27] = bias[2:0];
        data[30]    = pass;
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
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        end_run();
    end

endmodule
