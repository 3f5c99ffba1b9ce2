module pecten_pfc #(
    parameter int RADIUS = 5
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic         pix_rst_n_synced;
    logic         reg_rst_n_synced;
    logic         cg_test;

    logic         cfg_enable;
    logic         cfg_bypass;
    logic [8:0]   cfg_width;
    logic [10:0]  cfg_height;
    logic [9:0]   cfg_bright_thr;
    logic [15:0]  cfg_var_thr;
    logic [9:0]   cfg_chroma_thr;
    logic [4:0]   cfg_strength;
    logic [15:0]  cfg_eps;

    logic         err_row;
    logic         err_sof;
    logic         busy;

    logic         slot_s1;
    logic [30:0]  pixel_s1;
    logic [3:0]   enter_ring_s1;
    logic [7:0]   enter_col_s1;
    logic         ctr_valid_s1;
    logic [3:0]   ctr_ring_s1;
    logic [7:0]   ctr_col_s1;
    logic         out_valid_s3;
    logic         out_interior_s3;
    logic         out_last_s3;
    logic [29:0]  leave_pixel_s3;
    logic [30:0]  ctr_pixel_s3;
    logic         slot_s4;
    logic         first_row_s4;
    logic [113:0] enter_terms_s4;
    logic [113:0] leave_terms_s4;
    logic         slot_s5;
    logic [113:0] col_s5;
    logic         first_col_s5;
    logic         tail_s5;
    logic         slot_s7;
    logic [131:0] box_s7;
    logic         slot_s16;
    logic [15:0]  slope_r_s16;
    logic [15:0]  slope_b_s16;
    logic [9:0]   mean_r_s16;
    logic [9:0]   mean_g_s16;
    logic [9:0]   mean_b_s16;
    logic         var_ok_s16;

    // test controls
    // The scan chains are stitched in layout, so scan_in is left unread here and scan_out is tied low.
    // Every clock gate opens on scan_en alone: open in shift, under its own enable in capture, so that
    // capture tests the enable logic behind each gate. test_mode only bypasses the reset synchronisers.
    assign cg_test = scan_en;

    assign scan_out = 8'b0;

    // reset synchronisers
    pfc_reset_sync u_pix_reset_sync (
        .clk       (pix_clk),
        .rst_n_in  (pix_rst_n),
        .test_mode (test_mode),
        .rst_n_out (pix_rst_n_synced)
    );

    pfc_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n_synced)
    );

    // register block
    pfc_regs u_regs (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n_synced),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n_synced),
        .cg_test        (cg_test),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .err_row        (err_row),
        .err_sof        (err_sof),
        .busy           (busy),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .cfg_enable     (cfg_enable),
        .cfg_bypass     (cfg_bypass),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_bright_thr (cfg_bright_thr),
        .cfg_var_thr    (cfg_var_thr),
        .cfg_chroma_thr (cfg_chroma_thr),
        .cfg_strength   (cfg_strength),
        .cfg_eps        (cfg_eps)
    );

    // statistics front end
    pfc_stats #(.RADIUS(RADIUS)) u_stats (
        .clk             (pix_clk),
        .rst_n           (pix_rst_n_synced),
        .cg_test         (cg_test),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .cfg_enable      (cfg_enable),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .leave_pixel_s3  (leave_pixel_s3),
        .s_axis_tready   (s_axis_tready),
        .err_row         (err_row),
        .err_sof         (err_sof),
        .busy            (busy),
        .slot_s1         (slot_s1),
        .pixel_s1        (pixel_s1),
        .enter_ring_s1   (enter_ring_s1),
        .enter_col_s1    (enter_col_s1),
        .ctr_valid_s1    (ctr_valid_s1),
        .ctr_ring_s1     (ctr_ring_s1),
        .ctr_col_s1      (ctr_col_s1),
        .out_valid_s3    (out_valid_s3),
        .out_interior_s3 (out_interior_s3),
        .out_last_s3     (out_last_s3),
        .slot_s4         (slot_s4),
        .first_row_s4    (first_row_s4),
        .enter_terms_s4  (enter_terms_s4),
        .leave_terms_s4  (leave_terms_s4),
        .first_col_s5    (first_col_s5),
        .tail_s5         (tail_s5)
    );

    // line buffer
    pfc_linebuf #(.RADIUS(RADIUS)) u_linebuf (
        .clk            (pix_clk),
        .rst_n          (pix_rst_n_synced),
        .cg_test        (cg_test),
        .slot_s1        (slot_s1),
        .pixel_s1       (pixel_s1),
        .enter_ring_s1  (enter_ring_s1),
        .enter_col_s1   (enter_col_s1),
        .ctr_valid_s1   (ctr_valid_s1),
        .ctr_ring_s1    (ctr_ring_s1),
        .ctr_col_s1     (ctr_col_s1),
        .leave_pixel_s3 (leave_pixel_s3),
        .ctr_pixel_s3   (ctr_pixel_s3)
    );

    // column sums
    pfc_colsum u_colsum (
        .clk            (pix_clk),
        .rst_n          (pix_rst_n_synced),
        .cg_test        (cg_test),
        .slot_s1        (slot_s1),
        .enter_col_s1   (enter_col_s1),
        .slot_s4        (slot_s4),
        .first_row_s4   (first_row_s4),
        .enter_terms_s4 (enter_terms_s4),
        .leave_terms_s4 (leave_terms_s4),
        .slot_s5        (slot_s5),
        .col_s5         (col_s5)
    );

    // box sums
    pfc_horiz #(.RADIUS(RADIUS)) u_horiz (
        .clk          (pix_clk),
        .rst_n        (pix_rst_n_synced),
        .cg_test      (cg_test),
        .slot_s5      (slot_s5),
        .col_s5       (col_s5),
        .first_col_s5 (first_col_s5),
        .tail_s5      (tail_s5),
        .slot_s7      (slot_s7),
        .box_s7       (box_s7)
    );

    // coefficients
    pfc_coef #(.RADIUS(RADIUS)) u_coef (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n_synced),
        .cg_test     (cg_test),
        .slot_s7     (slot_s7),
        .box_s7      (box_s7),
        .cfg_eps     (cfg_eps),
        .cfg_var_thr (cfg_var_thr),
        .slot_s16    (slot_s16),
        .slope_r_s16 (slope_r_s16),
        .slope_b_s16 (slope_b_s16),
        .mean_r_s16  (mean_r_s16),
        .mean_g_s16  (mean_g_s16),
        .mean_b_s16  (mean_b_s16),
        .var_ok_s16  (var_ok_s16)
    );

    // correction and output
    pfc_correct #(.RADIUS(RADIUS)) u_correct (
        .clk             (pix_clk),
        .rst_n           (pix_rst_n_synced),
        .cg_test         (cg_test),
        .ctr_pixel_s3    (ctr_pixel_s3),
        .out_valid_s3    (out_valid_s3),
        .out_interior_s3 (out_interior_s3),
        .out_last_s3     (out_last_s3),
        .slope_r_s16     (slope_r_s16),
        .slope_b_s16     (slope_b_s16),
        .mean_r_s16      (mean_r_s16),
        .mean_g_s16      (mean_g_s16),
        .mean_b_s16      (mean_b_s16),
        .var_ok_s16      (var_ok_s16),
        .cfg_bypass      (cfg_bypass),
        .cfg_bright_thr  (cfg_bright_thr),
        .cfg_chroma_thr  (cfg_chroma_thr),
        .cfg_strength    (cfg_strength),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast)
    );

endmodule
