// ============================================================================
// ofu_async_fifo.sv          egress FIFO from clk_pix to clk_fab
// ============================================================================

module ofu_async_fifo (
    input  logic        scan_en,

    // Write side, clk_pix
    input  logic        clk_pix,
    input  logic        rst_pix_sync_n,
    input  logic        write,
    input  logic [97:0] write_data,
    output logic [5:0]  free,
    output logic [15:0] lost,
    input  logic        lost_clear,
    output logic        pix_ready,

    // Read side, clk_fab
    input  logic        clk_fab,
    input  logic        rst_fab_sync_n,
    output logic [95:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser
);

    localparam int DEPTH = 32;

    // Cycles between seeing the clk_fab request, or after a clk_pix reset
    // seeing the read pointer follow, and counting the queued words. They
    // cover the read pointer copy that may cross one clk_fab cycle behind
    // the request, plus its binary register.
    localparam int ACCOUNT_WAIT = 4;

    // clk_fab cycles of acknowledge before the clk_fab request is dropped.
    // The copied read pointer must have crossed before clk_pix ends its
    // drop phase and trusts the pointer again.
    localparam int COPY_SETTLE = 3;

    function automatic logic [5:0] to_gray(input logic [5:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [5:0] from_gray(input logic [5:0] gray);
        logic [5:0] binary;
        binary[5] = gray[5];
        for (int i = 4; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Pointer and handshake copies carry no reset. A copy that reset to zero
    // would show the other side a pointer jump, and the handshake must keep
    // running while its own domain is in reset.
    logic [5:0] write_gray;
    logic [5:0] read_gray;
    logic       pix_request;
    logic       pix_ack;
    logic       fab_request;
    logic       fab_ack;

    logic [5:0] write_gray_sync;
    logic [5:0] read_gray_sync;
    logic       pix_request_seen;
    logic       pix_ack_seen;
    logic       fab_request_seen;
    logic       fab_ack_seen;

    ofu_sync #(.WIDTH(6)) u_sync_write_gray  (.clk(clk_fab), .rst_n(1'b1), .d(write_gray),  .q(write_gray_sync));
    ofu_sync #(.WIDTH(1)) u_sync_pix_request (.clk(clk_fab), .rst_n(1'b1), .d(pix_request), .q(pix_request_seen));
    ofu_sync #(.WIDTH(1)) u_sync_pix_ack     (.clk(clk_fab), .rst_n(1'b1), .d(pix_ack),     .q(pix_ack_seen));
    ofu_sync #(.WIDTH(6)) u_sync_read_gray   (.clk(clk_pix), .rst_n(1'b1), .d(read_gray),   .q(read_gray_sync));
    ofu_sync #(.WIDTH(1)) u_sync_fab_request (.clk(clk_pix), .rst_n(1'b1), .d(fab_request), .q(fab_request_seen));
    ofu_sync #(.WIDTH(1)) u_sync_fab_ack     (.clk(clk_pix), .rst_n(1'b1), .d(fab_ack),     .q(fab_ack_seen));

    // ========================================================================
    // clk_pix side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            pix_request <= 1'b1;
        end else if (fab_ack_seen) begin
            pix_request <= 1'b0;
        end
    end

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= ~pix_request & ~fab_ack_seen;
        end
    end

    // ------------------------------------------------------------------------
    // clk_fab reset: drop, count and acknowledge
    // ------------------------------------------------------------------------

    logic       drop_hold;
    logic [2:0] drop_wait;
    logic       dropping;
    logic       account;
    logic       read_followed;

    assign dropping = fab_request_seen | drop_hold;
    assign account  = drop_hold & ~pix_ack & (drop_wait == 3'(ACCOUNT_WAIT - 1));

    // The wait runs only once the read pointer has followed the write
    // pointer after a clk_pix reset (below), so that no count is taken
    // against a read pointer from before the write pointer's clear.
    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            drop_hold <= 1'b0;
            drop_wait <= '0;
            pix_ack   <= 1'b0;
        end else if (!drop_hold) begin
            drop_hold <= fab_request_seen;
            drop_wait <= '0;
        end else if (!pix_ack) begin
            if (read_followed) begin
                drop_wait <= drop_wait + 3'd1;
            end
            pix_ack <= account;
        end else if (!fab_request_seen) begin
            drop_hold <= 1'b0;
            pix_ack   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    logic [5:0] write_pointer;
    logic [5:0] read_pointer_sync;
    logic [5:0] queued;
    logic       write_accept;
    logic [2:0] request_age;
    logic       clear_pointer;

    assign queued       = write_pointer - read_pointer_sync;
    assign write_accept = write & pix_ready & ~dropping;

    // Both pointers start undefined. When both domains are in reset, the
    // write pointer is cleared once its own request has stood for four
    // cycles, so clk_fab already ignores it, and the read pointer follows
    // by the usual copy. A reset of one domain alone never clears it.
    assign clear_pointer = ~rst_pix_sync_n & fab_request_seen & pix_request & (&request_age);

    always_ff @(posedge clk_pix) begin
        request_age       <= {request_age[1:0], pix_request};
        read_pointer_sync <= from_gray(read_gray_sync);
        write_gray        <= to_gray(write_pointer);
        if (clear_pointer) begin
            write_pointer <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer + 6'd1;
        end
    end

    // The clear is a jump that reaches the read pointer through the clk_fab
    // copy and comes back through the read pointer's synchronizer, about ten
    // cycles, and a late clk_fab reset makes it up to the last cycle of the
    // clk_pix reset. After a clk_pix reset the read pointer counts as
    // followed once it has been seen equal to the write pointer: no word is
    // written before, since s_axis_tready stays low until the clk_pix
    // handshake ends, and clk_fab copies the write pointer until then.
    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            read_followed <= 1'b0;
        end else if (read_pointer_sync == write_pointer) begin
            read_followed <= 1'b1;
        end
    end

    always_comb begin
        if (!pix_ready) begin
            free = '0;
        end else if (dropping) begin
            free = 6'(DEPTH);
        end else begin
            free = 6'(DEPTH) - queued;
        end
    end

    // ------------------------------------------------------------------------
    // Lost words
    // ------------------------------------------------------------------------

    logic [5:0]  lost_add;
    logic [16:0] lost_sum;

    assign lost_add = (account ? queued : 6'd0) + {5'd0, write & dropping};
    assign lost_sum = (lost_clear ? 17'd0 : {1'b0, lost}) + 17'(lost_add);

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            lost <= '0;
        end else begin
            lost <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][97:0] storage;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [97:0] word;

        ofu_clock_gate u_gate (
            .clk         (clk_pix),
            .enable      (write_accept & (write_pointer[4:0] == 5'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign storage[entry] = word;
    end

    // ========================================================================
    // clk_fab side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    logic [1:0] ack_count;

    always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
        if (!rst_fab_sync_n) begin
            fab_request <= 1'b1;
            ack_count   <= '0;
        end else begin
            if (!pix_ack_seen) begin
                ack_count <= '0;
            end else if (ack_count != 2'(COPY_SETTLE)) begin
                ack_count <= ack_count + 2'd1;
            end
            if (ack_count == 2'(COPY_SETTLE)) begin
                fab_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
        if (!rst_fab_sync_n) begin
            fab_ack <= 1'b0;
        end else begin
            fab_ack <= pix_request_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    logic [5:0] read_pointer;
    logic [5:0] write_pointer_sync;
    logic [5:0] available;
    logic       copy_pointer;
    logic       load_allowed;
    logic       out_valid;
    logic       orphan;
    logic       head_held;
    logic       accept;

    // The copy stops as soon as clk_fab drops its own request, because
    // clk_pix may write again once it sees the request fall.
    assign copy_pointer = pix_request_seen | (pix_ack_seen & fab_request);
    assign load_allowed = ~fab_request & ~pix_ack_seen & ~pix_request_seen;
    assign head_held    = out_valid & ~orphan;
    assign accept       = out_valid & m_axis_tready;
    assign available    = write_pointer_sync - read_pointer;

    always_ff @(posedge clk_fab) begin
        write_pointer_sync <= from_gray(write_gray_sync);
        read_gray          <= to_gray(read_pointer);
        if (copy_pointer) begin
            read_pointer <= write_pointer_sync;
        end else if (accept & ~orphan) begin
            read_pointer <= read_pointer + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The presented word stays in the register until it is accepted. A word
    // presented when a clk_pix reset is seen is an orphan: the read pointer
    // has moved past it, so its acceptance must not advance the pointer.
    logic [4:0]  read_address;
    logic        next_ready;
    logic        out_load;
    logic [97:0] out_data;

    assign read_address = head_held ? read_pointer[4:0] + 5'd1 : read_pointer[4:0];
    assign next_ready   = head_held ? (available > 6'd1) : (available != 6'd0);
    assign out_load     = load_allowed & next_ready & (~out_valid | m_axis_tready);

    always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
        if (!rst_fab_sync_n) begin
            out_valid <= 1'b0;
            orphan    <= 1'b0;
            out_data  <= '0;
        end else begin
            if (out_load) begin
                out_valid <= 1'b1;
                out_data  <= storage[read_address];
            end else if (accept) begin
                out_valid <= 1'b0;
            end
            if (accept) begin
                orphan <= 1'b0;
            end else if (pix_request_seen & out_valid) begin
                orphan <= 1'b1;
            end
        end
    end

    assign m_axis_tvalid = out_valid;
    assign m_axis_tdata  = out_data[95:0];
    assign m_axis_tlast  = out_data[96];
    assign m_axis_tuser  = out_data[97];

endmodule
