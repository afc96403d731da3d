// ============================================================================
// clock_gate_cut.sv          clock gate as a black box for proofs
// ============================================================================

// The proof script replaces this gate, and every register behind it, by free
// values, so the result holds for any enable and any gated data.
(* blackbox *)
module ofu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
endmodule
