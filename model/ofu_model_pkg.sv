// ============================================================================
// ofu_model_pkg.sv           bit-exact reference model of the unit
// ============================================================================

package ofu_model_pkg;

    // ------------------------------------------------------------------------
    // Limits and field positions
    // ------------------------------------------------------------------------

    localparam int unsigned MAX_WIDTH  = 960;
    localparam int unsigned MAX_HEIGHT = 540;

    localparam int unsigned DIR_N  = 0;
    localparam int unsigned DIR_NE = 1;
    localparam int unsigned DIR_E  = 2;
    localparam int unsigned DIR_SE = 3;
    localparam int unsigned DIR_S  = 4;
    localparam int unsigned DIR_SW = 5;
    localparam int unsigned DIR_W  = 6;
    localparam int unsigned DIR_NW = 7;

    class ofu_model;

        // --------------------------------------------------------------------
        // Output
        // --------------------------------------------------------------------

        logic [97:0] expected[$];

        // --------------------------------------------------------------------
        // Configuration in force
        // --------------------------------------------------------------------

        int unsigned reach_max;
        bit          configured;
        int unsigned width;
        int unsigned height;
        int unsigned reach;
        int unsigned bias;
        bit          pass;
        bit          zero_rule;
        bit          refine_off;

        // Cleared, the model ignores configuration bit 31 as release 1.2 did
        bit          rule_supported;

        // Cleared, the model ignores configuration bit 32 as release 1.5 did
        bit          refine_supported;

        // --------------------------------------------------------------------
        // Position
        // --------------------------------------------------------------------

        int unsigned row_index;
        bit          discarding;
        logic [19:0] row_pixel[$];
        logic [95:0] row_side[$];
        bit          row_zero[$];

        // Candidate words of the row above, per column, for the ray that
        // starts at that column of the row above.
        logic [31:0] vertical_state[MAX_WIDTH];
        logic [31:0] left_state[MAX_WIDTH];
        logic [31:0] right_state[MAX_WIDTH];

        // --------------------------------------------------------------------
        // Period counters and flags
        // --------------------------------------------------------------------

        int unsigned pixels;
        int unsigned holes;
        int unsigned unfilled;
        int unsigned lost;
        bit          short_row;
        bit          long_row;
        bit          dropped;

        // --------------------------------------------------------------------
        // Zero-rule holes seen, for coverage
        // --------------------------------------------------------------------

        int unsigned zero_holes;
        int unsigned zero_filled;
        int unsigned zero_unfilled;

        // --------------------------------------------------------------------
        // Holes filled without refinement, for coverage
        // --------------------------------------------------------------------

        int unsigned plain_filled;
        int unsigned plain_changed;
        int unsigned plain_zero;

        function new(int unsigned reach_max = 64, bit rule_supported = 1'b1,
                     bit refine_supported = 1'b1);
            this.reach_max        = reach_max;
            this.rule_supported   = rule_supported;
            this.refine_supported = refine_supported;
            zero_holes            = 0;
            zero_filled           = 0;
            zero_unfilled         = 0;
            plain_filled          = 0;
            plain_changed         = 0;
            plain_zero            = 0;
            reset_pix();
        endfunction

        // The expected queue is left alone, because the words already in it
        // may have reached the egress before the reset. The testbench trims it.
        function void reset_pix();
            configured = 1'b0;
            width      = 0;
            height     = 0;
            reach      = 0;
            bias       = 0;
            pass       = 1'b0;
            zero_rule  = 1'b0;
            refine_off = 1'b0;
            row_index  = 0;
            discarding = 1'b0;
            row_pixel.delete();
            row_side.delete();
            row_zero.delete();
            forget_trackers();
            clear_period();
        endfunction

        // The lost count is held on the pixel side, so it is cleared by
        // rst_pix_n like the other counters.
        function void add_lost(int unsigned n);
            longint unsigned total;
            total = longint'(lost) + longint'(n);
            lost  = (total > 65535) ? 65535 : int'(total);
        endfunction

        function void push_beat(logic [127:0] data, bit last, bit user);
            if (user)
                take_configuration(data);
            else
                take_pixel(data, last);
        endfunction

        // --------------------------------------------------------------------
        // Parser
        // --------------------------------------------------------------------

        // Beats discarded after a long row count under the long row flag
        // only, not under dropped, also when the long row was the last one.
        protected function void take_pixel(logic [127:0] data, bit last);
            logic [19:0] pixel;
            bit          zero;

            if (!configured) begin
                dropped = 1'b1;
                return;
            end

            if (discarding) begin
                if (last)
                    discarding = 1'b0;
                return;
            end

            if (row_index >= height) begin
                dropped = 1'b1;
                return;
            end

            // Zero rule
            // The valid bit is cleared on entry, so the hole count, every
            // ray and the unfilled pass two word all see a hole.
            pixel = data[19:0];
            zero  = zero_rule && pixel[11] && pixel[10:0] == 11'd0;
            if (zero) begin
                pixel[11] = 1'b0;
                zero_holes++;
            end

            row_pixel.push_back(pixel);
            row_side.push_back(data[115:20]);
            row_zero.push_back(zero);

            if (row_pixel.size() == width) begin
                if (!last) begin
                    long_row   = 1'b1;
                    discarding = 1'b1;
                end
                finish_row();
            end else if (last) begin
                short_row = 1'b1;
                pad_row();
                finish_row();
            end
        endfunction

        // Every accepted configuration starts a new pass at row 0, also when
        // it repeats the pass in force. A configuration also ends the discard
        // of a long row, because that row belongs to the configuration before.
        // A rejected configuration never sets no pass one, whatever its pass
        // bit, because no pass two follows it.
        protected function void take_configuration(logic [127:0] data);
            int unsigned new_width;
            int unsigned new_height;
            int unsigned new_reach;
            bit          new_rule;
            bit          accepted;
            bit          complete_pass_one;

            if (configured && row_pixel.size() != 0) begin
                short_row = 1'b1;
                pad_row();
                finish_row();
            end

            new_width  = 32'(data[9:0]);
            new_height = 32'(data[19:10]);
            new_reach  = 32'(data[26:20]);
            new_rule   = rule_supported && data[31];
            accepted   = new_width >= 1 && new_width <= MAX_WIDTH &&
                         new_height >= 1 && new_height <= MAX_HEIGHT &&
                         new_reach >= 1 && new_reach <= reach_max;

            complete_pass_one = configured && !pass && row_index == height &&
                                width == new_width && height == new_height &&
                                zero_rule == new_rule;

            write_status(!accepted, accepted && data[30] && !complete_pass_one);
            clear_period();

            configured = accepted;
            width      = accepted ? new_width  : 0;
            height     = accepted ? new_height : 0;
            reach      = accepted ? new_reach  : 0;
            bias       = accepted ? int'(data[29:27]) : 0;
            pass       = accepted ? data[30] : 1'b0;
            zero_rule  = accepted && new_rule;
            refine_off = accepted && refine_supported && data[32];
            row_index  = 0;
            discarding = 1'b0;
            row_pixel.delete();
            row_side.delete();
            row_zero.delete();
            forget_trackers();
        endfunction

        protected function void pad_row();
            while (row_pixel.size() < width) begin
                row_pixel.push_back('0);
                row_side.push_back('0);
                row_zero.push_back(1'b0);
            end
        endfunction

        // --------------------------------------------------------------------
        // Row processing
        // --------------------------------------------------------------------

        protected function void finish_row();
            logic [95:0] word;

            // Keep fill_pixel free of side effects. Verilator 5.046 turned
            // this if-else into a select and ran fill_pixel in pass one too.
            for (int c = 0; c < int'(width); c++) begin
                if (pass)
                    word = fill_pixel(c, refine_off);
                else
                    word = {right_candidate(c), left_candidate(c), vertical_candidate(c)};

                expected.push_back({1'b0, c == int'(width) - 1, word});
                pixels++;
                if (!row_pixel[c][11])
                    holes++;
                if (pass && !word[11])
                    unfilled++;
                if (pass && row_zero[c]) begin
                    if (word[20])
                        zero_filled++;
                    else
                        zero_unfilled++;
                end
                if (pass && refine_off && word[20]) begin
                    plain_filled++;
                    if (fill_pixel(c, 1'b0) !== word)
                        plain_changed++;
                    if (row_zero[c])
                        plain_zero++;
                end
            end

            update_trackers();
            row_pixel.delete();
            row_side.delete();
            row_zero.delete();
            row_index++;
        endfunction

        // --------------------------------------------------------------------
        // Vertical and diagonal trackers
        // --------------------------------------------------------------------

        // Forgetting the state at the start of a pass is the first-row rule.
        protected function void forget_trackers();
            for (int x = 0; x < int'(MAX_WIDTH); x++) begin
                vertical_state[x] = '0;
                left_state[x]     = '0;
                right_state[x]    = '0;
            end
        endfunction

        protected function logic [31:0] vertical_candidate(int c);
            return vertical_state[c];
        endfunction

        protected function logic [31:0] left_candidate(int c);
            if (c == 0)
                return '0;
            return left_state[c - 1];
        endfunction

        protected function logic [31:0] right_candidate(int c);
            if (c == int'(width) - 1)
                return '0;
            return right_state[c + 1];
        endfunction

        // A candidate one row further away, absent once it passes the reach.
        protected function logic [31:0] aged(logic [31:0] candidate);
            if (!candidate[26] || int'(candidate[25:19]) >= int'(reach))
                return '0;
            candidate[25:19] = candidate[25:19] + 7'd1;
            return candidate;
        endfunction

        protected function void update_trackers();
            logic [31:0] vertical_next[MAX_WIDTH];
            logic [31:0] left_next[MAX_WIDTH];
            logic [31:0] right_next[MAX_WIDTH];
            logic [31:0] own;

            for (int x = 0; x < int'(width); x++) begin
                own = make_candidate(row_pixel[x], 1);
                if (row_pixel[x][11]) begin
                    vertical_next[x] = own;
                    left_next[x]     = own;
                    right_next[x]    = own;
                end else begin
                    vertical_next[x] = aged(vertical_state[x]);
                    left_next[x]     = (x == 0) ? '0 : aged(left_state[x - 1]);
                    right_next[x]    = (x == int'(width) - 1) ? '0 : aged(right_state[x + 1]);
                end
            end

            for (int x = 0; x < int'(width); x++) begin
                vertical_state[x] = vertical_next[x];
                left_state[x]     = left_next[x];
                right_state[x]    = right_next[x];
            end
        endfunction

        protected function logic [31:0] make_candidate(logic [19:0] pixel, int unsigned distance);
            logic [31:0] candidate;
            candidate        = '0;
            candidate[10:0]  = pixel[10:0];
            candidate[18:11] = pixel[19:12];
            candidate[25:19] = distance[6:0];
            candidate[26]    = 1'b1;
            return candidate;
        endfunction

        // --------------------------------------------------------------------
        // West and east search
        // --------------------------------------------------------------------

        // Only the valid bit of the beat makes a candidate. A hole filled
        // earlier in the row is never one.

        protected function logic [31:0] west_candidate(int c);
            for (int j = 1; j <= int'(reach) && c - j >= 0; j++)
                if (row_pixel[c - j][11])
                    return make_candidate(row_pixel[c - j], j);
            return '0;
        endfunction

        protected function logic [31:0] east_candidate(int c);
            for (int j = 1; j <= int'(reach) && c + j <= int'(width) - 1; j++)
                if (row_pixel[c + j][11])
                    return make_candidate(row_pixel[c + j], j);
            return '0;
        endfunction

        // --------------------------------------------------------------------
        // Pass two: selector and refiner
        // --------------------------------------------------------------------

        // A side word field counts only with its present bit set and a
        // distance of 1 to reach, which keeps the refiner in its widths.
        protected function logic [31:0] side_candidate(logic [31:0] field);
            int unsigned distance;
            distance = 32'(field[25:19]);
            if (field[26] && distance >= 1 && distance <= reach)
                return field;
            return '0;
        endfunction

        // With plain set every filled hole takes the chosen disparity, as
        // configuration bit 32 asks.
        protected function logic [95:0] fill_pixel(int c, bit plain);
            logic [19:0] pixel;
            logic [95:0] side;
            logic [31:0] candidate[8];
            int unsigned order[$];
            int unsigned n;
            int unsigned chosen;
            logic [7:0]  segment;
            longint unsigned sum;
            int unsigned pairs;
            longint unsigned disparity;
            logic [95:0] word;

            pixel = row_pixel[c];
            side  = row_side[c];

            if (pixel[11])
                return {76'b0, pixel};

            candidate[DIR_N]  = vertical_candidate(c);
            candidate[DIR_NE] = right_candidate(c);
            candidate[DIR_E]  = east_candidate(c);
            candidate[DIR_SE] = side_candidate(side[95:64]);
            candidate[DIR_S]  = side_candidate(side[31:0]);
            candidate[DIR_SW] = side_candidate(side[63:32]);
            candidate[DIR_W]  = west_candidate(c);
            candidate[DIR_NW] = left_candidate(c);

            // Rank by disparity, then index
            for (int unsigned i = 0; i < 8; i++) begin
                int position;
                if (!candidate[i][26])
                    continue;
                position = order.size();
                for (int k = 0; k < order.size(); k++) begin
                    if (candidate[i][10:0] < candidate[order[k]][10:0]) begin
                        position = k;
                        break;
                    end
                end
                order.insert(position, i);
            end

            n = order.size();
            if (n == 0)
                return {76'b0, pixel};
            chosen  = order[(bias < n - 1) ? bias : n - 1];
            segment = candidate[chosen][18:11];

            // Opposite pairs in the segment
            sum   = 0;
            pairs = 0;
            for (int unsigned a = 0; a < 4; a++) begin
                logic [31:0] first;
                logic [31:0] second;
                first  = candidate[a];
                second = candidate[a + 4];
                if (first[26] && second[26] && first[18:11] == segment && second[18:11] == segment) begin
                    sum += pair_value(first, second);
                    pairs++;
                end
            end

            if (plain)
                pairs = 0;

            if (pairs == 0)
                disparity = 64'(candidate[chosen][10:0]);
            else
                disparity = average(sum, pairs);

            word         = '0;
            word[10:0]   = disparity[10:0];
            word[11]     = 1'b1;
            word[19:12]  = segment;
            word[20]     = 1'b1;
            word[23:21]  = pairs[2:0];
            word[27:24]  = n[3:0];
            word[30:28]  = chosen[2:0];
            return word;
        endfunction

        protected function longint unsigned pair_value(logic [31:0] first, logic [31:0] second);
            longint unsigned d_a;
            longint unsigned d_b;
            longint unsigned t_a;
            longint unsigned t_b;
            longint unsigned s;
            longint unsigned recip;
            d_a   = 64'(first[10:0]);
            d_b   = 64'(second[10:0]);
            t_a   = 64'(first[25:19]);
            t_b   = 64'(second[25:19]);
            s     = t_a + t_b;
            recip = (65536 + s / 2) / s;
            return ((d_a * t_b + d_b * t_a) * recip + 32768) / 65536;
        endfunction

        protected function longint unsigned average(longint unsigned sum, int unsigned pairs);
            longint unsigned recip;
            longint unsigned result;
            case (pairs)
                1:       recip = 65536;
                2:       recip = 32768;
                3:       recip = 21845;
                default: recip = 16384;
            endcase
            result = (sum * recip + 32768) / 65536;
            return (result > 2047) ? 2047 : result;
        endfunction

        // --------------------------------------------------------------------
        // Status word
        // --------------------------------------------------------------------

        // The pass and zero rule fields of an unconfigured period are 0. The
        // incomplete flag follows the row count after any padding, so a
        // configuration in the last row of a pass sets short row without
        // incomplete.
        protected function void write_status(bit rejected, bit no_pass_one);
            logic [95:0] word;
            word        = '0;
            word[19:0]  = pixels[19:0];
            word[39:20] = holes[19:0];
            word[59:40] = unfilled[19:0];
            word[75:60] = lost[15:0];
            word[85:76] = row_index[9:0];
            word[86]    = configured && pass;
            word[87]    = configured;
            word[88]    = short_row;
            word[89]    = long_row;
            word[90]    = configured && row_index < height;
            word[91]    = dropped;
            word[92]    = rejected;
            word[93]    = no_pass_one;
            word[94]    = configured && zero_rule;
            expected.push_back({1'b1, 1'b1, word});
        endfunction

        protected function void clear_period();
            pixels    = 0;
            holes     = 0;
            unfilled  = 0;
            lost      = 0;
            short_row = 1'b0;
            long_row  = 1'b0;
            dropped   = 1'b0;
        endfunction

    endclass

endpackage
