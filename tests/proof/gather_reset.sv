// ============================================================================
// gather_reset.sv            gather with and without token valid reset
// ============================================================================

module gather_reset (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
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
    input  logic            status_issue,
    input  logic [8:0]      status_flags
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    ofu_gather original (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .exit_valid   (exit_valid),
        .exit_pixel   (exit_pixel),
        .exit_last    (exit_last),
        .pass         (pass),
        .bias         (bias),
        .reach        (reach),
        .vertical     (vertical),
        .left         (left),
        .right        (right),
        .west         (west),
        .side_word    (side_word),
        .east         (east),
        .status_issue (status_issue),
        .status_flags (status_flags),
        .tok_valid    (),
        .tok_status   (),
        .tok_pass     (),
        .tok_bias     (),
        .tok_last     (),
        .tok_pixel    (),
        .tok_cand     (),
        .tok_flags    ()
    );

    ofu_gather_mutant mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .exit_valid   (exit_valid),
        .exit_pixel   (exit_pixel),
        .exit_last    (exit_last),
        .pass         (pass),
        .bias         (bias),
        .reach        (reach),
        .vertical     (vertical),
        .left         (left),
        .right        (right),
        .west         (west),
        .side_word    (side_word),
        .east         (east),
        .status_issue (status_issue),
        .status_flags (status_flags),
        .tok_valid    (),
        .tok_status   (),
        .tok_pass     (),
        .tok_bias     (),
        .tok_last     (),
        .tok_pixel    (),
        .tok_cand     (),
        .tok_flags    ()
    );

    // ------------------------------------------------------------------------
    // Reset history
    // ------------------------------------------------------------------------

    // Each cycle of the model ends in a clock edge, so a reset of one cycle
    // already holds one edge. The interface asks for 16, and rst_pix_sync_n
    // is low at least as long as rst_pix_n, so no longer reset is assumed.
    logic reset_seen = 1'b0;
    logic reset_before;

    always_ff @(posedge clk) begin
        reset_seen   <= reset_seen | ~rst_n;
        reset_before <= ~rst_n;
    end

    // The mutant still holds its old token valid until the first edge of a
    // reset, while every reader of the token is held in reset too.
    logic reset_entering;
    logic compare;

    assign reset_entering = ~rst_n & ~reset_before;
    assign compare        = reset_seen & ~reset_entering;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_comb begin
        if (compare) begin
            token_valid_equal: assert (original.tok_valid == mutant.tok_valid);
        end
        if (reset_seen) begin
            token_fields_equal: assert (original.tok_status == mutant.tok_status
                                        && original.tok_pass  == mutant.tok_pass
                                        && original.tok_bias  == mutant.tok_bias
                                        && original.tok_last  == mutant.tok_last
                                        && original.tok_pixel == mutant.tok_pixel
                                        && original.tok_cand  == mutant.tok_cand
                                        && original.tok_flags == mutant.tok_flags);
        end
    end

    // ------------------------------------------------------------------------
    // Gather stage, the induction invariant
    // ------------------------------------------------------------------------

    always_comb begin
        if (reset_seen) begin
            gather_equal: assert (original.gather_valid       == mutant.gather_valid
                                  && original.gather_status   == mutant.gather_status
                                  && original.gather_pass     == mutant.gather_pass
                                  && original.gather_bias     == mutant.gather_bias
                                  && original.gather_last     == mutant.gather_last
                                  && original.gather_pixel    == mutant.gather_pixel
                                  && original.gather_vertical == mutant.gather_vertical
                                  && original.gather_left     == mutant.gather_left
                                  && original.gather_right    == mutant.gather_right
                                  && original.gather_west     == mutant.gather_west
                                  && original.gather_side     == mutant.gather_side
                                  && original.gather_flags    == mutant.gather_flags);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
