// ============================================================================
// latency_tb.sv              beat to FIFO write latency, full-width rows
// ============================================================================

`timescale 1ns / 1ps

// The clk_pix period of the grade under test, set when the bench is built
module latency_tb #(
    parameter real PIX_PERIOD = 10.716
);

    localparam int  WIDTH       = 960;
    localparam int  HEIGHT      = 4;
    localparam int  REACH       = 64;
    localparam real FAB_PERIOD  = 11.11;
    localparam real SAMPLE_LEAD = 0.01;
    localparam real DRIVE_LAG   = 1.0;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk_pix       = 1'b0;
    logic         clk_fab       = 1'b0;
    logic         rst_pix_n     = 1'b1;
    logic         rst_fab_n     = 1'b1;
    logic [127:0] s_axis_tdata  = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tlast  = 1'b0;
    logic         s_axis_tuser  = 1'b0;
    wire          s_axis_tready;
    wire  [95:0]  m_axis_tdata;
    wire          m_axis_tvalid;
    wire          m_axis_tlast;
    wire          m_axis_tuser;
    wire  [8:0]   scan_out;

    ofu dut (
        .clk_pix       (clk_pix),
        .rst_pix_n     (rst_pix_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (9'b0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    event pix_sample;

    initial begin
        forever begin
            #(PIX_PERIOD / 2.0 - SAMPLE_LEAD);
            -> pix_sample;
            #(SAMPLE_LEAD);
            clk_pix = 1'b1;
            #(PIX_PERIOD / 2.0);
            clk_pix = 1'b0;
        end
    end

    initial begin
        #3.7;
        forever begin
            #(FAB_PERIOD / 2.0);
            clk_fab = ~clk_fab;
        end
    end

    // ========================================================================
    // Beats
    // ========================================================================

    typedef struct packed {
        logic [127:0] data;
        logic         last;
        logic         user;
        logic         row_start;
    } beat_t;

    typedef struct packed {
        logic        pixel;
        logic        row_start;
        logic [31:0] row;
        logic [31:0] column;
        logic [31:0] cycle;
    } accepted_t;

    beat_t     beats[$];
    accepted_t accepted[$];

    int unsigned rng_state = 32'h1f2e_3d4c;

    function automatic int unsigned random_word();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic void add_config(bit pass);
        beat_t b;
        b            = '0;
        b.data[9:0]   = WIDTH;
        b.data[19:10] = HEIGHT;
        b.data[26:20] = REACH;
        b.data[29:27] = 3'd1;
        b.data[30]    = pass;
        b.user       = 1'b1;
        beats.push_back(b);
    endfunction

    // Holes in runs and single pixels, side words with present candidates
    function automatic void add_rows(bit pass);
        beat_t b;
        int    run;
        run = 0;
        for (int row = 0; row < HEIGHT; row++) begin
            for (int column = 0; column < WIDTH; column++) begin
                b             = '0;
                b.data[10:0]  = 11'(200 + column / 4 + 8 * row);
                b.data[19:12] = 8'(1 + column / 200);
                if (run == 0 && random_word() % 100 < 3)
                    run = 1 + random_word() % 20;
                b.data[11] = (run == 0) && (random_word() % 100 >= 4);
                if (run > 0)
                    run--;
                if (pass)
                    b.data[115:20] = {5'b0, 1'b1, 7'd3, 8'd2, 11'd500,
                                      5'b0, 1'b1, 7'd2, 8'd2, 11'd450,
                                      5'b0, 1'b1, 7'd1, 8'd1, 11'd400};
                b.last      = (column == WIDTH - 1);
                b.row_start = (column == 0);
                beats.push_back(b);
            end
        end
    endfunction

    // ========================================================================
    // Measurement
    // ========================================================================

    longint cycle          = 0;
    int     limit          = 90;
    int     latency_max    = 0;
    int     row_start_max  = 0;
    int     worst_row      = 0;
    int     worst_column   = 0;
    int     writes         = 0;
    int     pixels_timed   = 0;
    int     errors         = 0;
    int     pixels_sent    = 0;

    // Every accepted beat gives one FIFO write, in order (full rows, no
    // padding), so each write is matched to the oldest unmatched beat.
    initial begin : monitor
        bit        fire;
        bit        write;
        accepted_t a;
        int        latency;
        forever begin
            @(pix_sample);
            fire  = s_axis_tvalid && s_axis_tready && rst_pix_n;
            write = dut.u_egress_fifo.write && rst_pix_n;
            @(posedge clk_pix);
            cycle++;
            if (fire) begin
                a           = '0;
                a.pixel     = !beats[0].user;
                a.row_start = beats[0].row_start;
                a.row       = 32'(pixels_sent / WIDTH);
                a.column    = 32'(pixels_sent % WIDTH);
                a.cycle     = 32'(cycle);
                if (a.pixel)
                    pixels_sent++;
                accepted.push_back(a);
                void'(beats.pop_front());
            end
            if (write) begin
                writes++;
                if (accepted.size() == 0) begin
                    $display("ERROR FIFO write %0d with no beat waiting for it", writes);
                    errors++;
                end else begin
                    a = accepted.pop_front();
                    if (a.pixel) begin
                        latency = int'(cycle) - int'(a.cycle);
                        pixels_timed++;
                        if (latency > latency_max) begin
                            latency_max  = latency;
                            worst_row    = int'(a.row);
                            worst_column = int'(a.column);
                        end
                        if (a.row_start && a.row > 0 && latency > row_start_max)
                            row_start_max = latency;
                    end
                end
            end
            #(DRIVE_LAG);
            if (beats.size() > 0) begin
                s_axis_tdata  = beats[0].data;
                s_axis_tlast  = beats[0].last;
                s_axis_tuser  = beats[0].user;
                s_axis_tvalid = 1'b1;
            end else begin
                s_axis_tvalid = 1'b0;
            end
        end
    end

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        void'($value$plusargs("limit=%d", limit));
        add_config(1'b0);
        add_rows(1'b0);
        add_config(1'b1);
        add_rows(1'b1);
        add_config(1'b0);

        #0.5;
        rst_pix_n = 1'b0;
        rst_fab_n = 1'b0;
        #(20 * PIX_PERIOD);
        rst_fab_n = 1'b1;
        rst_pix_n = 1'b1;

        while ((beats.size() > 0 || accepted.size() > 0) && cycle < 40000)
            @(posedge clk_pix);
        repeat (10) @(posedge clk_pix);

        $display("FIGURE latency_max %0d", latency_max);
        $display("NOTE worst pixel is row %0d column %0d; worst first pixel of a later row %0d",
                 worst_row, worst_column, row_start_max);
        $display("NOTE %0d pixels timed over %0d FIFO writes in %0d clk_pix cycles, limit %0d",
                 pixels_timed, writes, cycle, limit);
        if (beats.size() > 0 || accepted.size() > 0) begin
            $display("ERROR %0d beats not accepted and %0d not written after %0d cycles",
                     beats.size(), accepted.size(), cycle);
            errors++;
        end
        if (pixels_timed != 2 * WIDTH * HEIGHT) begin
            $display("ERROR %0d pixels timed, %0d sent", pixels_timed, 2 * WIDTH * HEIGHT);
            errors++;
        end
        if (latency_max > limit) begin
            $display("ERROR latency %0d clk_pix cycles is above %0d", latency_max, limit);
            errors++;
        end
        if (errors == 0)
            $display("LATENCY PASS");
        else
            $display("LATENCY FAIL");
        $finish;
    end

endmodule
