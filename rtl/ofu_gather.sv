// ============================================================================
// ofu_gather.sv              candidate gather and token register
// ============================================================================

module ofu_gather (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Pixel at slot 0
    input  logic            exit_valid,
    input  logic [19:0]     exit_pixel,
    input  logic            exit_last,
    input  logic            pass,
    input  logic [2:0]      bias,
    input  logic [6:0]      reach,
    input  logic [31:0]     vertical,
    input  logic [31:0]     left,
    input  logic [31:0]     right,
    input  logic [31:0]     west,
    input  logic [95:0]     side_word,
    input  logic [31:0]     east,

    // Status request
    input  logic            status_issue,
    input  logic [8:0]      status_flags,

    // Token to the fill path
    output logic            tok_valid,
    output logic            tok_status,
    output logic            tok_pass,
    output logic [2:0]      tok_bias,
    output logic            tok_last,
    output logic [19:0]     tok_pixel,
    output logic [7:0][31:0] tok_cand,
    output logic [7:0]      tok_flags
);

    // Candidate order of the selector
    localparam int N  = 0;
    localparam int NE = 1;
    localparam int E  = 2;
    localparam int SE = 3;
    localparam int S  = 4;
    localparam int SW = 5;
    localparam int W  = 6;
    localparam int NW = 7;

    // ------------------------------------------------------------------------
    // Stage 1, words of the pixel at slot 0
    // ------------------------------------------------------------------------

    // A returned side field counts only with its present bit and a distance
    // of 1 to reach, which keeps the refiner's products in their widths.
    logic [95:0] side_checked;

    for (genvar k = 0; k < 3; k++) begin : g_side
        logic [31:0] field;
        logic        usable;

        assign field  = side_word[k * 32 +: 32];
        assign usable = field[26] & (field[25:19] != 7'd0) & (field[25:19] <= reach);

        assign side_checked[k * 32 +: 32] = usable ? field : 32'd0;
    end

    logic        gather_valid;
    logic        gather_status;
    logic        gather_pass;
    logic [2:0]  gather_bias;
    logic        gather_last;
    logic [19:0] gather_pixel;
    logic [31:0] gather_vertical;
    logic [31:0] gather_left;
    logic [31:0] gather_right;
    logic [31:0] gather_west;
    logic [95:0] gather_side;
    logic [7:0]  gather_flags;
    logic        gather_clk;

    ofu_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (exit_valid | status_issue),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= exit_valid | status_issue;
        end
    end

    // The side macros are read in pass two only, so their capture flops are
    // left out of pass-one tokens.
    always_ff @(posedge gather_clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_status   <= 1'b0;
            gather_pass     <= 1'b0;
            gather_bias     <= '0;
            gather_last     <= 1'b0;
            gather_pixel    <= '0;
            gather_vertical <= '0;
            gather_left     <= '0;
            gather_right    <= '0;
            gather_west     <= '0;
            gather_side     <= '0;
            gather_flags    <= '0;
        end else begin
            gather_status   <= status_issue;
            gather_pass     <= pass;
            gather_bias     <= bias;
            gather_last     <= exit_last & ~status_issue;
            gather_pixel    <= status_issue ? {11'd0, status_flags[8], 8'd0} : exit_pixel;
            gather_vertical <= status_issue ? 32'd0 : vertical;
            gather_left     <= status_issue ? 32'd0 : left;
            gather_right    <= status_issue ? 32'd0 : right;
            gather_west     <= (status_issue | ~pass) ? 32'd0 : west;
            gather_side     <= (status_issue | ~pass) ? 96'd0 : side_checked;
            gather_flags    <= status_issue ? status_flags[7:0] : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2, token
    // ------------------------------------------------------------------------

    logic [7:0][31:0] candidates;
    logic             token_clk;

    always_comb begin
        candidates = '0;
        if (gather_pass) begin
            candidates[N]  = gather_vertical;
            candidates[NW] = gather_left;
            candidates[NE] = gather_right;
            candidates[W]  = gather_west;
            candidates[E]  = gather_status ? 32'd0 : east;
            candidates[S]  = gather_side[31:0];
            candidates[SW] = gather_side[63:32];
            candidates[SE] = gather_side[95:64];
        end else begin
            candidates[S]  = gather_vertical;
            candidates[SW] = gather_left;
            candidates[SE] = gather_right;
        end
    end

    ofu_clock_gate u_token_gate (
        .clk         (clk),
        .enable      (gather_valid),
        .test_enable (scan_en),
        .gated_clk   (token_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tok_valid <= 1'b0;
        end else begin
            tok_valid <= gather_valid;
        end
    end

    always_ff @(posedge token_clk or negedge rst_n) begin
        if (!rst_n) begin
            tok_status <= 1'b0;
            tok_pass   <= 1'b0;
            tok_bias   <= '0;
            tok_last   <= 1'b0;
            tok_pixel  <= '0;
            tok_cand   <= '0;
            tok_flags  <= '0;
        end else begin
            tok_status <= gather_status;
            tok_pass   <= gather_pass;
            tok_bias   <= gather_bias;
            tok_last   <= gather_last;
            tok_pixel  <= gather_pixel;
            tok_cand   <= candidates;
            tok_flags  <= gather_flags;
        end
    end

endmodule
