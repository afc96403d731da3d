// ============================================================================
// model_cases_tb.sv          hand-worked directed cases for the model
// ============================================================================

module model_cases_tb;

    import ofu_model_pkg::*;

    int passed;
    int failed;

    // ------------------------------------------------------------------------
    // Beat and word builders
    // ------------------------------------------------------------------------

    function automatic logic [127:0] pixel(int disparity, bit valid, int label,
                                           logic [31:0] south = '0,
                                           logic [31:0] south_west = '0,
                                           logic [31:0] south_east = '0);
        logic [127:0] beat;
        beat          = '0;
        beat[10:0]    = disparity[10:0];
        beat[11]      = valid;
        beat[19:12]   = label[7:0];
        beat[51:20]   = south;
        beat[83:52]   = south_west;
        beat[115:84]  = south_east;
        return beat;
    endfunction

    function automatic logic [127:0] configuration(int width, int height, int reach, int bias, bit pass);
        logic [127:0] beat;
        beat        = '0;
        beat[9:0]   = width[9:0];
        beat[19:10] = height[9:0];
        beat[26:20] = reach[6:0];
        beat[29:27] = bias[2:0];
        beat[30]    = pass;
        return beat;
    endfunction

    function automatic logic [31:0] cand(int disparity, int label, int distance);
        return {5'b0, 1'b1, distance[6:0], label[7:0], disparity[10:0]};
    endfunction

    function automatic logic [97:0] side_word(logic [31:0] south, logic [31:0] south_west,
                                              logic [31:0] south_east, bit last);
        return {1'b0, last, south_east, south_west, south};
    endfunction

    function automatic logic [97:0] unchanged(int disparity, bit valid, int label, bit last);
        return {1'b0, last, 76'b0, label[7:0], valid, disparity[10:0]};
    endfunction

    function automatic logic [97:0] filled(int disparity, int label, int pairs, int count,
                                           int direction, bit last);
        return {1'b0, last, 65'b0, direction[2:0], count[3:0], pairs[2:0], 1'b1,
                label[7:0], 1'b1, disparity[10:0]};
    endfunction

    typedef struct {
        int pixels;
        int holes;
        int unfilled;
        int lost;
        int rows;
        bit pass;
        bit configured;
        bit short_row;
        bit long_row;
        bit incomplete;
        bit dropped;
        bit rejected;
        bit no_pass_one;
    } status_t;

    function automatic logic [97:0] status(status_t s);
        logic [95:0] word;
        word        = '0;
        word[19:0]  = s.pixels[19:0];
        word[39:20] = s.holes[19:0];
        word[59:40] = s.unfilled[19:0];
        word[75:60] = s.lost[15:0];
        word[85:76] = s.rows[9:0];
        word[86]    = s.pass;
        word[87]    = s.configured;
        word[88]    = s.short_row;
        word[89]    = s.long_row;
        word[90]    = s.incomplete;
        word[91]    = s.dropped;
        word[92]    = s.rejected;
        word[93]    = s.no_pass_one;
        return {2'b11, word};
    endfunction

    function automatic status_t empty_status();
        status_t s;
        s = '{default: 0};
        return s;
    endfunction

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    task automatic check(string name, ofu_model model, logic [97:0] want[$]);
        int errors;
        errors = 0;
        if (model.expected.size() != want.size()) begin
            $display("%s: %0d words, %0d expected", name, model.expected.size(), want.size());
            errors++;
        end
        for (int i = 0; i < want.size() && i < model.expected.size(); i++) begin
            if (model.expected[i] !== want[i]) begin
                $display("%s: word %0d is %h, expected %h", name, i, model.expected[i], want[i]);
                errors++;
            end
        end
        if (errors == 0) begin
            $display("PASS %s", name);
            passed++;
        end else begin
            $display("FAIL %s", name);
            failed++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 1: pass one, diagonals at the first and last columns, reach cap
    // ------------------------------------------------------------------------

    task automatic case_pass_one_diagonals();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(4, 4, 2, 1, 0), 0, 1);
        want.push_back(status(empty_status()));

        model.push_beat(pixel(100, 1, 1), 0, 0);
        model.push_beat(pixel(200, 1, 2), 0, 0);
        model.push_beat(pixel(0, 0, 0), 0, 0);
        model.push_beat(pixel(300, 1, 3), 1, 0);
        for (int c = 0; c < 4; c++)
            want.push_back(side_word('0, '0, '0, c == 3));

        for (int r = 1; r < 4; r++)
            for (int c = 0; c < 4; c++)
                model.push_beat(pixel(0, 0, 0), c == 3, 0);

        want.push_back(side_word(cand(100, 1, 1), '0, cand(200, 2, 1), 0));
        want.push_back(side_word(cand(200, 2, 1), cand(100, 1, 1), '0, 0));
        want.push_back(side_word('0, cand(200, 2, 1), cand(300, 3, 1), 0));
        want.push_back(side_word(cand(300, 3, 1), '0, '0, 1));

        want.push_back(side_word(cand(100, 1, 2), '0, '0, 0));
        want.push_back(side_word(cand(200, 2, 2), '0, cand(300, 3, 2), 0));
        want.push_back(side_word('0, cand(100, 1, 2), '0, 0));
        want.push_back(side_word(cand(300, 3, 2), cand(200, 2, 2), '0, 1));

        for (int c = 0; c < 4; c++)
            want.push_back(side_word('0, '0, '0, c == 3));

        model.push_beat(pixel(5, 1, 5), 1, 0);
        model.push_beat(configuration(4, 4, 2, 1, 1), 0, 1);
        s            = empty_status();
        s.pixels     = 16;
        s.holes      = 13;
        s.rows       = 4;
        s.configured = 1;
        s.dropped    = 1;
        want.push_back(status(s));

        check("pass one diagonals at first and last columns", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 2: refiner with three pairs
    // ------------------------------------------------------------------------

    task automatic case_refiner_three_pairs();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(3, 2, 2, 1, 1), 0, 1);
        s             = empty_status();
        s.no_pass_one = 1;
        want.push_back(status(s));

        model.push_beat(pixel(80, 1, 5), 0, 0);
        model.push_beat(pixel(96, 1, 5), 0, 0);
        model.push_beat(pixel(120, 1, 5), 1, 0);
        want.push_back(unchanged(80, 1, 5, 0));
        want.push_back(unchanged(96, 1, 5, 0));
        want.push_back(unchanged(120, 1, 5, 1));

        // Pairs (N, S) 98, (NE, SW) 101 and (E, W) 100 give 299, averaged to 100
        model.push_beat(pixel(88, 1, 5), 0, 0);
        model.push_beat(pixel(0, 0, 0, cand(100, 5, 1), cand(64, 5, 2), cand(200, 7, 1)), 0, 0);
        model.push_beat(pixel(112, 1, 5), 1, 0);
        want.push_back(unchanged(88, 1, 5, 0));
        want.push_back(filled(100, 5, 3, 8, 7, 0));
        want.push_back(unchanged(112, 1, 5, 1));

        model.push_beat(configuration(3, 2, 2, 1, 0), 0, 1);
        s            = empty_status();
        s.pixels     = 6;
        s.holes      = 1;
        s.rows       = 2;
        s.pass       = 1;
        s.configured = 1;
        want.push_back(status(s));

        check("refiner with three pairs", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 3: ties in the selector, bias above n - 1
    // ------------------------------------------------------------------------

    task automatic case_bias_above_count();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(3, 1, 2, 7, 1), 0, 1);
        s             = empty_status();
        s.no_pass_one = 1;
        want.push_back(status(s));

        // Order E, SE, S, W by index; rank min(7, 3) takes W
        model.push_beat(pixel(50, 1, 1), 0, 0);
        model.push_beat(pixel(0, 0, 0, cand(50, 2, 1), '0, cand(50, 3, 1)), 0, 0);
        model.push_beat(pixel(50, 1, 4), 1, 0);
        want.push_back(unchanged(50, 1, 1, 0));
        want.push_back(filled(50, 1, 0, 4, 6, 0));
        want.push_back(unchanged(50, 1, 4, 1));

        model.push_beat(configuration(3, 1, 2, 7, 0), 0, 1);
        s            = empty_status();
        s.pixels     = 3;
        s.holes      = 1;
        s.rows       = 1;
        s.pass       = 1;
        s.configured = 1;
        want.push_back(status(s));

        check("bias rank above n - 1 with tied disparities", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 4: east and west at exactly reach and at reach + 1
    // ------------------------------------------------------------------------

    task automatic case_reach_edges();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(6, 1, 2, 0, 1), 0, 1);
        s             = empty_status();
        s.no_pass_one = 1;
        want.push_back(status(s));

        for (int c = 0; c < 6; c++)
            model.push_beat((c == 3) ? pixel(40, 1, 9) : pixel(0, 0, 0), c == 5, 0);
        want.push_back(unchanged(0, 0, 0, 0));
        want.push_back(filled(40, 9, 0, 1, 2, 0));
        want.push_back(filled(40, 9, 0, 1, 2, 0));
        want.push_back(unchanged(40, 1, 9, 0));
        want.push_back(filled(40, 9, 0, 1, 6, 0));
        want.push_back(filled(40, 9, 0, 1, 6, 1));

        model.push_beat(configuration(6, 1, 2, 0, 0), 0, 1);
        s            = empty_status();
        s.pixels     = 6;
        s.holes      = 5;
        s.unfilled   = 1;
        s.rows       = 1;
        s.pass       = 1;
        s.configured = 1;
        want.push_back(status(s));

        check("east and west at reach and reach + 1", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 5: short row, tie broken by index, pads in the next row
    // ------------------------------------------------------------------------

    task automatic case_short_row();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(4, 2, 2, 1, 1), 0, 1);
        s             = empty_status();
        s.no_pass_one = 1;
        want.push_back(status(s));

        // S and W tie at 60, so S ranks first and W is taken
        model.push_beat(pixel(60, 1, 2), 0, 0);
        model.push_beat(pixel(0, 0, 0, cand(60, 3, 1)), 1, 0);
        want.push_back(unchanged(60, 1, 2, 0));
        want.push_back(filled(60, 2, 0, 2, 6, 0));
        want.push_back(filled(60, 2, 0, 1, 6, 0));
        want.push_back(unchanged(0, 0, 0, 1));

        model.push_beat(pixel(0, 0, 0), 0, 0);
        model.push_beat(pixel(0, 0, 0), 0, 0);
        model.push_beat(pixel(0, 0, 0), 0, 0);
        model.push_beat(pixel(30, 1, 4), 1, 0);
        want.push_back(filled(60, 2, 0, 1, 0, 0));
        want.push_back(filled(60, 2, 0, 2, 7, 0));
        want.push_back(filled(30, 4, 0, 1, 2, 0));
        want.push_back(unchanged(30, 1, 4, 1));

        model.push_beat(configuration(4, 2, 2, 1, 0), 0, 1);
        s            = empty_status();
        s.pixels     = 8;
        s.holes      = 6;
        s.unfilled   = 1;
        s.rows       = 2;
        s.pass       = 1;
        s.configured = 1;
        s.short_row  = 1;
        want.push_back(status(s));

        check("short row padded with zero pixels", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 6: rejected configurations and dropped pixels
    // ------------------------------------------------------------------------

    task automatic case_rejected_configuration();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(2);
        model.push_beat(configuration(0, 1, 1, 0, 0), 0, 1);
        s          = empty_status();
        s.rejected = 1;
        want.push_back(status(s));

        model.push_beat(pixel(7, 1, 1), 0, 0);
        model.push_beat(pixel(8, 1, 1), 1, 0);
        model.push_beat(pixel(9, 1, 1), 1, 0);

        model.push_beat(configuration(2, 1, 1, 0, 0), 0, 1);
        s         = empty_status();
        s.dropped = 1;
        want.push_back(status(s));

        model.push_beat(pixel(7, 1, 1), 0, 0);
        model.push_beat(pixel(0, 0, 0), 1, 0);
        model.push_beat(pixel(9, 1, 1), 1, 0);
        want.push_back(side_word('0, '0, '0, 0));
        want.push_back(side_word('0, '0, '0, 1));

        // Reach 3 is above this model's REACH of 2
        model.push_beat(configuration(2, 1, 3, 0, 0), 0, 1);
        s            = empty_status();
        s.pixels     = 2;
        s.holes      = 1;
        s.rows       = 1;
        s.configured = 1;
        s.dropped    = 1;
        s.rejected   = 1;
        want.push_back(status(s));

        model.push_beat(pixel(7, 1, 1), 1, 0);
        model.push_beat(configuration(2, 1, 1, 0, 0), 0, 1);
        s         = empty_status();
        s.dropped = 1;
        want.push_back(status(s));

        check("rejected configuration followed by pixels", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 7: long row, configuration mid-row, lost words
    // ------------------------------------------------------------------------

    task automatic case_long_row_and_lost();
        ofu_model    model;
        logic [97:0] want[$];
        status_t     s;

        model = new(64);
        model.push_beat(configuration(2, 3, 1, 0, 0), 0, 1);
        want.push_back(status(empty_status()));

        model.push_beat(pixel(10, 1, 1), 0, 0);
        model.push_beat(pixel(20, 1, 2), 0, 0);
        model.push_beat(pixel(30, 1, 3), 0, 0);
        model.push_beat(pixel(40, 1, 4), 1, 0);
        want.push_back(side_word('0, '0, '0, 0));
        want.push_back(side_word('0, '0, '0, 1));

        model.push_beat(pixel(0, 0, 0), 0, 0);
        model.add_lost(5);
        model.push_beat(configuration(2, 3, 1, 0, 0), 0, 1);
        want.push_back(side_word(cand(10, 1, 1), '0, cand(20, 2, 1), 0));
        want.push_back(side_word(cand(20, 2, 1), cand(10, 1, 1), '0, 1));
        s            = empty_status();
        s.pixels     = 4;
        s.holes      = 2;
        s.lost       = 5;
        s.rows       = 2;
        s.configured = 1;
        s.short_row  = 1;
        s.long_row   = 1;
        s.incomplete = 1;
        want.push_back(status(s));

        model.add_lost(40000);
        model.add_lost(40000);
        model.push_beat(configuration(2, 3, 1, 0, 0), 0, 1);
        s            = empty_status();
        s.lost       = 65535;
        s.configured = 1;
        s.incomplete = 1;
        want.push_back(status(s));

        check("long row, configuration mid-row and lost words", model, want);
    endtask

    // ------------------------------------------------------------------------
    // Case 8: trackers against a direct ray search
    // ------------------------------------------------------------------------

    int unsigned lfsr = 32'h1234_5678;

    function automatic int unsigned next_random();
        lfsr = lfsr ^ (lfsr << 13);
        lfsr = lfsr ^ (lfsr >> 17);
        lfsr = lfsr ^ (lfsr << 5);
        return lfsr;
    endfunction

    task automatic case_random_pass_one(int width, int height, int reach, ofu_model model);
        logic [19:0] frame[$];
        logic [97:0] want[$];
        int          first;

        first = model.expected.size();
        model.push_beat(configuration(width, height, reach, 1, 0), 0, 1);
        first++;

        for (int r = 0; r < height; r++) begin
            for (int c = 0; c < width; c++) begin
                int unsigned  value;
                int unsigned  reserved;
                logic [127:0] beat;
                value    = next_random();
                reserved = next_random();
                beat     = pixel(value % 2048, (value >> 11) % 4 == 0, (value >> 13) % 256);
                beat[115:20]  = {next_random(), next_random(), next_random()};
                beat[127:116] = reserved[11:0];
                frame.push_back(beat[19:0]);
                model.push_beat(beat, c == width - 1, 0);
            end
        end

        for (int r = 0; r < height; r++) begin
            for (int c = 0; c < width; c++) begin
                logic [31:0] found[3];
                for (int ray = 0; ray < 3; ray++) begin
                    found[ray] = '0;
                    for (int j = 1; j <= reach && r - j >= 0; j++) begin
                        int x;
                        logic [19:0] other;
                        x = c + ((ray == 1) ? -j : (ray == 2) ? j : 0);
                        if (x < 0 || x > width - 1)
                            break;
                        other = frame[(r - j) * width + x];
                        if (other[11]) begin
                            found[ray] = cand(int'(other[10:0]), int'(other[19:12]), j);
                            break;
                        end
                    end
                end
                want.push_back(side_word(found[0], found[1], found[2], c == width - 1));
            end
        end

        for (int i = 0; i < want.size(); i++) begin
            if (model.expected[first + i] !== want[i]) begin
                $display("FAIL random pass one %0d x %0d reach %0d: word %0d is %h, expected %h",
                         width, height, reach, i, model.expected[first + i], want[i]);
                failed++;
                return;
            end
        end
        $display("PASS random pass one %0d x %0d reach %0d", width, height, reach);
        passed++;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        ofu_model model;

        passed = 0;
        failed = 0;

        case_pass_one_diagonals();
        case_refiner_three_pairs();
        case_bias_above_count();
        case_reach_edges();
        case_short_row();
        case_rejected_configuration();
        case_long_row_and_lost();

        // A narrower frame after a wider one must not see the older state
        model = new(64);
        case_random_pass_one(37, 20, 5, model);
        case_random_pass_one(20, 30, 7, model);
        case_random_pass_one(1, 9, 3, model);
        case_random_pass_one(960, 70, 64, model);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "model cases failed");
        $finish;
    end

endmodule
