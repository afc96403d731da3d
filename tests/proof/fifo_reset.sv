// ============================================================================
// fifo_reset.sv              egress FIFO reset and lost-word properties
// ============================================================================

module fifo_reset #(
    parameter int RESET_EDGES = 16,
    parameter int RATIO       = 2,
    parameter bit START_IDLE  = 1
) (
    (* gclk *) input logic global_clock,
    input  logic pix_toggle,
    input  logic fab_toggle,
    input  logic rst_pix_n,
    input  logic rst_fab_n,
    input  logic admit,
    input  logic write_offer,
    input  logic m_axis_tready
);

    // ------------------------------------------------------------------------
    // Clocks and reset pins
    // ------------------------------------------------------------------------

    logic clk_pix;
    logic clk_fab;
    logic rst_pix_before;
    logic rst_fab_before;
    logic started = 1'b0;

    always_ff @(posedge global_clock) begin
        clk_pix        <= clk_pix ^ pix_toggle;
        clk_fab        <= clk_fab ^ fab_toggle;
        rst_pix_before <= rst_pix_n;
        rst_fab_before <= rst_fab_n;
        started        <= 1'b1;
    end

    // Rising edges in the next step
    logic pix_rise;
    logic fab_rise;

    assign pix_rise = pix_toggle & ~clk_pix;
    assign fab_rise = fab_toggle & ~clk_fab;

    // Both clocks are within a factor of two of each other (77.76 and 90 MHz
    // in func, 20 MHz each in shift). RATIO = 0 leaves the ratio free.
    logic [1:0] fab_since_pix = '0;
    logic [1:0] pix_since_fab = '0;

    always_ff @(posedge global_clock) begin
        if (pix_rise) begin
            fab_since_pix <= '0;
        end else if (fab_rise && fab_since_pix != 2'd3) begin
            fab_since_pix <= fab_since_pix + 2'd1;
        end
        if (fab_rise) begin
            pix_since_fab <= '0;
        end else if (pix_rise && pix_since_fab != 2'd3) begin
            pix_since_fab <= pix_since_fab + 2'd1;
        end
    end

    always_comb begin
        if (RATIO != 0) begin
            assume (!(fab_rise && !pix_rise && fab_since_pix >= 2'(RATIO)));
            assume (!(pix_rise && !fab_rise && pix_since_fab >= 2'(RATIO)));
        end
    end

    // Each reset is held for RESET_EDGES rising edges of its own clock, and
    // both are low together at power-on.
    logic [4:0] pix_low_edges = '0;
    logic [4:0] fab_low_edges = '0;

    always_ff @(posedge clk_pix) begin
        pix_low_edges <= rst_pix_n ? 5'd0 : pix_low_edges + {4'd0, pix_low_edges != 5'd31};
    end

    always_ff @(posedge clk_fab) begin
        fab_low_edges <= rst_fab_n ? 5'd0 : fab_low_edges + {4'd0, fab_low_edges != 5'd31};
    end

    always_comb begin
        if (!started && !START_IDLE) begin
            assume (!rst_pix_n && !rst_fab_n);
        end
        if (started && rst_pix_n && !rst_pix_before) begin
            assume (pix_low_edges >= 5'(RESET_EDGES));
        end
        if (started && rst_fab_n && !rst_fab_before) begin
            assume (fab_low_edges >= 5'(RESET_EDGES));
        end
    end

    logic rst_pix_sync_n;
    logic rst_fab_sync_n;

    ofu_reset_sync u_reset_sync_pix (
        .clk       (clk_pix),
        .rst_n_in  (rst_pix_n),
        .test_mode (1'b0),
        .rst_n_out (rst_pix_sync_n)
    );

    ofu_reset_sync u_reset_sync_fab (
        .clk       (clk_fab),
        .rst_n_in  (rst_fab_n),
        .test_mode (1'b0),
        .rst_n_out (rst_fab_sync_n)
    );

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    // Words are admitted against free entries as by the ingress credit and
    // written after any delay. Every word carries its epoch (the count of
    // clk_pix resets) and its place in the epoch.
    logic [5:0]  free;
    logic [15:0] lost;
    logic        pix_ready;
    logic [5:0]  in_flight;
    logic        admit_ok;
    logic        write;
    logic [7:0]  offered;
    logic [1:0]  epoch = '0;

    assign admit_ok = admit & ({1'b0, free} > {1'b0, in_flight});
    assign write    = write_offer & (in_flight != 6'd0);

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            in_flight <= '0;
            offered   <= '0;
        end else begin
            in_flight <= in_flight + {5'd0, admit_ok} - {5'd0, write};
            offered   <= offered + {7'd0, write};
        end
    end

    always_ff @(negedge rst_pix_sync_n) begin
        epoch <= epoch + 2'd1;
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic [95:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;

    ofu_async_fifo u_fifo (
        .scan_en        (1'b0),
        .clk_pix        (clk_pix),
        .rst_pix_sync_n (rst_pix_sync_n),
        .write          (write),
        .write_data     ({88'd0, epoch, offered}),
        .free           (free),
        .lost           (lost),
        .lost_clear     (1'b0),
        .pix_ready      (pix_ready),
        .clk_fab        (clk_fab),
        .rst_fab_sync_n (rst_fab_sync_n),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser)
    );

    logic [1:0] word_epoch;
    logic [7:0] word_place;
    logic [1:0] load_epoch;

    assign word_epoch = m_axis_tdata[9:8];
    assign word_place = m_axis_tdata[7:0];
    assign load_epoch = u_fifo.storage[u_fifo.read_address][9:8];

    // ------------------------------------------------------------------------
    // Words that a clk_fab reset makes lost
    // ------------------------------------------------------------------------

    // Words offered before clk_pix enters its drop phase are queued or
    // dropped from then on, so none of them may be presented afterwards.
    logic       dropping_before;
    logic [7:0] lost_floor;

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
        if (!rst_pix_sync_n) begin
            dropping_before <= 1'b0;
            lost_floor      <= '0;
        end else begin
            dropping_before <= u_fifo.dropping;
            if (u_fifo.dropping && !dropping_before) begin
                lost_floor <= offered;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Presented words
    // ------------------------------------------------------------------------

    logic       deliver;
    logic       current;
    logic [1:0] fab_epoch         = '0;
    logic       epoch_moved;
    logic [7:0] last_current      = '0;
    logic       any_current       = 1'b0;
    logic [7:0] last_old          = '0;
    logic       any_old           = 1'b0;
    logic [7:0] delivered         = '0;
    logic [2:0] edges_after_reset = '0;
    logic [2:0] edge_number;

    assign deliver     = m_axis_tvalid & m_axis_tready;
    assign current     = (word_epoch == epoch);
    assign epoch_moved = (fab_epoch != epoch);
    assign edge_number = epoch_moved ? 3'd1 : edges_after_reset + {2'd0, edges_after_reset != 3'd7};

    always_ff @(posedge clk_fab) begin
        fab_epoch         <= epoch;
        edges_after_reset <= edge_number;
        if (epoch_moved) begin
            last_old     <= last_current;
            any_old      <= any_current;
            any_current  <= 1'b0;
            delivered    <= '0;
        end
        if (deliver && current) begin
            last_current <= word_place;
            any_current  <= 1'b1;
            delivered    <= (epoch_moved ? 8'd0 : delivered) + 8'd1;
        end
        if (deliver && !current) begin
            last_old <= word_place;
            any_old  <= 1'b1;
        end
    end

    // Checks at every clk_fab edge
    always_ff @(posedge clk_fab) begin
        if (started && rst_fab_sync_n && deliver) begin
            if (current) begin
                in_order:      assert (!(any_current && !epoch_moved) || word_place > last_current);
                written:       assert (word_place < offered);
                not_lost:      assert (word_place >= lost_floor);
            end else begin
                previous_only: assert (word_epoch == epoch - 2'd1);
                old_in_order:  assert (!(epoch_moved ? any_current : any_old)
                                       || word_place > (epoch_moved ? last_current : last_old));
            end
        end
        if (started && rst_fab_sync_n && u_fifo.out_load && load_epoch != epoch) begin
            old_load_early: assert (edge_number <= 3'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Presented word holds until accepted
    // ------------------------------------------------------------------------

    logic       holding;
    logic [9:0] held_word;

    always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
        if (!rst_fab_sync_n) begin
            holding <= 1'b0;
        end else begin
            holding <= m_axis_tvalid & ~m_axis_tready;
        end
    end

    always_ff @(posedge clk_fab) begin
        held_word <= m_axis_tdata[9:0];
    end

    always_comb begin
        if (started && holding) begin
            word_held: assert (m_axis_tvalid && m_axis_tdata[9:0] == held_word);
        end
        if (started && !rst_fab_sync_n) begin
            reset_no_valid: assert (!m_axis_tvalid);
        end
    end

    // ------------------------------------------------------------------------
    // Lost count
    // ------------------------------------------------------------------------

    // Once both handshakes are idle and every written word has left, each
    // word offered since the clk_pix reset was presented or counted.
    logic settled;

    assign settled = rst_pix_sync_n & rst_fab_sync_n
                   & ~u_fifo.pix_request & ~u_fifo.fab_request
                   & ~u_fifo.drop_hold & ~u_fifo.pix_ack & ~u_fifo.fab_ack
                   & ~u_fifo.pix_request_seen & ~u_fifo.pix_ack_seen
                   & ~u_fifo.fab_request_seen & ~u_fifo.fab_ack_seen
                   & (in_flight == 6'd0) & ~m_axis_tvalid & ~epoch_moved
                   & (u_fifo.write_pointer == u_fifo.read_pointer);

    always_comb begin
        if (started && settled) begin
            lost_equal: assert ({8'd0, offered} == {8'd0, delivered} + lost);
        end
    end

    // ------------------------------------------------------------------------
    // Idle start
    // ------------------------------------------------------------------------

    // A run may start from any idle state after recovery instead of the
    // power-on reset. Pointers and storage stay free, which saves the depth
    // of the power-on reset.
    logic [5:0] start_pointer;
    logic [5:0] start_gray;

    assign start_pointer = u_fifo.write_pointer;
    assign start_gray    = start_pointer ^ (start_pointer >> 1);

    always_comb begin
        if (!started && START_IDLE) begin
            assume (rst_pix_n && rst_fab_n);
            assume (u_reset_sync_pix.stage1 && u_reset_sync_pix.stage2);
            assume (u_reset_sync_fab.stage1 && u_reset_sync_fab.stage2);
            assume (!u_fifo.pix_request && !u_fifo.pix_ack && !u_fifo.drop_hold && u_fifo.pix_ready);
            assume (!u_fifo.fab_request && !u_fifo.fab_ack && u_fifo.ack_count == 2'd0);
            assume (!u_fifo.u_sync_pix_request.stage1 && !u_fifo.u_sync_pix_request.stage2);
            assume (!u_fifo.u_sync_pix_ack.stage1 && !u_fifo.u_sync_pix_ack.stage2);
            assume (!u_fifo.u_sync_fab_request.stage1 && !u_fifo.u_sync_fab_request.stage2);
            assume (!u_fifo.u_sync_fab_ack.stage1 && !u_fifo.u_sync_fab_ack.stage2);
            assume (u_fifo.read_pointer == start_pointer);
            assume (u_fifo.write_pointer_sync == start_pointer && u_fifo.read_pointer_sync == start_pointer);
            assume (u_fifo.write_gray == start_gray && u_fifo.read_gray == start_gray);
            assume (u_fifo.u_sync_write_gray.stage1 == start_gray && u_fifo.u_sync_write_gray.stage2 == start_gray);
            assume (u_fifo.u_sync_read_gray.stage1 == start_gray && u_fifo.u_sync_read_gray.stage2 == start_gray);
            assume (!u_fifo.out_valid && !u_fifo.orphan);
            assume (in_flight == 6'd0 && offered == 8'd0 && lost == 16'd0);
            assume (!dropping_before && lost_floor == 8'd0 && !holding);
        end
    end

    // Reach
    always_comb begin
        if (started) begin
            reach_delivery: cover (rst_fab_sync_n && deliver && current && word_place == 8'd2);
            reach_loss:     cover (settled && lost != 16'd0 && delivered != 8'd0);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Kit cells
// ----------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__mux2_1 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);

    assign X = S ? A1 : A0;

endmodule
