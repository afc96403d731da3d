// ============================================================================
// ofu_select.sv              candidate ranking for pass-two holes
// ============================================================================

module ofu_select (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Token from the pixel path
    input  logic             tok_valid,
    input  logic             tok_status,
    input  logic             tok_pass,
    input  logic [2:0]       tok_bias,
    input  logic             tok_last,
    input  logic [19:0]      tok_pixel,
    input  logic [7:0][31:0] tok_cand,
    input  logic [7:0]       tok_flags,

    // Token and choice, three cycles later
    output logic             sel_valid,
    output logic             sel_status,
    output logic             sel_pass,
    output logic             sel_last,
    output logic [19:0]      sel_info,
    output logic [95:0]      sel_side,
    output logic             sel_work,
    output logic [7:0]       sel_present,
    output logic [7:0][7:0]  sel_labels,
    output logic             sel_found,
    output logic [3:0]       sel_count,
    output logic [2:0]       sel_index,
    output logic [10:0]      sel_disparity,
    output logic [7:0]       sel_label
);

    // ------------------------------------------------------------------------
    // Pair order
    // ------------------------------------------------------------------------

    // One bit per pair i < j, set when candidate i ranks ahead of j.
    function automatic int pair_bit(input int i, input int j);
        return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
    endfunction

    logic [7:0]       present_in;
    logic [7:0][10:0] disparity_in;
    logic [7:0][7:0]  label_in;
    logic [27:0]      ahead_in;
    logic [3:0]       count_in;
    logic             work_in;
    logic             side_in;
    logic [19:0]      info_in;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            present_in[i]   = tok_cand[i][26];
            disparity_in[i] = tok_cand[i][10:0];
            label_in[i]     = tok_cand[i][18:11];
        end
    end

    // Equal disparities rank by index, so the lower index wins a tie.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                ahead_in[pair_bit(i, j)] = disparity_in[i] <= disparity_in[j];
            end
        end
    end

    always_comb begin
        count_in = '0;
        for (int i = 0; i < 8; i++) begin
            count_in = count_in + {3'b000, present_in[i]};
        end
    end

    assign work_in = tok_valid & ~tok_status & tok_pass & ~tok_pixel[11];
    assign side_in = tok_valid & ~tok_status & ~tok_pass;
    assign info_in = tok_status ? {11'h000, tok_pixel[8], tok_flags} : tok_pixel;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic valid_1;
    logic valid_2;
    logic work_1;
    logic work_2;
    logic side_1;
    logic side_2;

    logic clk_info_1;
    logic clk_info_2;
    logic clk_info_3;
    logic clk_side_1;
    logic clk_side_2;
    logic clk_side_3;
    logic clk_work_1;
    logic clk_work_2;
    logic clk_work_3;

    ofu_clock_gate u_gate_info_1 (.clk(clk), .enable(tok_valid), .test_enable(scan_en), .gated_clk(clk_info_1));
    ofu_clock_gate u_gate_info_2 (.clk(clk), .enable(valid_1),   .test_enable(scan_en), .gated_clk(clk_info_2));
    ofu_clock_gate u_gate_info_3 (.clk(clk), .enable(valid_2),   .test_enable(scan_en), .gated_clk(clk_info_3));
    ofu_clock_gate u_gate_side_1 (.clk(clk), .enable(side_in),   .test_enable(scan_en), .gated_clk(clk_side_1));
    ofu_clock_gate u_gate_side_2 (.clk(clk), .enable(side_1),    .test_enable(scan_en), .gated_clk(clk_side_2));
    ofu_clock_gate u_gate_side_3 (.clk(clk), .enable(side_2),    .test_enable(scan_en), .gated_clk(clk_side_3));
    ofu_clock_gate u_gate_work_1 (.clk(clk), .enable(work_in),   .test_enable(scan_en), .gated_clk(clk_work_1));
    ofu_clock_gate u_gate_work_2 (.clk(clk), .enable(work_1),    .test_enable(scan_en), .gated_clk(clk_work_2));
    ofu_clock_gate u_gate_work_3 (.clk(clk), .enable(work_2),    .test_enable(scan_en), .gated_clk(clk_work_3));

    // ------------------------------------------------------------------------
    // Token valid
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            sel_valid <= 1'b0;
            work_1    <= 1'b0;
            work_2    <= 1'b0;
            sel_work  <= 1'b0;
            side_1    <= 1'b0;
            side_2    <= 1'b0;
        end else begin
            valid_1   <= tok_valid;
            valid_2   <= valid_1;
            sel_valid <= valid_2;
            work_1    <= work_in;
            work_2    <= work_1;
            sel_work  <= work_2;
            side_1    <= side_in;
            side_2    <= side_1;
        end
    end

    // ------------------------------------------------------------------------
    // Token fields
    // ------------------------------------------------------------------------

    logic        status_1;
    logic        status_2;
    logic        pass_1;
    logic        pass_2;
    logic        last_1;
    logic        last_2;
    logic [19:0] info_1;
    logic [19:0] info_2;

    always_ff @(posedge clk_info_1 or negedge rst_n) begin
        if (!rst_n) begin
            status_1 <= 1'b0;
            pass_1   <= 1'b0;
            last_1   <= 1'b0;
            info_1   <= '0;
        end else begin
            status_1 <= tok_status;
            pass_1   <= tok_pass;
            last_1   <= tok_last;
            info_1   <= info_in;
        end
    end

    always_ff @(posedge clk_info_2 or negedge rst_n) begin
        if (!rst_n) begin
            status_2 <= 1'b0;
            pass_2   <= 1'b0;
            last_2   <= 1'b0;
            info_2   <= '0;
        end else begin
            status_2 <= status_1;
            pass_2   <= pass_1;
            last_2   <= last_1;
            info_2   <= info_1;
        end
    end

    always_ff @(posedge clk_info_3 or negedge rst_n) begin
        if (!rst_n) begin
            sel_status <= 1'b0;
            sel_pass   <= 1'b0;
            sel_last   <= 1'b0;
            sel_info   <= '0;
        end else begin
            sel_status <= status_2;
            sel_pass   <= pass_2;
            sel_last   <= last_2;
            sel_info   <= info_2;
        end
    end

    // ------------------------------------------------------------------------
    // Pass-one side word {SE, SW, S}
    // ------------------------------------------------------------------------

    logic [95:0] side_word_1;
    logic [95:0] side_word_2;

    always_ff @(posedge clk_side_1 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_1 <= '0;
        end else begin
            side_word_1 <= {tok_cand[3], tok_cand[5], tok_cand[4]};
        end
    end

    always_ff @(posedge clk_side_2 or negedge rst_n) begin
        if (!rst_n) begin
            side_word_2 <= '0;
        end else begin
            side_word_2 <= side_word_1;
        end
    end

    always_ff @(posedge clk_side_3 or negedge rst_n) begin
        if (!rst_n) begin
            sel_side <= '0;
        end else begin
            sel_side <= side_word_2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: pair comparisons and count
    // ------------------------------------------------------------------------

    logic [27:0]      ahead_1;
    logic [7:0]       present_1;
    logic [3:0]       count_1;
    logic [2:0]       bias_1;
    logic [7:0][10:0] disparity_1;
    logic [7:0][7:0]  label_1;

    always_ff @(posedge clk_work_1 or negedge rst_n) begin
        if (!rst_n) begin
            ahead_1     <= '0;
            present_1   <= '0;
            count_1     <= '0;
            bias_1      <= '0;
            disparity_1 <= '0;
            label_1     <= '0;
        end else begin
            ahead_1     <= ahead_in;
            present_1   <= present_in;
            count_1     <= count_in;
            bias_1      <= tok_bias;
            disparity_1 <= disparity_in;
            label_1     <= label_in;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: rank of each candidate and the rank wanted
    // ------------------------------------------------------------------------

    logic [7:0][2:0]  rank_in;
    logic [3:0]       last_rank;
    logic [2:0]       target_in;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            rank_in[i] = '0;
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    rank_in[i] = rank_in[i] + {2'b00, present_1[j] & ahead_1[pair_bit(j, i)]};
                end else if (j > i) begin
                    rank_in[i] = rank_in[i] + {2'b00, present_1[j] & ~ahead_1[pair_bit(i, j)]};
                end
            end
        end
    end

    assign last_rank = count_1 - 4'd1;
    assign target_in = ({1'b0, bias_1} < last_rank) ? bias_1 : last_rank[2:0];

    logic [7:0][2:0]  rank_2;
    logic [2:0]       target_2;
    logic [7:0]       present_2;
    logic [3:0]       count_2;
    logic [7:0][10:0] disparity_2;
    logic [7:0][7:0]  label_2;

    always_ff @(posedge clk_work_2 or negedge rst_n) begin
        if (!rst_n) begin
            rank_2      <= '0;
            target_2    <= '0;
            present_2   <= '0;
            count_2     <= '0;
            disparity_2 <= '0;
            label_2     <= '0;
        end else begin
            rank_2      <= rank_in;
            target_2    <= target_in;
            present_2   <= present_1;
            count_2     <= count_1;
            disparity_2 <= disparity_1;
            label_2     <= label_1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: chosen candidate
    // ------------------------------------------------------------------------

    logic [7:0]  hit;
    logic [2:0]  index_in;
    logic [10:0] chosen_disparity;
    logic [7:0]  chosen_label;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            hit[i] = present_2[i] & (rank_2[i] == target_2);
        end
    end

    // At most one bit of hit is set, so the selects are plain AND-OR trees.
    always_comb begin
        index_in         = '0;
        chosen_disparity = '0;
        chosen_label     = '0;
        for (int i = 0; i < 8; i++) begin
            index_in         = index_in | ({3{hit[i]}} & 3'(i));
            chosen_disparity = chosen_disparity | ({11{hit[i]}} & disparity_2[i]);
            chosen_label     = chosen_label | ({8{hit[i]}} & label_2[i]);
        end
    end

    always_ff @(posedge clk_work_3 or negedge rst_n) begin
        if (!rst_n) begin
            sel_present   <= '0;
            sel_labels    <= '0;
            sel_found     <= 1'b0;
            sel_count     <= '0;
            sel_index     <= '0;
            sel_disparity <= '0;
            sel_label     <= '0;
        end else begin
            sel_present   <= present_2;
            sel_labels    <= label_2;
            sel_found     <= |present_2;
            sel_count     <= count_2;
            sel_index     <= index_in;
            sel_disparity <= chosen_disparity;
            sel_label     <= chosen_label;
        end
    end

endmodule
