// ============================================================================
// xprop_tb.sv                four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

    localparam int  WIDTH       = 24;
    localparam int  HEIGHT      = 3;
    localparam real PIX_PERIOD  = 12.86;
    localparam real FAB_PERIOD  = 11.11;
    localparam real SAMPLE_LEAD = 0.01;
    localparam real DRIVE_LAG   = 1.0;
    localparam int  SETTLE      = 3;

    // ========================================================================
    // Design
    // ========================================================================

    // Every design input is known from the start; the design's own state
    // starts unknown.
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
    logic         m_axis_tready = 1'b0;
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
        .m_axis_tready (m_axis_tready),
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
    event fab_sample;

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
        #4.3;
        forever begin
            #(FAB_PERIOD / 2.0 - SAMPLE_LEAD);
            -> fab_sample;
            #(SAMPLE_LEAD);
            clk_fab = 1'b1;
            #(FAB_PERIOD / 2.0);
            clk_fab = 1'b0;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Each domain is judged from the third edge after its reset first acted
    bit pix_judged     = 1'b0;
    bit fab_judged     = 1'b0;
    int pix_edges      = 0;
    int fab_edges      = 0;
    int pix_checks     = 0;
    int fab_checks     = 0;
    int unknown_count  = 0;
    int words          = 0;
    int data_unknown   = 0;
    bit pix_reset_done = 1'b0;
    bit fab_reset_done = 1'b0;

    initial begin
        forever begin
            @(pix_sample);
            if (pix_judged) begin
                pix_checks++;
                if ($isunknown(s_axis_tready)) begin
                    unknown_count++;
                    $error("s_axis_tready is %b at %0.3f ns", s_axis_tready, $realtime);
                end
            end
            @(posedge clk_pix);
            if (pix_reset_done && pix_edges < SETTLE)
                pix_edges++;
            pix_judged = pix_edges >= SETTLE;
        end
    end

    initial begin
        forever begin
            @(fab_sample);
            if (fab_judged) begin
                fab_checks++;
                if ($isunknown(m_axis_tvalid)) begin
                    unknown_count++;
                    $error("m_axis_tvalid is %b at %0.3f ns", m_axis_tvalid, $realtime);
                end else if (m_axis_tvalid) begin
                    if ($isunknown({m_axis_tlast, m_axis_tuser})) begin
                        unknown_count++;
                        $error("m_axis_tlast %b m_axis_tuser %b with m_axis_tvalid at %0.3f ns",
                               m_axis_tlast, m_axis_tuser, $realtime);
                    end
                    if ($isunknown(m_axis_tdata))
                        data_unknown++;
                    if (m_axis_tready)
                        words++;
                end
            end
            @(posedge clk_fab);
            if (fab_reset_done && fab_edges < SETTLE)
                fab_edges++;
            fab_judged = fab_edges >= SETTLE;
            #(DRIVE_LAG);
            m_axis_tready = ($urandom % 4) != 0;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic send(logic [127:0] data, bit last, bit user);
        @(posedge clk_pix);
        #(DRIVE_LAG);
        s_axis_tdata  = data;
        s_axis_tlast  = last;
        s_axis_tuser  = user;
        s_axis_tvalid = 1'b1;
        do
            @(pix_sample);
        while (!(s_axis_tready === 1'b1));
        @(posedge clk_pix);
        #(DRIVE_LAG);
        s_axis_tvalid = 1'b0;
    endtask

    function automatic logic [127:0] configuration(bit pass);
        logic [127:0] data;
        data        = '0;
        data[9:0]   = WIDTH;
        data[19:10] = HEIGHT;
        data[26:20] = 7'd8;
        data[29:27] = 3'd1;
        data[30]    = pass;
        return data;
    endfunction

    task automatic send_pass(bit pass);
        logic [127:0] data;
        send(configuration(pass), 1'b0, 1'b1);
        for (int row = 0; row < HEIGHT; row++) begin
            for (int column = 0; column < WIDTH; column++) begin
                data        = '0;
                data[10:0]  = 11'(300 + 7 * column + 3 * row);
                data[11]    = ((column + row) % 4) != 1;
                data[19:12] = 8'(1 + column / 8);
                send(data, column == WIDTH - 1, 1'b0);
            end
        end
    endtask

    initial begin
        #(20000 * PIX_PERIOD);
        $error("watchdog: the run did not finish");
        $finish;
    end

    initial begin
        bit skip_reset;
        skip_reset = $test$plusargs("skip_reset");

        // Both resets at once, then a frame
        #0.5;
        if (!skip_reset) begin
            rst_pix_n = 1'b0;
            rst_fab_n = 1'b0;
        end
        pix_reset_done = 1'b1;
        fab_reset_done = 1'b1;
        #(20 * PIX_PERIOD);
        rst_pix_n = 1'b1;
        rst_fab_n = 1'b1;
        send_pass(1'b0);
        send_pass(1'b1);

        // Each reset alone in traffic
        fork
            send_pass(1'b0);
            begin
                #(30 * PIX_PERIOD + 2.1);
                rst_fab_n = 1'b0;
                #(16 * FAB_PERIOD + 0.1);
                rst_fab_n = 1'b1;
            end
        join
        repeat (200) @(posedge clk_pix);
        fork
            send_pass(1'b1);
            begin
                #(40 * PIX_PERIOD + 5.3);
                rst_pix_n = 1'b0;
                #(16 * PIX_PERIOD + 0.1);
                rst_pix_n = 1'b1;
            end
        join
        send_pass(1'b0);
        repeat (300) @(posedge clk_pix);

        $display("NOTE %0d clk_pix and %0d clk_fab checks, %0d words, %0d with unknown data bits",
                 pix_checks, fab_checks, words, data_unknown);
        if (unknown_count == 0 && pix_checks > 0 && fab_checks > 0 && words > 0)
            $display("XPROP PASS");
        else
            $error("XPROP FAIL: %0d unknown control outputs, %0d words", unknown_count, words);
        $finish;
    end

endmodule
