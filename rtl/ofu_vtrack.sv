// ============================================================================
// ofu_vtrack.sv              column tracker for one vertical direction
// ============================================================================

module ofu_vtrack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Read, issued as the pixel moves to slot 1
    input  logic        read_enable,
    input  logic [9:0]  read_column,

    // Pixel at slot 0
    input  logic        exit_valid,
    input  logic [9:0]  exit_column,
    input  logic        exit_absent,
    input  logic [19:0] exit_pixel,
    input  logic [6:0]  reach,
    output logic [31:0] candidate
);

    // ------------------------------------------------------------------------
    // Macros, columns 0 to 511 low and 512 to 959 high
    // ------------------------------------------------------------------------

    logic        write_valid;
    logic [9:0]  write_column;
    logic [31:0] write_data;
    logic [31:0] low_data;
    logic [31:0] high_data;

    ofu_sram_512x32 u_sram_lo (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_valid & ~write_column[9]),
        .write_address (write_column[8:0]),
        .write_data    (write_data),
        .read_enable   (read_enable & ~read_column[9]),
        .read_address  (read_column[8:0]),
        .read_data     (low_data)
    );

    ofu_sram_512x32 u_sram_hi (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_valid & write_column[9]),
        .write_address (write_column[8:0]),
        .write_data    (write_data),
        .read_enable   (read_enable & read_column[9]),
        .read_address  (read_column[8:0]),
        .read_data     (high_data)
    );

    // ------------------------------------------------------------------------
    // Word of the pixel at slot 0
    // ------------------------------------------------------------------------

    // The macro select moves with the capture flops, one cycle after the
    // read, so it changes only when they do.
    logic read_pending;
    logic high_pending;
    logic high_selected;
    logic [31:0] stored;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            high_pending  <= 1'b0;
            high_selected <= 1'b0;
        end else begin
            read_pending <= read_enable;
            if (read_enable) begin
                high_pending <= read_column[9];
            end
            if (read_pending) begin
                high_selected <= high_pending;
            end
        end
    end

    assign stored    = high_selected ? high_data : low_data;
    assign candidate = exit_absent ? 32'd0 : stored;

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    logic [31:0] updated;
    logic        write_clk;

    always_comb begin
        if (exit_pixel[11]) begin
            updated = {5'd0, 1'b1, 7'd1, exit_pixel[19:12], exit_pixel[10:0]};
        end else if (candidate[26] && (candidate[25:19] < reach)) begin
            updated = {candidate[31:26], candidate[25:19] + 7'd1, candidate[18:0]};
        end else begin
            updated = 32'd0;
        end
    end

    ofu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (exit_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= exit_valid;
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_column <= '0;
            write_data   <= '0;
        end else begin
            write_column <= exit_column;
            write_data   <= updated;
        end
    end

endmodule
