// ============================================================================
// ofu_east.sv                east candidate, two-stage priority select
// ============================================================================

module ofu_east #(
    parameter int REACH = 64
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 load,
    input  logic [REACH:1]       hit,
    input  logic [REACH:1][18:0] data,
    output logic [31:0]          candidate
);

    localparam int GROUPS     = (REACH + 7) / 8;
    localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

    // ------------------------------------------------------------------------
    // Stage 1, first hit within each group of eight slots
    // ------------------------------------------------------------------------

    logic [GROUPS-1:0]       group_hit;
    logic [GROUPS-1:0][2:0]  group_index;
    logic [GROUPS-1:0][18:0] group_data;
    logic                    stage_clk;

    ofu_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [7:0]  hits;
        logic [7:0]  first;
        logic [2:0]  index;
        logic [18:0] selected;

        for (genvar j = 0; j < 8; j++) begin : g_lane
            if (g * 8 + j + 1 <= REACH) begin : g_used
                assign hits[j] = hit[g * 8 + j + 1];
            end else begin : g_unused
                assign hits[j] = 1'b0;
            end
        end

        always_comb begin
            for (int j = 0; j < 8; j++) begin
                first[j] = hits[j];
                for (int k = 0; k < j; k++) begin
                    first[j] = first[j] & ~hits[k];
                end
            end
        end

        assign index[0] = first[1] | first[3] | first[5] | first[7];
        assign index[1] = first[2] | first[3] | first[6] | first[7];
        assign index[2] = first[4] | first[5] | first[6] | first[7];

        always_comb begin
            selected = '0;
            for (int j = 0; j < 8; j++) begin
                if (g * 8 + j + 1 <= REACH) begin
                    selected = selected | ({19{first[j]}} & data[g * 8 + j + 1]);
                end
            end
        end

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                group_hit[g]   <= 1'b0;
                group_index[g] <= '0;
                group_data[g]  <= '0;
            end else begin
                group_hit[g]   <= |hits;
                group_index[g] <= index;
                group_data[g]  <= selected;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2, first group with a hit
    // ------------------------------------------------------------------------

    logic [GROUPS-1:0]     group_first;
    logic [GROUP_BITS-1:0] group_number;
    logic [2:0]            lane_number;
    logic [18:0]           found;
    logic [6:0]            distance;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_first[g] = group_hit[g];
            for (int k = 0; k < g; k++) begin
                group_first[g] = group_first[g] & ~group_hit[k];
            end
        end
    end

    always_comb begin
        group_number = '0;
        lane_number  = '0;
        found        = '0;
        for (int g = 0; g < GROUPS; g++) begin
            group_number = group_number | ({GROUP_BITS{group_first[g]}} & GROUP_BITS'(g));
            lane_number  = lane_number | ({3{group_first[g]}} & group_index[g]);
            found        = found | ({19{group_first[g]}} & group_data[g]);
        end
    end

    // Slot i holds the pixel i columns east, so the distance is the slot.
    assign distance  = 7'({group_number, lane_number}) + 7'd1;
    assign candidate = (|group_hit) ? {5'd0, 1'b1, distance, found} : 32'd0;

endmodule
