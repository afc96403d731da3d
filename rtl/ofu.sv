// ============================================================================
// ofu.sv                     occlusion-fill unit, top level
// ============================================================================

module ofu #(
    parameter int REACH = 64
) (
    // Ingress, clk_pix
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    // Egress, clk_fab
    input  logic         clk_fab,
    input  logic         rst_fab_n,
    output logic [95:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
