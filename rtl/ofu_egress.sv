// ============================================================================
// ofu_egress.sv              egress word packing and status counters
// ============================================================================

module ofu_egress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // From the refiner
    input  logic        fill_valid,
    input  logic        fill_status,
    input  logic        fill_pass,
    input  logic        fill_last,
    input  logic [19:0] fill_info,
    input  logic [95:0] fill_side,
    input  logic        fill_work,
    input  logic        fill_found,
    input  logic [3:0]  fill_count,
    input  logic [2:0]  fill_index,
    input  logic [7:0]  fill_label,
    input  logic [2:0]  fill_pairs,
    input  logic [10:0] fill_disparity,

    // To the egress FIFO
    output logic        fifo_write,
    output logic [97:0] fifo_data,
    input  logic [15:0] fifo_lost,
    output logic        fifo_lost_clear
);

    // ------------------------------------------------------------------------
    // Period counters
    // ------------------------------------------------------------------------

    logic        pixel;
    logic        status;
    logic [19:0] pixel_count;
    logic [19:0] hole_count;
    logic [19:0] unfilled_count;
    logic [9:0]  row_count;

    assign pixel  = fill_valid & ~fill_status;
    assign status = fill_valid & fill_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count    <= '0;
            hole_count     <= '0;
            unfilled_count <= '0;
            row_count      <= '0;
        end else if (status) begin
            pixel_count    <= '0;
            hole_count     <= '0;
            unfilled_count <= '0;
            row_count      <= '0;
        end else if (pixel) begin
            pixel_count    <= pixel_count + 20'd1;
            hole_count     <= hole_count + {19'd0, ~fill_info[11]};
            unfilled_count <= unfilled_count + {19'd0, fill_work & ~fill_found};
            row_count      <= row_count + {9'd0, fill_last};
        end
    end

    // The FIFO restarts its loss count in this cycle, so the status word
    // packed below carries every loss up to the previous cycle.
    assign fifo_lost_clear = status;

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------

    logic [95:0] status_word;
    logic [95:0] filled_word;
    logic [95:0] pixel_word;
    logic [97:0] word;

    assign status_word = {1'b0, fill_info[8:0], row_count, fifo_lost, unfilled_count, hole_count, pixel_count};
    assign filled_word = {65'd0, fill_index, fill_count, fill_pairs, 1'b1, fill_label, 1'b1, fill_disparity};

    always_comb begin
        if (!fill_pass) begin
            pixel_word = fill_side;
        end else if (fill_work & fill_found) begin
            pixel_word = filled_word;
        end else begin
            pixel_word = {76'd0, fill_info};
        end
    end

    assign word = fill_status ? {2'b11, status_word} : {1'b0, fill_last, pixel_word};

    // ------------------------------------------------------------------------
    // FIFO write register
    // ------------------------------------------------------------------------

    logic clk_word;

    ofu_clock_gate u_gate_word (.clk(clk), .enable(fill_valid), .test_enable(scan_en), .gated_clk(clk_word));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 1'b0;
        end else begin
            fifo_write <= fill_valid;
        end
    end

    always_ff @(posedge clk_word or negedge rst_n) begin
        if (!rst_n) begin
            fifo_data <= '0;
        end else begin
            fifo_data <= word;
        end
    end

endmodule
