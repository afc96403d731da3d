// ============================================================================
// ofu_ingress.sv             skid buffer, parser, configuration and credit
// ============================================================================

module ofu_ingress #(
    parameter int REACH = 64
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // Ingress stream
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]       s_axis_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               s_axis_tvalid,
    output logic               s_axis_tready,
    input  logic               s_axis_tlast,
    input  logic               s_axis_tuser,

    // Egress FIFO, clk_pix side
    input  logic               fifo_pix_ready,
    input  logic [5:0]         fifo_free,
    input  logic               fifo_write,

    // Window input
    output logic               shift,
    output logic               shift_occupied,
    output logic [19:0]        shift_pixel,
    output logic [95:0]        shift_side,
    input  logic               commit,

    // Configuration in force
    output logic               pass_start,
    output logic [9:0]         width_last,
    output logic [6:0]         reach,
    output logic [REACH:1]     reach_mask,
    output logic [2:0]         bias,
    output logic               pass,
    output logic               refine_off,

    // Status request
    output logic               status_issue,
    output logic [8:0]         status_flags
);

    // ------------------------------------------------------------------------
    // State encodings
    // ------------------------------------------------------------------------

    // Both machines are one-hot. Every transition tests one state bit with
    // port bits and registered flags only, and the extra states (SKIP_LAST,
    // PAD_CONFIG, FLUSH_CONFIG, STATUS) stand for conditions that would
    // otherwise be stored and decoded, after "Performance Targeted Synthesis
    // of ASM Controllers on FPGA", section 2.

    // Pass sequencer, at acceptance
    localparam int SEQ_IDLE      = 0;
    localparam int SEQ_ROW       = 1;
    localparam int SEQ_SKIP      = 2;
    localparam int SEQ_SKIP_LAST = 3;
    localparam int SEQ_DONE      = 4;
    localparam int SEQ_HOLD      = 5;

    // Parser, at the skid buffer head
    localparam int PARSE_RUN          = 0;
    localparam int PARSE_PAD          = 1;
    localparam int PARSE_FLUSH        = 2;
    localparam int PARSE_PAD_CONFIG   = 3;
    localparam int PARSE_FLUSH_CONFIG = 4;
    localparam int PARSE_WAIT         = 5;
    localparam int PARSE_STATUS       = 6;
    localparam int PARSE_APPLY        = 7;

    // Skid entry kinds
    localparam int KIND_PIXEL         = 0;
    localparam int KIND_ROW_END       = 1;
    localparam int KIND_SHORT_END     = 2;
    localparam int KIND_CONFIG_MIDROW = 3;
    localparam int KIND_CONFIG_ROW    = 4;

    localparam int MAX_WIDTH  = 960;
    localparam int MAX_HEIGHT = 540;

    // Credit is registered, so it must also cover the word committed in the
    // cycle it is computed, which the count does not hold yet, and the word
    // of the shift that it allows.
    localparam logic [6:0] CREDIT_RESERVE = 7'd1;

    logic [5:0] sequencer;
    logic [5:0] sequencer_next;
    logic [7:0] parser;
    logic [7:0] parser_next;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic           configured;
    logic           zero_rule;
    logic [9:0]     height_last;
    logic           config_clk;
    logic           apply;

    logic [4:0]     head_kind;
    logic [115:0]   head_data;

    logic           config_ok;
    logic           config_same_size;

    assign apply = parser[PARSE_APPLY];

    ofu_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            configured  <= 1'b0;
            zero_rule   <= 1'b0;
            refine_off  <= 1'b0;
            width_last  <= '0;
            height_last <= '0;
            reach       <= '0;
            reach_mask  <= '0;
            bias        <= '0;
            pass        <= 1'b0;
        end else begin
            configured  <= config_ok;
            zero_rule   <= config_ok & head_data[31];
            refine_off  <= config_ok & head_data[32];
            width_last  <= head_data[9:0] - 10'd1;
            height_last <= head_data[19:10] - 10'd1;
            reach       <= head_data[26:20];
            for (int i = 1; i <= REACH; i++) begin
                reach_mask[i] <= (head_data[26:20] >= 7'(i));
            end
            bias        <= head_data[29:27];
            pass        <= config_ok & head_data[30];
        end
    end

    assign pass_start = apply;

    // Range and size checks on the waiting configuration beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_ok        <= 1'b0;
            config_same_size <= 1'b0;
        end else begin
            config_ok        <= (head_data[9:0] != 10'd0)
                              & (head_data[9:0] <= 10'(MAX_WIDTH))
                              & (head_data[19:10] != 10'd0)
                              & (head_data[19:10] <= 10'(MAX_HEIGHT))
                              & (head_data[26:20] != 7'd0)
                              & (head_data[26:20] <= 7'(REACH));
            config_same_size <= (head_data[9:0] - 10'd1 == width_last)
                              & (head_data[19:10] - 10'd1 == height_last);
        end
    end

    // ------------------------------------------------------------------------
    // Acceptance and pass sequencer
    // ------------------------------------------------------------------------

    logic [9:0] accept_column;
    logic [9:0] accept_row;
    logic       column_last;
    logic       row_last;
    logic       accept;
    logic       config_in;
    logic       pixel_in;
    logic       counted;
    logic       row_ends;
    logic       long_end;
    logic       short_end;
    logic       enters;
    logic       stop;
    logic       midrow;

    assign column_last = (accept_column == width_last);
    assign row_last    = (accept_row == height_last);
    assign midrow      = sequencer[SEQ_ROW] & (accept_column != 10'd0);

    assign accept    = s_axis_tvalid & s_axis_tready;
    assign config_in = accept & s_axis_tuser;
    assign pixel_in  = accept & ~s_axis_tuser;
    assign counted   = pixel_in & sequencer[SEQ_ROW];
    assign row_ends  = counted & (s_axis_tlast | column_last);
    assign long_end  = counted & ~s_axis_tlast & column_last;
    assign short_end = counted & s_axis_tlast & ~column_last;
    assign enters    = config_in | counted;
    assign stop      = config_in | row_ends;

    always_comb begin
        sequencer_next = '0;

        sequencer_next[SEQ_IDLE] = sequencer[SEQ_IDLE] & ~config_in
                                 | sequencer[SEQ_HOLD] & apply & ~config_ok;

        sequencer_next[SEQ_ROW] = sequencer[SEQ_ROW] & ~config_in & ~long_end & ~(row_ends & row_last)
                                | sequencer[SEQ_SKIP] & pixel_in & s_axis_tlast
                                | sequencer[SEQ_HOLD] & apply & config_ok;

        sequencer_next[SEQ_SKIP] = sequencer[SEQ_SKIP] & ~config_in & ~(pixel_in & s_axis_tlast)
                                 | long_end & ~row_last;

        sequencer_next[SEQ_SKIP_LAST] = sequencer[SEQ_SKIP_LAST] & ~config_in & ~(pixel_in & s_axis_tlast)
                                      | long_end & row_last;

        sequencer_next[SEQ_DONE] = sequencer[SEQ_DONE] & ~config_in
                                 | counted & s_axis_tlast & row_last
                                 | sequencer[SEQ_SKIP_LAST] & pixel_in & s_axis_tlast;

        sequencer_next[SEQ_HOLD] = sequencer[SEQ_HOLD] & ~apply
                                 | config_in;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequencer <= 6'b000001;
        end else begin
            sequencer <= sequencer_next;
        end
    end

    // Row and column of the next counted beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_column <= '0;
            accept_row    <= '0;
        end else if (apply) begin
            accept_column <= '0;
            accept_row    <= '0;
        end else if (row_ends) begin
            accept_column <= '0;
            accept_row    <= accept_row + 10'd1;
        end else if (counted) begin
            accept_column <= accept_column + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Period flags
    // ------------------------------------------------------------------------

    logic flag_short_row;
    logic flag_long_row;
    logic flag_dropped;
    logic flag_complete;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_short_row <= 1'b0;
            flag_long_row  <= 1'b0;
            flag_dropped   <= 1'b0;
            flag_complete  <= 1'b0;
        end else if (apply) begin
            flag_short_row <= 1'b0;
            flag_long_row  <= 1'b0;
            flag_dropped   <= 1'b0;
            flag_complete  <= 1'b0;
        end else begin
            flag_short_row <= flag_short_row | short_end | config_in & midrow;
            flag_long_row  <= flag_long_row | long_end;
            flag_dropped   <= flag_dropped | pixel_in & (sequencer[SEQ_IDLE] | sequencer[SEQ_DONE]);
            flag_complete  <= flag_complete | (row_ends | config_in & midrow) & row_last;
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // One entry is enough, because ready is registered from the same terms
    // as the credit flag and is low while the parser holds the entry. Every
    // accepted beat therefore finds the entry empty or leaving.
    logic [4:0]     in_kind;
    logic           pop;
    logic           push;
    logic           head_clk;

    assign in_kind[KIND_PIXEL]         = ~s_axis_tuser;
    assign in_kind[KIND_ROW_END]       = ~s_axis_tuser & column_last;
    assign in_kind[KIND_SHORT_END]     = ~s_axis_tuser & s_axis_tlast & ~column_last;
    assign in_kind[KIND_CONFIG_MIDROW] = s_axis_tuser & midrow;
    assign in_kind[KIND_CONFIG_ROW]    = s_axis_tuser & ~midrow;

    assign pop = push | apply;

    // An empty entry has no kind bit set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_kind <= '0;
        end else if (enters) begin
            head_kind <= in_kind;
        end else if (pop) begin
            head_kind <= '0;
        end
    end

    ofu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (enters),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= '0;
        end else begin
            head_data <= s_axis_tdata[115:0];
        end
    end

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------

    logic [5:0] in_flight;
    logic       credit_ok;
    logic       credit_ok_next;
    logic       drained;

    assign credit_ok_next = fifo_pix_ready
                          & ({1'b0, fifo_free} > {1'b0, in_flight} + CREDIT_RESERVE);
    assign drained        = (in_flight == 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            credit_ok <= 1'b0;
        end else begin
            in_flight <= in_flight + 6'(commit | status_issue) - 6'(fifo_write);
            credit_ok <= credit_ok_next;
        end
    end

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    logic [9:0] parse_column;
    logic [6:0] flush_count;
    logic       pad_last;
    logic       flush_last;
    logic       pad;
    logic       flush;
    logic       row_done;

    assign pad_last   = (parse_column == width_last);
    assign flush_last = (flush_count == 7'(REACH - 1));

    assign push  = parser[PARSE_RUN] & head_kind[KIND_PIXEL] & credit_ok;
    assign pad   = (parser[PARSE_PAD] | parser[PARSE_PAD_CONFIG]) & credit_ok;
    assign flush = (parser[PARSE_FLUSH] | parser[PARSE_FLUSH_CONFIG]) & credit_ok;

    always_comb begin
        parser_next = '0;

        parser_next[PARSE_RUN] = parser[PARSE_RUN] & ~(push & (head_kind[KIND_ROW_END] | head_kind[KIND_SHORT_END]))
                                                   & ~head_kind[KIND_CONFIG_MIDROW]
                                                   & ~head_kind[KIND_CONFIG_ROW]
                               | parser[PARSE_FLUSH] & credit_ok & flush_last
                               | apply;

        parser_next[PARSE_PAD] = parser[PARSE_PAD] & ~(credit_ok & pad_last)
                               | push & head_kind[KIND_SHORT_END];

        parser_next[PARSE_FLUSH] = parser[PARSE_FLUSH] & ~(credit_ok & flush_last)
                                 | push & head_kind[KIND_ROW_END]
                                 | parser[PARSE_PAD] & credit_ok & pad_last;

        parser_next[PARSE_PAD_CONFIG] = parser[PARSE_PAD_CONFIG] & ~(credit_ok & pad_last)
                                      | parser[PARSE_RUN] & head_kind[KIND_CONFIG_MIDROW];

        parser_next[PARSE_FLUSH_CONFIG] = parser[PARSE_FLUSH_CONFIG] & ~(credit_ok & flush_last)
                                        | parser[PARSE_PAD_CONFIG] & credit_ok & pad_last;

        parser_next[PARSE_WAIT] = parser[PARSE_WAIT] & ~drained
                                | parser[PARSE_FLUSH_CONFIG] & credit_ok & flush_last
                                | parser[PARSE_RUN] & head_kind[KIND_CONFIG_ROW];

        parser_next[PARSE_STATUS] = parser[PARSE_STATUS] & ~credit_ok
                                  | parser[PARSE_WAIT] & drained;

        parser_next[PARSE_APPLY] = parser[PARSE_STATUS] & credit_ok;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parser <= 8'b00000001;
        end else begin
            parser <= parser_next;
        end
    end

    // Column of the next pixel into the window, and flush count
    assign row_done = push & head_kind[KIND_ROW_END] | pad & pad_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parse_column <= '0;
        end else if (row_done) begin
            parse_column <= '0;
        end else if (push | pad) begin
            parse_column <= parse_column + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_count <= '0;
        end else if (flush) begin
            flush_count <= flush_last ? 7'd0 : flush_count + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Window input
    // ------------------------------------------------------------------------

    // Under the zero rule a valid pixel of disparity 0 enters the window as
    // a hole, so every unit after the ingress takes it as one.
    logic zero_hole;

    assign zero_hole      = zero_rule & (head_data[10:0] == 11'd0);
    assign shift          = push | pad | flush;
    assign shift_occupied = push | pad;
    assign shift_pixel    = push ? {head_data[19:12], head_data[11] & ~zero_hole, head_data[10:0]} : 20'd0;
    assign shift_side     = push ? head_data[115:20] : 96'd0;

    // ------------------------------------------------------------------------
    // Status request
    // ------------------------------------------------------------------------

    logic no_pass_one;

    assign no_pass_one = config_ok & head_data[30]
                       & ~(configured & ~pass & flag_complete & config_same_size & (zero_rule == head_data[31]));

    assign status_issue = parser[PARSE_STATUS] & credit_ok;
    assign status_flags = {zero_rule,
                           no_pass_one,
                           ~config_ok,
                           flag_dropped,
                           configured & ~flag_complete,
                           flag_long_row,
                           flag_short_row,
                           configured,
                           pass};

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Ready falls behind a row's last beat or a configuration beat and rises
    // in the cycle after the row's last flush shift or the configuration's
    // apply, so the next row's beats never wait in the skid buffer.
    logic stop_pending;
    logic stop_pending_next;
    logic ready_next;

    assign stop_pending_next = stop_pending & ~(parser[PARSE_FLUSH] & credit_ok & flush_last) & ~apply
                             | stop;
    assign ready_next        = credit_ok_next & ~stop_pending_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_pending  <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            stop_pending  <= stop_pending_next;
            s_axis_tready <= ready_next;
        end
    end

endmodule
