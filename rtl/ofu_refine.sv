// ============================================================================
// ofu_refine.sv              pair interpolation and segment average
// ============================================================================

module ofu_refine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Token from the pixel path, for the pair products
    input  logic             tok_valid,
    input  logic             tok_status,
    input  logic             tok_pass,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]      tok_pixel,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0][31:0] tok_cand,

    // From the selector
    input  logic             sel_valid,
    input  logic             sel_status,
    input  logic             sel_pass,
    input  logic             sel_last,
    input  logic [19:0]      sel_info,
    input  logic [95:0]      sel_side,
    input  logic             sel_work,
    input  logic [7:0]       sel_present,
    input  logic [7:0][7:0]  sel_labels,
    input  logic             sel_found,
    input  logic [3:0]       sel_count,
    input  logic [2:0]       sel_index,
    input  logic [10:0]      sel_disparity,
    input  logic [7:0]       sel_label,

    // Configuration in force
    input  logic             refine_off,

    // Token and fill result, seven cycles after the selector
    output logic             fill_valid,
    output logic             fill_status,
    output logic             fill_pass,
    output logic             fill_last,
    output logic [19:0]      fill_info,
    output logic [95:0]      fill_side,
    output logic             fill_work,
    output logic             fill_found,
    output logic [3:0]       fill_count,
    output logic [2:0]       fill_index,
    output logic [7:0]       fill_label,
    output logic [2:0]       fill_pairs,
    output logic [10:0]      fill_disparity
);

    // ------------------------------------------------------------------------
    // Reciprocal table
    // ------------------------------------------------------------------------

    // R(s) for every 8-bit distance sum. Sums 0 and 1 only arise from a
    // malformed side word and read 0. Sums above 128 arise the same way and
    // follow the formula, so that any side word gives a defined result.
    function automatic logic [255:0][15:0] reciprocal_table();
        logic [255:0][15:0] entries;
        for (int s = 0; s < 256; s++) begin
            if (s < 2) begin
                entries[s] = '0;
            end else begin
                entries[s] = 16'((65536 + s / 2) / s);
            end
        end
        return entries;
    endfunction

    localparam logic [255:0][15:0] RECIPROCAL = reciprocal_table();

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // Stage n holds the token that left the pixel path n cycles earlier, so
    // stage 3 is the selector's output.
    logic work_in;
    logic work_1;
    logic work_2;
    logic work_4;
    logic work_5;
    logic work_6;
    logic work_7;
    logic work_8;
    logic work_9;
    logic valid_4;
    logic valid_5;
    logic valid_6;
    logic valid_7;
    logic valid_8;
    logic valid_9;
    logic side_in;
    logic side_4;
    logic side_5;
    logic side_6;
    logic side_7;
    logic side_8;
    logic side_9;

    assign work_in = tok_valid & ~tok_status & tok_pass & ~tok_pixel[11];
    assign side_in = sel_valid & ~sel_status & ~sel_pass;

    logic clk_work_1;
    logic clk_work_2;
    logic clk_work_3;
    logic clk_work_4;
    logic clk_work_5;
    logic clk_work_6;
    logic clk_work_7;
    logic clk_work_8;
    logic clk_work_9;
    logic clk_work_10;
    logic clk_info_4;
    logic clk_info_5;
    logic clk_info_6;
    logic clk_info_7;
    logic clk_info_8;
    logic clk_info_9;
    logic clk_info_10;
    logic clk_side_4;
    logic clk_side_5;
    logic clk_side_6;
    logic clk_side_7;
    logic clk_side_8;
    logic clk_side_9;
    logic clk_side_10;

    ofu_clock_gate u_gate_work_1  (.clk(clk), .enable(work_in),   .test_enable(scan_en), .gated_clk(clk_work_1));
    ofu_clock_gate u_gate_work_2  (.clk(clk), .enable(work_1),    .test_enable(scan_en), .gated_clk(clk_work_2));
    ofu_clock_gate u_gate_work_3  (.clk(clk), .enable(work_2),    .test_enable(scan_en), .gated_clk(clk_work_3));
    ofu_clock_gate u_gate_work_4  (.clk(clk), .enable(sel_work),  .test_enable(scan_en), .gated_clk(clk_work_4));
    ofu_clock_gate u_gate_work_5  (.clk(clk), .enable(work_4),    .test_enable(scan_en), .gated_clk(clk_work_5));
    ofu_clock_gate u_gate_work_6  (.clk(clk), .enable(work_5),    .test_enable(scan_en), .gated_clk(clk_work_6));
    ofu_clock_gate u_gate_work_7  (.clk(clk), .enable(work_6),    .test_enable(scan_en), .gated_clk(clk_work_7));
    ofu_clock_gate u_gate_work_8  (.clk(clk), .enable(work_7),    .test_enable(scan_en), .gated_clk(clk_work_8));
    ofu_clock_gate u_gate_work_9  (.clk(clk), .enable(work_8),    .test_enable(scan_en), .gated_clk(clk_work_9));
    ofu_clock_gate u_gate_work_10 (.clk(clk), .enable(work_9),    .test_enable(scan_en), .gated_clk(clk_work_10));
    ofu_clock_gate u_gate_info_4  (.clk(clk), .enable(sel_valid), .test_enable(scan_en), .gated_clk(clk_info_4));
    ofu_clock_gate u_gate_info_5  (.clk(clk), .enable(valid_4),   .test_enable(scan_en), .gated_clk(clk_info_5));
    ofu_clock_gate u_gate_info_6  (.clk(clk), .enable(valid_5),   .test_enable(scan_en), .gated_clk(clk_info_6));
    ofu_clock_gate u_gate_info_7  (.clk(clk), .enable(valid_6),   .test_enable(scan_en), .gated_clk(clk_info_7));
    ofu_clock_gate u_gate_info_8  (.clk(clk), .enable(valid_7),   .test_enable(scan_en), .gated_clk(clk_info_8));
    ofu_clock_gate u_gate_info_9  (.clk(clk), .enable(valid_8),   .test_enable(scan_en), .gated_clk(clk_info_9));
    ofu_clock_gate u_gate_info_10 (.clk(clk), .enable(valid_9),   .test_enable(scan_en), .gated_clk(clk_info_10));
    ofu_clock_gate u_gate_side_4  (.clk(clk), .enable(side_in),   .test_enable(scan_en), .gated_clk(clk_side_4));
    ofu_clock_gate u_gate_side_5  (.clk(clk), .enable(side_4),    .test_enable(scan_en), .gated_clk(clk_side_5));
    ofu_clock_gate u_gate_side_6  (.clk(clk), .enable(side_5),    .test_enable(scan_en), .gated_clk(clk_side_6));
    ofu_clock_gate u_gate_side_7  (.clk(clk), .enable(side_6),    .test_enable(scan_en), .gated_clk(clk_side_7));
    ofu_clock_gate u_gate_side_8  (.clk(clk), .enable(side_7),    .test_enable(scan_en), .gated_clk(clk_side_8));
    ofu_clock_gate u_gate_side_9  (.clk(clk), .enable(side_8),    .test_enable(scan_en), .gated_clk(clk_side_9));
    ofu_clock_gate u_gate_side_10 (.clk(clk), .enable(side_9),    .test_enable(scan_en), .gated_clk(clk_side_10));

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_1     <= 1'b0;
            work_2     <= 1'b0;
            work_4     <= 1'b0;
            work_5     <= 1'b0;
            work_6     <= 1'b0;
            work_7     <= 1'b0;
            work_8     <= 1'b0;
            work_9     <= 1'b0;
            fill_work  <= 1'b0;
            valid_4    <= 1'b0;
            valid_5    <= 1'b0;
            valid_6    <= 1'b0;
            valid_7    <= 1'b0;
            valid_8    <= 1'b0;
            valid_9    <= 1'b0;
            fill_valid <= 1'b0;
            side_4     <= 1'b0;
            side_5     <= 1'b0;
            side_6     <= 1'b0;
            side_7     <= 1'b0;
            side_8     <= 1'b0;
            side_9     <= 1'b0;
        end else begin
            work_1     <= work_in;
            work_2     <= work_1;
            work_4     <= sel_work;
            work_5     <= work_4;
            work_6     <= work_5;
            work_7     <= work_6;
            work_8     <= work_7;
            work_9     <= work_8;
            fill_work  <= work_9;
            valid_4    <= sel_valid;
            valid_5    <= valid_4;
            valid_6    <= valid_5;
            valid_7    <= valid_6;
            valid_8    <= valid_7;
            valid_9    <= valid_8;
            fill_valid <= valid_9;
            side_4     <= side_in;
            side_5     <= side_4;
            side_6     <= side_5;
            side_7     <= side_6;
            side_8     <= side_7;
            side_9     <= side_8;
        end
    end

    // ------------------------------------------------------------------------
    // Token fields {status, pass, last, info}
    // ------------------------------------------------------------------------

    logic [22:0] token_4;
    logic [22:0] token_5;
    logic [22:0] token_6;
    logic [22:0] token_7;
    logic [22:0] token_8;
    logic [22:0] token_9;

    always_ff @(posedge clk_info_4 or negedge rst_n) begin
        if (!rst_n) begin
            token_4 <= '0;
        end else begin
            token_4 <= {sel_status, sel_pass, sel_last, sel_info};
        end
    end

    always_ff @(posedge clk_info_5 or negedge rst_n) begin
        if (!rst_n) begin
            token_5 <= '0;
        end else begin
            token_5 <= token_4;
        end
    end

    always_ff @(posedge clk_info_6 or negedge rst_n) begin
        if (!rst_n) begin
            token_6 <= '0;
        end else begin
            token_6 <= token_5;
        end
    end

    always_ff @(posedge clk_info_7 or negedge rst_n) begin
        if (!rst_n) begin
            token_7 <= '0;
        end else begin
            token_7 <= token_6;
        end
    end

    always_ff @(posedge clk_info_8 or negedge rst_n) begin
        if (!rst_n) begin
            token_8 <= '0;
        end else begin
            token_8 <= token_7;
        end
    end

    always_ff @(posedge clk_info_9 or negedge rst_n) begin
        if (!rst_n) begin
            token_9 <= '0;
        end else begin
            token_9 <= token_8;
        end
    end

    always_ff @(posedge clk_info_10 or negedge rst_n) begin
        if (!rst_n) begin
            fill_status <= 1'b0;
            fill_pass   <= 1'b0;
            fill_last   <= 1'b0;
            fill_info   <= '0;
        end else begin
            {fill_status, fill_pass, fill_last, fill_info} <= token_9;
        end
    end

    // ------------------------------------------------------------------------
    // Pass-one side word
    // ------------------------------------------------------------------------

    logic [95:0] side_word_4;
    logic [95:0] side_word_5;
    logic [95:0] side_word_6;
    logic [95:0] side_word_7;
    logic [95:0] side_word_8;
    logic [95:0] side_word_9;

    always_ff @(posedge clk_side_4 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_4 <= '0;
        end else begin
            side_word_4 <= sel_side;
        end
    end

    always_ff @(posedge clk_side_5 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_5 <= '0;
        end else begin
            side_word_5 <= side_word_4;
        end
    end

    always_ff @(posedge clk_side_6 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_6 <= '0;
        end else begin
            side_word_6 <= side_word_5;
        end
    end

    always_ff @(posedge clk_side_7 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_7 <= '0;
        end else begin
            side_word_7 <= side_word_6;
        end
    end

    always_ff @(posedge clk_side_8 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_8 <= '0;
        end else begin
            side_word_8 <= side_word_7;
        end
    end

    always_ff @(posedge clk_side_9 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_9 <= '0;
        end else begin
            side_word_9 <= side_word_8;
        end
    end

    always_ff @(posedge clk_side_10 or negedge rst_n) begin
        if (!rst_n) begin
            fill_side <= '0;
        end else begin
            fill_side <= side_word_9;
        end
    end

    // ------------------------------------------------------------------------
    // Pair stage 1: cross products by distance digit, and distance sum
    // ------------------------------------------------------------------------

    // Pair k joins candidate k with candidate k + 4: (N,S), (NE,SW), (E,W), (SE,NW).
    // Each 11 x 7 cross product is split at bit 4 of the distance, and the
    // halves are added in stage 2.
    logic [3:0][14:0] cross_a_low_1;
    logic [3:0][13:0] cross_a_high_1;
    logic [3:0][14:0] cross_b_low_1;
    logic [3:0][13:0] cross_b_high_1;
    logic [3:0][7:0]  distance_sum_1;

    always_ff @(posedge clk_work_1 or negedge rst_n) begin
        if (!rst_n) begin
            cross_a_low_1  <= '0;
            cross_a_high_1 <= '0;
            cross_b_low_1  <= '0;
            cross_b_high_1 <= '0;
            distance_sum_1 <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                cross_a_low_1[k]  <= 15'(tok_cand[k][10:0] * tok_cand[k + 4][22:19]);
                cross_a_high_1[k] <= 14'(tok_cand[k][10:0] * tok_cand[k + 4][25:23]);
                cross_b_low_1[k]  <= 15'(tok_cand[k + 4][10:0] * tok_cand[k][22:19]);
                cross_b_high_1[k] <= 14'(tok_cand[k + 4][10:0] * tok_cand[k][25:23]);
                distance_sum_1[k] <= 8'(tok_cand[k][25:19] + tok_cand[k + 4][25:19]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair stage 2: weighted sum and reciprocal
    // ------------------------------------------------------------------------

    logic [3:0][18:0] weighted_2;
    logic [3:0][15:0] reciprocal_2;

    always_ff @(posedge clk_work_2 or negedge rst_n) begin
        if (!rst_n) begin
            weighted_2   <= '0;
            reciprocal_2 <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                weighted_2[k]   <= 19'(cross_a_low_1[k]) + 19'({cross_a_high_1[k], 4'h0})
                                 + 19'(cross_b_low_1[k]) + 19'({cross_b_high_1[k], 4'h0});
                reciprocal_2[k] <= RECIPROCAL[distance_sum_1[k]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair stage 3: products by reciprocal digit
    // ------------------------------------------------------------------------

    // The 19 x 16 product is split into four 19 x 4 products, digit j
    // weighing 16^j.
    logic [3:0][3:0][22:0] digit_product_3;

    always_ff @(posedge clk_work_3 or negedge rst_n) begin
        if (!rst_n) begin
            digit_product_3 <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                for (int j = 0; j < 4; j++) begin
                    digit_product_3[k][j] <= 23'(weighted_2[k] * reciprocal_2[k][4 * j +: 4]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: product halves, and the pair mask from the chosen label
    // ------------------------------------------------------------------------

    // The pair value is bits 27:16 of the rounded product, so the sums are
    // kept modulo 2^28. The rounding constant goes into the low half.
    logic [3:0]       used_in;
    logic [2:0]       pairs_in;

    always_comb begin
        pairs_in = '0;
        for (int k = 0; k < 4; k++) begin
            used_in[k] = sel_present[k] & sel_present[k + 4] & (sel_labels[k] == sel_label) & (sel_labels[k + 4] == sel_label);
            pairs_in   = pairs_in + {2'b00, used_in[k]};
        end
    end

    logic [3:0][27:0] low_half_4;
    logic [3:0][19:0] high_half_4;
    logic [3:0]       used_4;
    logic [2:0]       pairs_4;
    logic [15:0]      choice_4;
    logic [10:0]      chosen_4;

    always_ff @(posedge clk_work_4 or negedge rst_n) begin
        if (!rst_n) begin
            low_half_4  <= '0;
            high_half_4 <= '0;
            used_4      <= '0;
            pairs_4     <= '0;
            choice_4    <= '0;
            chosen_4    <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                low_half_4[k]  <= 28'(digit_product_3[k][0]) + 28'({digit_product_3[k][1], 4'h0}) + 28'd32768;
                high_half_4[k] <= 20'(digit_product_3[k][2]) + 20'({digit_product_3[k][3], 4'h0});
            end
            used_4   <= used_in;
            pairs_4  <= pairs_in;
            choice_4 <= {sel_found, sel_count, sel_index, sel_label};
            chosen_4 <= sel_disparity;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: pair values of the pairs used
    // ------------------------------------------------------------------------

    logic [3:0][27:0] rounded;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            rounded[k] = low_half_4[k] + {high_half_4[k], 8'h00};
        end
    end

    logic [3:0][11:0] pair_value_5;
    logic [2:0]       pairs_5;
    logic [15:0]      choice_5;
    logic [10:0]      chosen_5;

    always_ff @(posedge clk_work_5 or negedge rst_n) begin
        if (!rst_n) begin
            pair_value_5 <= '0;
            pairs_5      <= '0;
            choice_5     <= '0;
            chosen_5     <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                pair_value_5[k] <= {12{used_4[k]}} & rounded[k][27:16];
            end
            pairs_5  <= pairs_4;
            choice_5 <= choice_4;
            chosen_5 <= chosen_4;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: sums of two pairs
    // ------------------------------------------------------------------------

    logic [1:0][12:0] partial_6;
    logic [2:0]       pairs_6;
    logic [15:0]      choice_6;
    logic [10:0]      chosen_6;

    always_ff @(posedge clk_work_6 or negedge rst_n) begin
        if (!rst_n) begin
            partial_6 <= '0;
            pairs_6   <= '0;
            choice_6  <= '0;
            chosen_6  <= '0;
        end else begin
            partial_6[0] <= 13'(pair_value_5[0]) + 13'(pair_value_5[1]);
            partial_6[1] <= 13'(pair_value_5[2]) + 13'(pair_value_5[3]);
            pairs_6      <= pairs_5;
            choice_6     <= choice_5;
            chosen_6     <= chosen_5;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: sum of the pairs used
    // ------------------------------------------------------------------------

    logic [13:0] total_7;
    logic [2:0]  pairs_7;
    logic [15:0] choice_7;
    logic [10:0] chosen_7;

    always_ff @(posedge clk_work_7 or negedge rst_n) begin
        if (!rst_n) begin
            total_7  <= '0;
            pairs_7  <= '0;
            choice_7 <= '0;
            chosen_7 <= '0;
        end else begin
            total_7  <= 14'(partial_6[0]) + 14'(partial_6[1]);
            pairs_7  <= pairs_6;
            choice_7 <= choice_6;
            chosen_7 <= chosen_6;
        end
    end

    // ------------------------------------------------------------------------
    // Refinement off
    // ------------------------------------------------------------------------

    // The bit is used as the ingress holds it. A configuration is applied
    // only once every word of the pass before has been written to the FIFO,
    // so no token of that pass is left in the refiner when it changes.
    logic [2:0] pairs_used_7;

    assign pairs_used_7 = refine_off ? 3'd0 : pairs_7;

    // ------------------------------------------------------------------------
    // Stage 8: average by Q(m)
    // ------------------------------------------------------------------------

    // Q(1), Q(2) and Q(4) are powers of two, so only Q(3) = 21845 needs a
    // product. 21845 = 85 * 257, and the factor 257 is added in stage 9.
    logic [13:0] simple_in;

    always_comb begin
        case (pairs_used_7)
            3'd0:    simple_in = 14'(chosen_7);
            3'd1:    simple_in = total_7;
            3'd2:    simple_in = 14'((15'(total_7) + 15'd1) >> 1);
            default: simple_in = 14'((15'(total_7) + 15'd2) >> 2);
        endcase
    end

    logic [20:0] third_8;
    logic [13:0] simple_8;
    logic        thirds_8;
    logic [2:0]  pairs_8;
    logic [15:0] choice_8;

    always_ff @(posedge clk_work_8 or negedge rst_n) begin
        if (!rst_n) begin
            third_8  <= '0;
            simple_8 <= '0;
            thirds_8 <= 1'b0;
            pairs_8  <= '0;
            choice_8 <= '0;
        end else begin
            third_8  <= 21'(total_7) * 21'd85;
            simple_8 <= simple_in;
            thirds_8 <= pairs_used_7 == 3'd3;
            pairs_8  <= pairs_used_7;
            choice_8 <= choice_7;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 9: rounding
    // ------------------------------------------------------------------------

    logic [13:0] third_rounded;

    assign third_rounded = 14'(({third_8, 8'h00} + 30'(third_8) + 30'd32768) >> 16);

    logic [13:0] average_9;
    logic [2:0]  pairs_9;
    logic [15:0] choice_9;

    always_ff @(posedge clk_work_9 or negedge rst_n) begin
        if (!rst_n) begin
            average_9 <= '0;
            pairs_9   <= '0;
            choice_9  <= '0;
        end else begin
            average_9 <= thirds_8 ? third_rounded : simple_8;
            pairs_9   <= pairs_8;
            choice_9  <= choice_8;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 10: clamp
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_work_10 or negedge rst_n) begin
        if (!rst_n) begin
            fill_disparity <= '0;
            fill_pairs     <= '0;
            fill_found     <= 1'b0;
            fill_count     <= '0;
            fill_index     <= '0;
            fill_label     <= '0;
        end else begin
            fill_disparity <= (average_9 > 14'd2047) ? 11'd2047 : average_9[10:0];
            fill_pairs     <= pairs_9;
            {fill_found, fill_count, fill_index, fill_label} <= choice_9;
        end
    end

endmodule
