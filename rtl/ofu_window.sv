// ============================================================================
// ofu_window.sv              lookahead window and west tracker
// ============================================================================

module ofu_window #(
    parameter int REACH = 64
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Shift from the parser
    input  logic           shift,
    input  logic           shift_occupied,
    input  logic [19:0]    shift_pixel,
    output logic           commit,

    // Configuration in force
    input  logic           pass_start,
    input  logic [9:0]     width_last,
    input  logic [6:0]     reach,
    input  logic [REACH:1] reach_mask,

    // Read tap, pixel moving from slot 2 to slot 1
    output logic           read_valid,
    output logic [9:0]     read_column,
    output logic           read_first,
    output logic           read_last,
    output logic           read_row0,

    // Exit, pixel newly at slot 0
    output logic           exit_valid,
    output logic [19:0]    exit_pixel,
    output logic [9:0]     exit_column,
    output logic           exit_first,
    output logic           exit_last,
    output logic           exit_row0,
    output logic [31:0]    west_candidate,

    // East candidate, the cycle after exit_valid
    output logic [31:0]    east_candidate
);

    localparam int GATES = (REACH + 8) / 8;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    logic [REACH:1]   occupied;
    logic [GATES-1:0] slot_clk;

    for (genvar g = 0; g < GATES; g++) begin : g_gate
        ofu_clock_gate u_gate (
            .clk         (clk),
            .enable      (shift),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[g])
        );
    end

    // Slot data carries no reset, because occupied qualifies every use.
    for (genvar i = 0; i <= REACH; i++) begin : g_slot
        logic [19:0] data;
        logic [19:0] data_in;

        if (i == REACH) begin : g_entry
            assign data_in = shift_pixel;
        end else begin : g_body
            assign data_in = g_slot[i + 1].data;
        end

        always_ff @(posedge slot_clk[i / 8]) begin
            data <= data_in;
        end
    end

    for (genvar i = 1; i <= REACH; i++) begin : g_occupied
        logic occupied_in;

        if (i == REACH) begin : g_entry
            assign occupied_in = shift_occupied;
        end else begin : g_body
            assign occupied_in = occupied[i + 1];
        end

        always_ff @(posedge slot_clk[i / 8] or negedge rst_n) begin
            if (!rst_n) begin
                occupied[i] <= 1'b0;
            end else begin
                occupied[i] <= occupied_in;
            end
        end
    end

    assign commit     = shift & occupied[1];
    assign read_valid = shift & occupied[2];

    // ------------------------------------------------------------------------
    // Read tap position
    // ------------------------------------------------------------------------

    logic [9:0] tap_column;
    logic       tap_row0;

    assign read_column = tap_column;
    assign read_first  = (tap_column == 10'd0);
    assign read_last   = (tap_column == width_last);
    assign read_row0   = tap_row0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_column <= '0;
            tap_row0   <= 1'b1;
        end else if (pass_start) begin
            tap_column <= '0;
            tap_row0   <= 1'b1;
        end else if (read_valid) begin
            tap_column <= read_last ? 10'd0 : tap_column + 10'd1;
            tap_row0   <= tap_row0 & ~read_last;
        end
    end

    // ------------------------------------------------------------------------
    // Position of slots 1 and 0
    // ------------------------------------------------------------------------

    logic [9:0] column1;
    logic       first1;
    logic       last1;
    logic       row01;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column1     <= '0;
            first1      <= 1'b0;
            last1       <= 1'b0;
            row01       <= 1'b0;
            exit_column <= '0;
            exit_first  <= 1'b0;
            exit_last   <= 1'b0;
            exit_row0   <= 1'b0;
        end else if (shift) begin
            column1     <= read_column;
            first1      <= read_first;
            last1       <= read_last;
            row01       <= read_row0;
            exit_column <= column1;
            exit_first  <= first1;
            exit_last   <= last1;
            exit_row0   <= row01;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exit_valid <= 1'b0;
        end else begin
            exit_valid <= commit;
        end
    end

    assign exit_pixel = g_slot[0].data;

    // ------------------------------------------------------------------------
    // West tracker
    // ------------------------------------------------------------------------

    logic [31:0] west;
    logic [31:0] west_next;

    assign west_candidate = exit_first ? 32'd0 : west;

    always_comb begin
        if (exit_pixel[11]) begin
            west_next = {5'd0, 1'b1, 7'd1, exit_pixel[19:12], exit_pixel[10:0]};
        end else if (west_candidate[26] && (west_candidate[25:19] < reach)) begin
            west_next = {west_candidate[31:26], west_candidate[25:19] + 7'd1, west_candidate[18:0]};
        end else begin
            west_next = 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west <= '0;
        end else if (exit_valid) begin
            west <= west_next;
        end
    end

    // ------------------------------------------------------------------------
    // East search
    // ------------------------------------------------------------------------

    logic [REACH:1]       east_hit;
    logic [REACH:1][18:0] east_data;

    for (genvar i = 1; i <= REACH; i++) begin : g_east
        assign east_hit[i]  = occupied[i] & g_slot[i].data[11] & reach_mask[i];
        assign east_data[i] = {g_slot[i].data[19:12], g_slot[i].data[10:0]};
    end

    ofu_east #(
        .REACH (REACH)
    ) u_east (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (exit_valid),
        .hit       (east_hit),
        .data      (east_data),
        .candidate (east_candidate)
    );

endmodule
