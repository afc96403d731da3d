// ============================================================================
// ofu_side_delay.sv          pass-two side words held across the window
// ============================================================================

module ofu_side_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pass,

    // Pixel entering the window
    input  logic        write_advance,
    input  logic [95:0] write_data,

    // Pixel moving to slot 1
    input  logic        read_advance,
    output logic [95:0] side_word
);

    // Both pointers step for every pixel in either pass, so they stay a
    // window apart; the macros are only enabled in pass two.
    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic       write_enable;
    logic       read_enable;

    assign write_enable = write_advance & pass;
    assign read_enable  = read_advance & pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (write_advance) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_advance) begin
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros, one per candidate word
    // ------------------------------------------------------------------------

    ofu_sram_256x32 u_sram_s (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    (write_data[31:0]),
        .read_enable   (read_enable),
        .read_address  (read_pointer),
        .read_data     (side_word[31:0])
    );

    ofu_sram_256x32 u_sram_sw (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    (write_data[63:32]),
        .read_enable   (read_enable),
        .read_address  (read_pointer),
        .read_data     (side_word[63:32])
    );

    ofu_sram_256x32 u_sram_se (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_pointer),
        .write_data    (write_data[95:64]),
        .read_enable   (read_enable),
        .read_address  (read_pointer),
        .read_data     (side_word[95:64])
    );

endmodule
