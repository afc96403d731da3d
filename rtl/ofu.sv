// ============================================================================
// ofu.sv                     occlusion-fill unit, top level
// ============================================================================

module ofu #(
    parameter int REACH = 64
) (
    // Ingress, clk_pix
    input  logic         clk_pix,
    input  logic         rst_pix_n,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    // Egress, clk_fab
    input  logic         clk_fab,
    input  logic         rst_fab_n,
    output logic [95:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_pix_sync_n;
    logic rst_fab_sync_n;

    ofu_reset_sync u_reset_sync_pix (
        .clk       (clk_pix),
        .rst_n_in  (rst_pix_n),
        .test_mode (test_mode),
        .rst_n_out (rst_pix_sync_n)
    );

    ofu_reset_sync u_reset_sync_fab (
        .clk       (clk_fab),
        .rst_n_in  (rst_fab_n),
        .test_mode (test_mode),
        .rst_n_out (rst_fab_sync_n)
    );

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    logic             fifo_pix_ready;
    logic [5:0]       fifo_free;
    logic             fifo_write;
    logic [97:0]      fifo_data;
    logic [15:0]      fifo_lost;
    logic             fifo_lost_clear;

    logic             shift;
    logic             shift_occupied;
    logic [19:0]      shift_pixel;
    logic [95:0]      shift_side;
    logic             commit;

    logic             pass_start;
    logic [9:0]       width_last;
    logic [6:0]       reach;
    logic [REACH:1]   reach_mask;
    logic [2:0]       bias;
    logic             pass;
    logic             refine_off;

    logic             status_issue;
    logic [8:0]       status_flags;

    ofu_ingress #(
        .REACH (REACH)
    ) u_ingress (
        .clk            (clk_pix),
        .rst_n          (rst_pix_sync_n),
        .scan_en        (scan_en),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .fifo_pix_ready (fifo_pix_ready),
        .fifo_free      (fifo_free),
        .fifo_write     (fifo_write),
        .shift          (shift),
        .shift_occupied (shift_occupied),
        .shift_pixel    (shift_pixel),
        .shift_side     (shift_side),
        .commit         (commit),
        .pass_start     (pass_start),
        .width_last     (width_last),
        .reach          (reach),
        .reach_mask     (reach_mask),
        .bias           (bias),
        .pass           (pass),
        .refine_off     (refine_off),
        .status_issue   (status_issue),
        .status_flags   (status_flags)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic             read_valid;
    logic [9:0]       read_column;
    logic             read_first;
    logic             read_last;
    logic             read_row0;

    logic             exit_valid;
    logic [19:0]      exit_pixel;
    logic [9:0]       exit_column;
    logic             exit_first;
    logic             exit_last;
    logic             exit_row0;
    logic [31:0]      west_candidate;
    logic [31:0]      east_candidate;

    ofu_window #(
        .REACH (REACH)
    ) u_window (
        .clk            (clk_pix),
        .rst_n          (rst_pix_sync_n),
        .scan_en        (scan_en),
        .shift          (shift),
        .shift_occupied (shift_occupied),
        .shift_pixel    (shift_pixel),
        .commit         (commit),
        .pass_start     (pass_start),
        .width_last     (width_last),
        .reach          (reach),
        .reach_mask     (reach_mask),
        .read_valid     (read_valid),
        .read_column    (read_column),
        .read_first     (read_first),
        .read_last      (read_last),
        .read_row0      (read_row0),
        .exit_valid     (exit_valid),
        .exit_pixel     (exit_pixel),
        .exit_column    (exit_column),
        .exit_first     (exit_first),
        .exit_last      (exit_last),
        .exit_row0      (exit_row0),
        .west_candidate (west_candidate),
        .east_candidate (east_candidate)
    );

    // ------------------------------------------------------------------------
    // Vertical trackers
    // ------------------------------------------------------------------------

    // Row 0 of a pass, column 0 for the left diagonal and the row's last
    // column for the right diagonal read nothing, and their words are zero.
    logic [31:0] vertical_candidate;
    logic [31:0] left_candidate;
    logic [31:0] right_candidate;

    ofu_vtrack u_vtrack_v (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .scan_en     (scan_en),
        .read_enable (read_valid & ~read_row0),
        .read_column (read_column),
        .exit_valid  (exit_valid),
        .exit_column (exit_column),
        .exit_absent (exit_row0),
        .exit_pixel  (exit_pixel),
        .reach       (reach),
        .candidate   (vertical_candidate)
    );

    ofu_vtrack u_vtrack_dl (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .scan_en     (scan_en),
        .read_enable (read_valid & ~read_row0 & ~read_first),
        .read_column (read_column - 10'd1),
        .exit_valid  (exit_valid),
        .exit_column (exit_column),
        .exit_absent (exit_row0 | exit_first),
        .exit_pixel  (exit_pixel),
        .reach       (reach),
        .candidate   (left_candidate)
    );

    ofu_vtrack u_vtrack_dr (
        .clk         (clk_pix),
        .rst_n       (rst_pix_sync_n),
        .scan_en     (scan_en),
        .read_enable (read_valid & ~read_row0 & ~read_last),
        .read_column (read_column + 10'd1),
        .exit_valid  (exit_valid),
        .exit_column (exit_column),
        .exit_absent (exit_row0 | exit_last),
        .exit_pixel  (exit_pixel),
        .reach       (reach),
        .candidate   (right_candidate)
    );

    // ------------------------------------------------------------------------
    // Side-data delay
    // ------------------------------------------------------------------------

    logic [95:0] side_word;

    ofu_side_delay u_side_delay (
        .clk           (clk_pix),
        .rst_n         (rst_pix_sync_n),
        .scan_en       (scan_en),
        .pass          (pass),
        .write_advance (shift_occupied),
        .write_data    (shift_side),
        .read_advance  (read_valid),
        .side_word     (side_word)
    );

    // ------------------------------------------------------------------------
    // Gather
    // ------------------------------------------------------------------------

    logic             tok_valid;
    logic             tok_status;
    logic             tok_pass;
    logic [2:0]       tok_bias;
    logic             tok_last;
    logic [19:0]      tok_pixel;
    logic [7:0][31:0] tok_cand;
    logic [7:0]       tok_flags;

    ofu_gather u_gather (
        .clk          (clk_pix),
        .rst_n        (rst_pix_sync_n),
        .scan_en      (scan_en),
        .exit_valid   (exit_valid),
        .exit_pixel   (exit_pixel),
        .exit_last    (exit_last),
        .pass         (pass),
        .bias         (bias),
        .reach        (reach),
        .vertical     (vertical_candidate),
        .left         (left_candidate),
        .right        (right_candidate),
        .west         (west_candidate),
        .side_word    (side_word),
        .east         (east_candidate),
        .status_issue (status_issue),
        .status_flags (status_flags),
        .tok_valid    (tok_valid),
        .tok_status   (tok_status),
        .tok_pass     (tok_pass),
        .tok_bias     (tok_bias),
        .tok_last     (tok_last),
        .tok_pixel    (tok_pixel),
        .tok_cand     (tok_cand),
        .tok_flags    (tok_flags)
    );

    // ------------------------------------------------------------------------
    // Selector
    // ------------------------------------------------------------------------

    logic             sel_valid;
    logic             sel_status;
    logic             sel_pass;
    logic             sel_last;
    logic [19:0]      sel_info;
    logic [95:0]      sel_side;
    logic             sel_work;
    logic [7:0]       sel_present;
    logic [7:0][7:0]  sel_labels;
    logic             sel_found;
    logic [3:0]       sel_count;
    logic [2:0]       sel_index;
    logic [10:0]      sel_disparity;
    logic [7:0]       sel_label;

    ofu_select u_select (
        .clk           (clk_pix),
        .rst_n         (rst_pix_sync_n),
        .scan_en       (scan_en),
        .tok_valid     (tok_valid),
        .tok_status    (tok_status),
        .tok_pass      (tok_pass),
        .tok_bias      (tok_bias),
        .tok_last      (tok_last),
        .tok_pixel     (tok_pixel),
        .tok_cand      (tok_cand),
        .tok_flags     (tok_flags),
        .sel_valid     (sel_valid),
        .sel_status    (sel_status),
        .sel_pass      (sel_pass),
        .sel_last      (sel_last),
        .sel_info      (sel_info),
        .sel_side      (sel_side),
        .sel_work      (sel_work),
        .sel_present   (sel_present),
        .sel_labels    (sel_labels),
        .sel_found     (sel_found),
        .sel_count     (sel_count),
        .sel_index     (sel_index),
        .sel_disparity (sel_disparity),
        .sel_label     (sel_label)
    );

    // ------------------------------------------------------------------------
    // Plane refiner
    // ------------------------------------------------------------------------

    logic             fill_valid;
    logic             fill_status;
    logic             fill_pass;
    logic             fill_last;
    logic [19:0]      fill_info;
    logic [95:0]      fill_side;
    logic             fill_work;
    logic             fill_found;
    logic [3:0]       fill_count;
    logic [2:0]       fill_index;
    logic [7:0]       fill_label;
    logic [2:0]       fill_pairs;
    logic [10:0]      fill_disparity;

    ofu_refine u_refine (
        .clk            (clk_pix),
        .rst_n          (rst_pix_sync_n),
        .scan_en        (scan_en),
        .tok_valid      (tok_valid),
        .tok_status     (tok_status),
        .tok_pass       (tok_pass),
        .tok_pixel      (tok_pixel),
        .tok_cand       (tok_cand),
        .sel_valid      (sel_valid),
        .sel_status     (sel_status),
        .sel_pass       (sel_pass),
        .sel_last       (sel_last),
        .sel_info       (sel_info),
        .sel_side       (sel_side),
        .sel_work       (sel_work),
        .sel_present    (sel_present),
        .sel_labels     (sel_labels),
        .sel_found      (sel_found),
        .sel_count      (sel_count),
        .sel_index      (sel_index),
        .sel_disparity  (sel_disparity),
        .sel_label      (sel_label),
        .refine_off     (refine_off),
        .fill_valid     (fill_valid),
        .fill_status    (fill_status),
        .fill_pass      (fill_pass),
        .fill_last      (fill_last),
        .fill_info      (fill_info),
        .fill_side      (fill_side),
        .fill_work      (fill_work),
        .fill_found     (fill_found),
        .fill_count     (fill_count),
        .fill_index     (fill_index),
        .fill_label     (fill_label),
        .fill_pairs     (fill_pairs),
        .fill_disparity (fill_disparity)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    ofu_egress u_egress (
        .clk             (clk_pix),
        .rst_n           (rst_pix_sync_n),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_status     (fill_status),
        .fill_pass       (fill_pass),
        .fill_last       (fill_last),
        .fill_info       (fill_info),
        .fill_side       (fill_side),
        .fill_work       (fill_work),
        .fill_found      (fill_found),
        .fill_count      (fill_count),
        .fill_index      (fill_index),
        .fill_label      (fill_label),
        .fill_pairs      (fill_pairs),
        .fill_disparity  (fill_disparity),
        .fifo_write      (fifo_write),
        .fifo_data       (fifo_data),
        .fifo_lost       (fifo_lost),
        .fifo_lost_clear (fifo_lost_clear)
    );

    ofu_async_fifo u_egress_fifo (
        .scan_en        (scan_en),
        .clk_pix        (clk_pix),
        .rst_pix_sync_n (rst_pix_sync_n),
        .write          (fifo_write),
        .write_data     (fifo_data),
        .free           (fifo_free),
        .lost           (fifo_lost),
        .lost_clear     (fifo_lost_clear),
        .pix_ready      (fifo_pix_ready),
        .clk_fab        (clk_fab),
        .rst_fab_sync_n (rst_fab_sync_n),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser)
    );

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // Scan chains are stitched after placement, so scan_in is unread here.
    assign scan_out = '0;

endmodule
