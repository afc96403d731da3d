// ============================================================================
// skid_check.sv              ingress skid buffer occupancy properties
// ============================================================================

module ofu_ingress_skid_check (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       s_axis_tvalid,
    input  logic       s_axis_tready,
    input  logic [4:0] head_kind,
    input  logic       kind_pixel,
    input  logic       kind_row_end,
    input  logic       kind_short_end,
    input  logic       kind_config_midrow,
    input  logic       kind_config_row,
    input  logic       pop,
    input  logic [7:0] parser,
    input  logic       parser_run,
    input  logic       parser_pad,
    input  logic       parser_flush,
    input  logic       stop_pending
);

    // Reset is free, except held low in the first cycle as at power-on
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // Occupancy
    logic accept;
    logic head_empty;
    logic head_ends;
    logic head_config;

    assign accept      = s_axis_tvalid & s_axis_tready;
    assign head_empty  = (head_kind == '0);
    assign head_ends   = kind_row_end | kind_short_end;
    assign head_config = kind_config_midrow | kind_config_row;

    // Every accepted beat finds the single entry free or leaving
    always_comb begin
        beat_finds_room: assert (!accept || head_empty || pop);
    end

    // Induction invariants
    always_comb begin
        parser_one_hot:   assert (parser != '0 && (parser & (parser - 8'd1)) == '0);
        waits_stopped:    assert (parser_run || stop_pending);
        end_stopped:      assert (!(head_ends || head_config) || stop_pending);
        flush_empty:      assert (!(parser_pad || parser_flush) || head_empty);
        kind_legal:       assert (kind_pixel + kind_config_midrow + kind_config_row <= 2'd1
                                  && !(kind_row_end && kind_short_end)
                                  && (!head_ends || kind_pixel));
    end

endmodule

bind ofu_ingress ofu_ingress_skid_check u_skid_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .head_kind          (head_kind),
    .kind_pixel         (head_kind[KIND_PIXEL]),
    .kind_row_end       (head_kind[KIND_ROW_END]),
    .kind_short_end     (head_kind[KIND_SHORT_END]),
    .kind_config_midrow (head_kind[KIND_CONFIG_MIDROW]),
    .kind_config_row    (head_kind[KIND_CONFIG_ROW]),
    .pop                (pop),
    .parser             (parser),
    .parser_run         (parser[PARSE_RUN]),
    .parser_pad         (parser[PARSE_PAD]),
    .parser_flush       (parser[PARSE_FLUSH]),
    .stop_pending       (stop_pending)
);
