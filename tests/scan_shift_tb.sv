// ============================================================================
// scan_shift_tb.sv           scan shift through every chain, netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS    = 9;
    localparam int MAX_LEN   = 4000;
    localparam real HALF_NS  = 25.0;

    logic         clk_pix = 1'b0;
    logic         clk_fab = 1'b0;
    logic         rst_pix_n;
    logic         rst_fab_n;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic         s_axis_tlast;
    logic         s_axis_tuser;
    logic [95:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic         m_axis_tlast;
    logic         m_axis_tuser;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    ofu dut (.*);

    // Shift clocks, 20 MHz in both domains
    always #(HALF_NS) clk_pix = ~clk_pix;

    initial begin
        #7;
        forever #(HALF_NS) clk_fab = ~clk_fab;
    end

    int          length [CHAINS];
    logic        sent   [CHAINS][$];
    int          errors;
    int          expected_length [CHAINS];
    int          cycle;
    logic [8:0]  pattern;

    // Inputs change after the falling edge of clk_pix, outputs are sampled
    // just before it, well clear of both rising edges.
    task automatic shift_cycle(input logic [8:0] value);
        scan_in = value;
        @(posedge clk_pix);
        #20;
    endtask

    initial begin
        errors        = 0;
        scan_en       = 1'b1;
        test_mode     = 1'b1;
        rst_pix_n     = 1'b1;
        rst_fab_n     = 1'b1;
        s_axis_tdata  = '0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        s_axis_tuser  = 1'b0;
        m_axis_tready = 1'b0;
        scan_in       = '0;

        for (int i = 0; i < CHAINS; i++) begin
            length[i] = 0;
            if (!$value$plusargs($sformatf("len%0d=%%d", i), expected_length[i])) begin
                expected_length[i] = -1;
            end
        end

        // Flush every chain with zeros
        repeat (MAX_LEN + 2) shift_cycle('0);
        for (int i = 0; i < CHAINS; i++) begin
            if (scan_out[i] !== 1'b0) begin
                $display("chain %0d: output %b after flushing zeros", i, scan_out[i]);
                errors++;
            end
        end

        // Marker sets the length
        shift_cycle('1);
        cycle = 1;
        while (cycle <= MAX_LEN) begin
            for (int i = 0; i < CHAINS; i++) begin
                if (length[i] == 0 && scan_out[i] === 1'b1) begin
                    length[i] = cycle;
                end
            end
            shift_cycle('0);
            cycle++;
        end
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] == 0) begin
                $display("chain %0d: marker never returned", i);
                errors++;
            end else if (expected_length[i] >= 0 && length[i] != expected_length[i]) begin
                $display("chain %0d: length %0d, chain file gives %0d", i, length[i], expected_length[i]);
                errors++;
            end
        end

        // Random pattern through each chain
        for (int i = 0; i < CHAINS; i++) begin
            for (int j = 0; j < length[i]; j++) begin
                sent[i].push_back(1'b0);
            end
        end
        for (int k = 0; k < 2 * MAX_LEN; k++) begin
            pattern = 9'($urandom);
            for (int i = 0; i < CHAINS; i++) begin
                if (length[i] > 0) begin
                    if (scan_out[i] !== sent[i][0]) begin
                        if (errors < 20) begin
                            $display("chain %0d: cycle %0d got %b, sent %b", i, k, scan_out[i], sent[i][0]);
                        end
                        errors++;
                    end
                    void'(sent[i].pop_front());
                    sent[i].push_back(pattern[i]);
                end
            end
            shift_cycle(pattern);
        end

        for (int i = 0; i < CHAINS; i++) begin
            $display("FIGURE scan_chain%0d_length %0d", i, length[i]);
        end
        if (errors != 0) begin
            $error("scan shift: %0d errors", errors);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
