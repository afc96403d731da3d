// ============================================================================
// ofu_reset_sync.sv          reset synchronizer, asynchronous assert
// ============================================================================

module ofu_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift drives the reset straight from the pin, so that the
    // synchronizer flops never gate the chains. The bypass is a kit mux so
    // that synthesis cannot merge it into the logic that the reset feeds,
    // which hid the case analysis on test_mode from the crossing check.
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
