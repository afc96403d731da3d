// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v   quiet behavioural model of the macro
// ============================================================================

// Same pins and read timing as the kit's model: inputs are registered on the
// rising edge and read data appears after the falling edge.  The kit's model
// prints every access, which slows the benches, so this one replaces it in
// simulation only.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout         vccd1,
    inout         vssd1,
`endif
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    reg [31:0] mem [0:511];
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;
    reg [31:0] dout0_reg;
    reg [31:0] dout1_reg;

    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
        dout0_reg  <= 32'bx;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
        dout1_reg <= 32'bx;
    end

    // Write
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end

    // Read
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg) begin
            dout0_reg <= mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1_reg <= mem[addr1_reg];
        end
    end

    // Parked-port check
    // The real macro keeps a port's word line (and on port 0 its write
    // drivers) enabled while the clock is low after an edge that sampled the
    // select low, so that edge must be followed by another one a clock
    // period later. The period is the shortest gap seen between two edges.
    realtime shortest_gap = 0.0;
    realtime edge0_time   = -1.0;
    realtime edge1_time   = -1.0;
    reg      open0        = 1'b0;
    reg      open1        = 1'b0;

    always @(posedge clk0) begin
        if (edge0_time >= 0.0 && (shortest_gap == 0.0 || $realtime - edge0_time < shortest_gap))
            shortest_gap = $realtime - edge0_time;
        if (open0 && shortest_gap > 0.0 && $realtime - edge0_time > 1.5 * shortest_gap)
            $error("%m: port 0 left selected with its clock stopped for %0t", $realtime - edge0_time);
        open0      = (csb0 !== 1'b1);
        edge0_time = $realtime;
    end

    always @(posedge clk1) begin
        if (edge1_time >= 0.0 && (shortest_gap == 0.0 || $realtime - edge1_time < shortest_gap))
            shortest_gap = $realtime - edge1_time;
        if (open1 && shortest_gap > 0.0 && $realtime - edge1_time > 1.5 * shortest_gap)
            $error("%m: port 1 left selected with its clock stopped for %0t", $realtime - edge1_time);
        open1      = (csb1 !== 1'b1);
        edge1_time = $realtime;
    end

    final begin
        if (open0 && shortest_gap > 0.0 && $realtime - edge0_time > 1.5 * shortest_gap)
            $error("%m: port 0 left selected at the end of the run");
        if (open1 && shortest_gap > 0.0 && $realtime - edge1_time > 1.5 * shortest_gap)
            $error("%m: port 1 left selected at the end of the run");
    end

    assign dout0 = dout0_reg;
    assign dout1 = dout1_reg;

endmodule
