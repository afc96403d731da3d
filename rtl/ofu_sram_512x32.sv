// ============================================================================
// ofu_sram_512x32.sv         tracker state macro with read capture
// ============================================================================

module ofu_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] macro_dout0;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] macro_dout1;
    logic        read_pending;
    logic        write_clk;
    logic        read_clk;

    // Port clock gates
    // A port clocks in every cycle that selects it and in the cycle after,
    // because the macro keeps its word line (and on port 0 its write
    // drivers) enabled while its clock stays low after a selected edge. The
    // hold flops set during reset, so every port samples a deselect while
    // the reset is held.
    logic write_hold;
    logic read_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_hold <= 1'b1;
            read_hold  <= 1'b1;
        end else begin
            write_hold <= write_enable;
            read_hold  <= read_enable;
        end
    end

    ofu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable | write_hold),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    ofu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable | read_hold),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (macro_dout0),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_dout1)
    );

    // Read capture
    // dout1 is valid only in the cycle after a read and changes after the
    // falling edge, so these flops load from the pins directly and only then.
    always_ff @(posedge clk) begin
        read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_dout1;
        end
    end

endmodule
