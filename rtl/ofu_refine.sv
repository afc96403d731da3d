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

    // Token and fill result, four cycles after the selector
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

    logic work_in;
    logic work_1;
    logic work_2;
    logic work_4;
    logic work_5;
    logic work_6;
    logic valid_4;
    logic valid_5;
    logic valid_6;
    logic side_in;
    logic side_4;
    logic side_5;
    logic side_6;

    assign work_in = tok_valid & ~tok_status & tok_pass & ~tok_pixel[11];
    assign side_in = sel_valid & ~sel_status & ~sel_pass;

    logic clk_work_1;
    logic clk_work_2;
    logic clk_work_3;
    logic clk_work_4;
    logic clk_work_5;
    logic clk_work_6;
    logic clk_work_7;
    logic clk_info_4;
    logic clk_info_5;
    logic clk_info_6;
    logic clk_info_7;
    logic clk_side_4;
    logic clk_side_5;
    logic clk_side_6;
    logic clk_side_7;

    ofu_clock_gate u_gate_work_1 (.clk(clk), .enable(work_in),   .test_enable(scan_en), .gated_clk(clk_work_1));
    ofu_clock_gate u_gate_work_2 (.clk(clk), .enable(work_1),    .test_enable(scan_en), .gated_clk(clk_work_2));
    ofu_clock_gate u_gate_work_3 (.clk(clk), .enable(work_2),    .test_enable(scan_en), .gated_clk(clk_work_3));
    ofu_clock_gate u_gate_work_4 (.clk(clk), .enable(sel_work),  .test_enable(scan_en), .gated_clk(clk_work_4));
    ofu_clock_gate u_gate_work_5 (.clk(clk), .enable(work_4),    .test_enable(scan_en), .gated_clk(clk_work_5));
    ofu_clock_gate u_gate_work_6 (.clk(clk), .enable(work_5),    .test_enable(scan_en), .gated_clk(clk_work_6));
    ofu_clock_gate u_gate_work_7 (.clk(clk), .enable(work_6),    .test_enable(scan_en), .gated_clk(clk_work_7));
    ofu_clock_gate u_gate_info_4 (.clk(clk), .enable(sel_valid), .test_enable(scan_en), .gated_clk(clk_info_4));
    ofu_clock_gate u_gate_info_5 (.clk(clk), .enable(valid_4),   .test_enable(scan_en), .gated_clk(clk_info_5));
    ofu_clock_gate u_gate_info_6 (.clk(clk), .enable(valid_5),   .test_enable(scan_en), .gated_clk(clk_info_6));
    ofu_clock_gate u_gate_info_7 (.clk(clk), .enable(valid_6),   .test_enable(scan_en), .gated_clk(clk_info_7));
    ofu_clock_gate u_gate_side_4 (.clk(clk), .enable(side_in),   .test_enable(scan_en), .gated_clk(clk_side_4));
    ofu_clock_gate u_gate_side_5 (.clk(clk), .enable(side_4),    .test_enable(scan_en), .gated_clk(clk_side_5));
    ofu_clock_gate u_gate_side_6 (.clk(clk), .enable(side_5),    .test_enable(scan_en), .gated_clk(clk_side_6));
    ofu_clock_gate u_gate_side_7 (.clk(clk), .enable(side_6),    .test_enable(scan_en), .gated_clk(clk_side_7));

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
            fill_work  <= 1'b0;
            valid_4    <= 1'b0;
            valid_5    <= 1'b0;
            valid_6    <= 1'b0;
            fill_valid <= 1'b0;
            side_4     <= 1'b0;
            side_5     <= 1'b0;
            side_6     <= 1'b0;
        end else begin
            work_1     <= work_in;
            work_2     <= work_1;
            work_4     <= sel_work;
            work_5     <= work_4;
            work_6     <= work_5;
            fill_work  <= work_6;
            valid_4    <= sel_valid;
            valid_5    <= valid_4;
            valid_6    <= valid_5;
            fill_valid <= valid_6;
            side_4     <= side_in;
            side_5     <= side_4;
            side_6     <= side_5;
        end
    end

    // ------------------------------------------------------------------------
    // Token fields
    // ------------------------------------------------------------------------

    logic        status_4;
    logic        status_5;
    logic        status_6;
    logic        pass_4;
    logic        pass_5;
    logic        pass_6;
    logic        last_4;
    logic        last_5;
    logic        last_6;
    logic [19:0] info_4;
    logic [19:0] info_5;
    logic [19:0] info_6;

    always_ff @(posedge clk_info_4 or negedge rst_n) begin
        if (!rst_n) begin
            status_4 <= 1'b0;
            pass_4   <= 1'b0;
            last_4   <= 1'b0;
            info_4   <= '0;
        end else begin
            status_4 <= sel_status;
            pass_4   <= sel_pass;
            last_4   <= sel_last;
            info_4   <= sel_info;
        end
    end

    always_ff @(posedge clk_info_5 or negedge rst_n) begin
        if (!rst_n) begin
            status_5 <= 1'b0;
            pass_5   <= 1'b0;
            last_5   <= 1'b0;
            info_5   <= '0;
        end else begin
            status_5 <= status_4;
            pass_5   <= pass_4;
            last_5   <= last_4;
            info_5   <= info_4;
        end
    end

    always_ff @(posedge clk_info_6 or negedge rst_n) begin
        if (!rst_n) begin
            status_6 <= 1'b0;
            pass_6   <= 1'b0;
            last_6   <= 1'b0;
            info_6   <= '0;
        end else begin
            status_6 <= status_5;
            pass_6   <= pass_5;
            last_6   <= last_5;
            info_6   <= info_5;
        end
    end

    always_ff @(posedge clk_info_7 or negedge rst_n) begin
        if (!rst_n) begin
            fill_status <= 1'b0;
            fill_pass   <= 1'b0;
            fill_last   <= 1'b0;
            fill_info   <= '0;
        end else begin
            fill_status <= status_6;
            fill_pass   <= pass_6;
            fill_last   <= last_6;
            fill_info   <= info_6;
        end
    end

    // ------------------------------------------------------------------------
    // Pass-one side word
    // ------------------------------------------------------------------------

    logic [95:0] side_word_4;
    logic [95:0] side_word_5;
    logic [95:0] side_word_6;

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
            fill_side <= '0;
        end else begin
            fill_side <= side_word_6;
        end
    end

    // ------------------------------------------------------------------------
    // Pair stage 1: cross products and distance sum
    // ------------------------------------------------------------------------

    // Pair k joins candidate k with candidate k + 4: (N,S), (NE,SW), (E,W), (SE,NW).
    logic [3:0][17:0] product_a_1;
    logic [3:0][17:0] product_b_1;
    logic [3:0][7:0]  distance_sum_1;

    always_ff @(posedge clk_work_1 or negedge rst_n) begin
        if (!rst_n) begin
            product_a_1    <= '0;
            product_b_1    <= '0;
            distance_sum_1 <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                product_a_1[k]    <= 18'(tok_cand[k][10:0] * tok_cand[k + 4][25:19]);
                product_b_1[k]    <= 18'(tok_cand[k + 4][10:0] * tok_cand[k][25:19]);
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
                weighted_2[k]   <= 19'(product_a_1[k]) + 19'(product_b_1[k]);
                reciprocal_2[k] <= RECIPROCAL[distance_sum_1[k]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair stage 3: product halves
    // ------------------------------------------------------------------------

    // The 19 x 16 product is split by reciprocal byte, one 19 x 8 product
    // each, to keep the stage within the cycle.
    logic [3:0][26:0] product_low_3;
    logic [3:0][26:0] product_high_3;

    always_ff @(posedge clk_work_3 or negedge rst_n) begin
        if (!rst_n) begin
            product_low_3  <= '0;
            product_high_3 <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                product_low_3[k]  <= 27'(weighted_2[k] * reciprocal_2[k][7:0]);
                product_high_3[k] <= 27'(weighted_2[k] * reciprocal_2[k][15:8]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: pair results, and the pair mask from the chosen label
    // ------------------------------------------------------------------------

    logic [3:0][34:0] rounded;
    logic [3:0]       used_in;
    logic [2:0]       pairs_in;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            rounded[k] = {product_high_3[k], 8'h00} + 35'(product_low_3[k]) + 35'd32768;
        end
    end

    always_comb begin
        pairs_in = '0;
        for (int k = 0; k < 4; k++) begin
            used_in[k] = sel_present[k] & sel_present[k + 4] & (sel_labels[k] == sel_label) & (sel_labels[k + 4] == sel_label);
            pairs_in   = pairs_in + {2'b00, used_in[k]};
        end
    end

    logic [3:0][11:0] pair_value_4;
    logic [3:0]       used_4;
    logic [2:0]       pairs_4;
    logic             found_4;
    logic [3:0]       count_4;
    logic [2:0]       index_4;
    logic [7:0]       label_4;
    logic [10:0]      chosen_4;

    always_ff @(posedge clk_work_4 or negedge rst_n) begin
        if (!rst_n) begin
            pair_value_4 <= '0;
            used_4       <= '0;
            pairs_4      <= '0;
            found_4      <= 1'b0;
            count_4      <= '0;
            index_4      <= '0;
            label_4      <= '0;
            chosen_4     <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                pair_value_4[k] <= rounded[k][27:16];
            end
            used_4       <= used_in;
            pairs_4      <= pairs_in;
            found_4      <= sel_found;
            count_4      <= sel_count;
            index_4      <= sel_index;
            label_4      <= sel_label;
            chosen_4     <= sel_disparity;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: sum of the pairs used
    // ------------------------------------------------------------------------

    logic [13:0] total_in;

    always_comb begin
        total_in = '0;
        for (int k = 0; k < 4; k++) begin
            total_in = total_in + ({14{used_4[k]}} & 14'(pair_value_4[k]));
        end
    end

    logic [13:0] total_5;
    logic [2:0]  pairs_5;
    logic        found_5;
    logic [3:0]  count_5;
    logic [2:0]  index_5;
    logic [7:0]  label_5;
    logic [10:0] chosen_5;

    always_ff @(posedge clk_work_5 or negedge rst_n) begin
        if (!rst_n) begin
            total_5  <= '0;
            pairs_5  <= '0;
            found_5  <= 1'b0;
            count_5  <= '0;
            index_5  <= '0;
            label_5  <= '0;
            chosen_5 <= '0;
        end else begin
            total_5  <= total_in;
            pairs_5  <= pairs_4;
            found_5  <= found_4;
            count_5  <= count_4;
            index_5  <= index_4;
            label_5  <= label_4;
            chosen_5 <= chosen_4;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: average by Q(m)
    // ------------------------------------------------------------------------

    // Q(1), Q(2) and Q(4) are powers of two, so only Q(3) = 21845 needs a
    // product. 21845 = 85 * 257, and the factor 257 is added in stage 7.
    logic [13:0] simple_in;

    always_comb begin
        case (pairs_5)
            3'd0:    simple_in = 14'(chosen_5);
            3'd1:    simple_in = total_5;
            3'd2:    simple_in = 14'((15'(total_5) + 15'd1) >> 1);
            default: simple_in = 14'((15'(total_5) + 15'd2) >> 2);
        endcase
    end

    logic [20:0] third_6;
    logic [13:0] simple_6;
    logic        thirds_6;
    logic [2:0]  pairs_6;
    logic        found_6;
    logic [3:0]  count_6;
    logic [2:0]  index_6;
    logic [7:0]  label_6;

    always_ff @(posedge clk_work_6 or negedge rst_n) begin
        if (!rst_n) begin
            third_6  <= '0;
            simple_6 <= '0;
            thirds_6 <= 1'b0;
            pairs_6  <= '0;
            found_6  <= 1'b0;
            count_6  <= '0;
            index_6  <= '0;
            label_6  <= '0;
        end else begin
            third_6  <= 21'(total_5) * 21'd85;
            simple_6 <= simple_in;
            thirds_6 <= pairs_5 == 3'd3;
            pairs_6  <= pairs_5;
            found_6  <= found_5;
            count_6  <= count_5;
            index_6  <= index_5;
            label_6  <= label_5;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: rounding and clamp
    // ------------------------------------------------------------------------

    logic [13:0] third_rounded;
    logic [13:0] average;

    assign third_rounded = 14'(({third_6, 8'h00} + 30'(third_6) + 30'd32768) >> 16);
    assign average       = thirds_6 ? third_rounded : simple_6;

    always_ff @(posedge clk_work_7 or negedge rst_n) begin
        if (!rst_n) begin
            fill_disparity <= '0;
            fill_pairs     <= '0;
            fill_found     <= 1'b0;
            fill_count     <= '0;
            fill_index     <= '0;
            fill_label     <= '0;
        end else begin
            fill_disparity <= (average > 14'd2047) ? 11'd2047 : average[10:0];
            fill_pairs     <= pairs_6;
            fill_found     <= found_6;
            fill_count     <= count_6;
            fill_index     <= index_6;
            fill_label     <= label_6;
        end
    end

endmodule
