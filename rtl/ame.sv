// ==========================================================================
// ame.sv
// Affine motion estimator top level
// ==========================================================================

module ame #(
  parameter int LANES = 12
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // window, source and command
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [45:0]  cmd_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [108:0] res_data,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  // pass-through
  input  logic         pt_in_valid,
  input  logic [15:0]  pt_in_tag,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [15:0]  pt_out_tag,
  output logic [255:0] pt_out_data,
  input  logic         pt_credit_in,
  output logic         pt_credit_out
);

  // ------------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------------

  logic         rst;
  logic         port_rst;
  logic         ring_rst;

  logic         cfg_req;
  logic [19:0]  cfg_hold;
  logic         cfg_ack;
  logic         cfg_need;
  logic         cfg_present;
  logic [11:0]  cfg_res_thr;
  logic [7:0]   cfg_sad_mul;

  logic         win_wr_en;
  logic         win_wr_set;
  logic         win_wr_odd;
  logic [7:0]   win_wr_addr;
  logic [127:0] win_wr_data;
  logic         src_wr_en;
  logic         src_wr_set;
  logic [7:0]   src_wr_addr;
  logic [127:0] src_wr_data;
  logic [1:0]   own_input;
  logic [1:0]   own_search;
  logic [1:0]   own_fit;
  logic [1:0]   own_warp;
  logic         search_set;
  logic         fit_set;
  logic         warp_set;

  logic         search_start;
  logic         search_done;
  logic         search_win_rd_en_even;
  logic [7:0]   search_win_rd_addr_even;
  logic         search_win_rd_en_odd;
  logic [7:0]   search_win_rd_addr_odd;
  logic         search_src_rd_en;
  logic [7:0]   search_src_rd_addr;
  logic [127:0] search_win_rdata_even;
  logic [127:0] search_win_rdata_odd;
  logic [127:0] search_src_rdata;
  logic         search_fld_wr_en;
  logic [7:0]   search_fld_wr_addr;
  logic [31:0]  search_fld_wr_data;

  logic         fit_start;
  logic         fit_busy;
  logic [7:0]   fit_ctx_tag;
  logic [13:0]  fit_ctx_pred_x;
  logic [13:0]  fit_ctx_pred_y;
  logic [4:0]   fit_ctx_valid_w;
  logic [4:0]   fit_ctx_valid_h;
  logic [11:0]  fit_ctx_thr;
  logic         fit_fld_rd_en;
  logic [7:0]   fit_fld_rd_addr;
  logic [31:0]  fit_fld_rdata;

  logic         cu_valid;
  logic         cu_ready;
  logic         cu_last;
  logic [2:0]   cu_x;
  logic [2:0]   cu_y;
  logic [1:0]   cu_size_w;
  logic [1:0]   cu_size_h;
  logic [17:0]  cu_cpv0_x;
  logic [17:0]  cu_cpv0_y;
  logic [17:0]  cu_cpv1_x;
  logic [17:0]  cu_cpv1_y;
  logic [17:0]  cu_best_sad;

  logic [13:0]  warp_ctx_pred_x;
  logic [13:0]  warp_ctx_pred_y;
  logic [7:0]   warp_ctx_mul;
  logic [7:0]   warp_ctx_tag;
  logic         warp_win_rd_en_even;
  logic [7:0]   warp_win_rd_addr_even;
  logic         warp_win_rd_en_odd;
  logic [7:0]   warp_win_rd_addr_odd;
  logic         warp_src_rd_en;
  logic [7:0]   warp_src_rd_addr;
  logic [127:0] warp_win_rdata_even;
  logic [127:0] warp_win_rdata_odd;
  logic [127:0] warp_src_rdata;
  logic         warp_ctu_done;

  logic         rec_valid;
  logic         rec_ready;
  logic [108:0] rec_data;

  logic         pt_mid_valid;
  logic [15:0]  pt_mid_tag;
  logic [255:0] pt_mid_data;
  logic         pt_mid_credit;

  // ------------------------------------------------------------------------
  // Boundary resets
  // ------------------------------------------------------------------------

  ame_reset u_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // A copy of the clk boundary register gates only the ready and valid
  // outputs, so that their paths do not run through the buffered reset tree.
  ame_reset u_port_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (port_rst)
  );

  ame_reset u_ring_rst (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ------------------------------------------------------------------------
  // Configuration ring and crossing
  // ------------------------------------------------------------------------

  ame_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold)
  );

  ame_cfg u_cfg (
    .clk         (clk),
    .rst         (rst),
    .cfg_req     (cfg_req),
    .cfg_hold    (cfg_hold),
    .cfg_ack     (cfg_ack),
    .cfg_need    (cfg_need),
    .cfg_present (cfg_present),
    .res_thr     (cfg_res_thr),
    .sad_mul     (cfg_sad_mul)
  );

  // ------------------------------------------------------------------------
  // Input unit and buffer sets
  // ------------------------------------------------------------------------

  ame_input u_input (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_data        (win_data),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_data        (src_data),
    .cfg_present     (cfg_present),
    .cfg_res_thr     (cfg_res_thr),
    .cfg_sad_mul     (cfg_sad_mul),
    .win_wr_en       (win_wr_en),
    .win_wr_set      (win_wr_set),
    .win_wr_odd      (win_wr_odd),
    .win_wr_addr     (win_wr_addr),
    .win_wr_data     (win_wr_data),
    .src_wr_en       (src_wr_en),
    .src_wr_set      (src_wr_set),
    .src_wr_addr     (src_wr_addr),
    .src_wr_data     (src_wr_data),
    .own_input       (own_input),
    .own_search      (own_search),
    .own_fit         (own_fit),
    .own_warp        (own_warp),
    .search_set      (search_set),
    .fit_set         (fit_set),
    .warp_set        (warp_set),
    .search_start    (search_start),
    .search_done     (search_done),
    .fit_start       (fit_start),
    .fit_busy        (fit_busy),
    .fit_ctx_tag     (fit_ctx_tag),
    .fit_ctx_pred_x  (fit_ctx_pred_x),
    .fit_ctx_pred_y  (fit_ctx_pred_y),
    .fit_ctx_valid_w (fit_ctx_valid_w),
    .fit_ctx_valid_h (fit_ctx_valid_h),
    .fit_ctx_thr     (fit_ctx_thr),
    .warp_ctx_pred_x (warp_ctx_pred_x),
    .warp_ctx_pred_y (warp_ctx_pred_y),
    .warp_ctx_mul    (warp_ctx_mul),
    .warp_ctx_tag    (warp_ctx_tag),
    .warp_ctu_done   (warp_ctu_done)
  );

  ame_mem u_mem (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .own_input               (own_input),
    .own_search              (own_search),
    .own_fit                 (own_fit),
    .own_warp                (own_warp),
    .search_set              (search_set),
    .fit_set                 (fit_set),
    .warp_set                (warp_set),
    .win_wr_en               (win_wr_en),
    .win_wr_set              (win_wr_set),
    .win_wr_odd              (win_wr_odd),
    .win_wr_addr             (win_wr_addr),
    .win_wr_data             (win_wr_data),
    .src_wr_en               (src_wr_en),
    .src_wr_set              (src_wr_set),
    .src_wr_addr             (src_wr_addr),
    .src_wr_data             (src_wr_data),
    .search_win_rd_en_even   (search_win_rd_en_even),
    .search_win_rd_addr_even (search_win_rd_addr_even),
    .search_win_rd_en_odd    (search_win_rd_en_odd),
    .search_win_rd_addr_odd  (search_win_rd_addr_odd),
    .search_src_rd_en        (search_src_rd_en),
    .search_src_rd_addr      (search_src_rd_addr),
    .search_win_rdata_even   (search_win_rdata_even),
    .search_win_rdata_odd    (search_win_rdata_odd),
    .search_src_rdata        (search_src_rdata),
    .search_fld_wr_en        (search_fld_wr_en),
    .search_fld_wr_addr      (search_fld_wr_addr),
    .search_fld_wr_data      (search_fld_wr_data),
    .fit_fld_rd_en           (fit_fld_rd_en),
    .fit_fld_rd_addr         (fit_fld_rd_addr),
    .fit_fld_rdata           (fit_fld_rdata),
    .warp_win_rd_en_even     (warp_win_rd_en_even),
    .warp_win_rd_addr_even   (warp_win_rd_addr_even),
    .warp_win_rd_en_odd      (warp_win_rd_en_odd),
    .warp_win_rd_addr_odd    (warp_win_rd_addr_odd),
    .warp_src_rd_en          (warp_src_rd_en),
    .warp_src_rd_addr        (warp_src_rd_addr),
    .warp_win_rdata_even     (warp_win_rdata_even),
    .warp_win_rdata_odd      (warp_win_rdata_odd),
    .warp_src_rdata          (warp_src_rdata)
  );

  // ------------------------------------------------------------------------
  // Search, fit and warp
  // ------------------------------------------------------------------------

  ame_search #(
    .LANES (LANES)
  ) u_search (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (search_start),
    .done             (search_done),
    .win_rd_en_even   (search_win_rd_en_even),
    .win_rd_addr_even (search_win_rd_addr_even),
    .win_rd_en_odd    (search_win_rd_en_odd),
    .win_rd_addr_odd  (search_win_rd_addr_odd),
    .src_rd_en        (search_src_rd_en),
    .src_rd_addr      (search_src_rd_addr),
    .win_rdata_even   (search_win_rdata_even),
    .win_rdata_odd    (search_win_rdata_odd),
    .src_rdata        (search_src_rdata),
    .fld_wr_en        (search_fld_wr_en),
    .fld_wr_addr      (search_fld_wr_addr),
    .fld_wr_data      (search_fld_wr_data)
  );

  ame_fit u_fit (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (fit_start),
    .ctx_tag     (fit_ctx_tag),
    .ctx_pred_x  (fit_ctx_pred_x),
    .ctx_pred_y  (fit_ctx_pred_y),
    .ctx_valid_w (fit_ctx_valid_w),
    .ctx_valid_h (fit_ctx_valid_h),
    .ctx_thr     (fit_ctx_thr),
    .busy        (fit_busy),
    .fld_rd_en   (fit_fld_rd_en),
    .fld_rd_addr (fit_fld_rd_addr),
    .fld_rdata   (fit_fld_rdata),
    .cu_valid    (cu_valid),
    .cu_ready    (cu_ready),
    .cu_last     (cu_last),
    .cu_x        (cu_x),
    .cu_y        (cu_y),
    .cu_size_w   (cu_size_w),
    .cu_size_h   (cu_size_h),
    .cu_cpv0_x   (cu_cpv0_x),
    .cu_cpv0_y   (cu_cpv0_y),
    .cu_cpv1_x   (cu_cpv1_x),
    .cu_cpv1_y   (cu_cpv1_y),
    .cu_best_sad (cu_best_sad)
  );

  ame_warp u_warp (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .cu_last          (cu_last),
    .cu_x             (cu_x),
    .cu_y             (cu_y),
    .cu_size_w        (cu_size_w),
    .cu_size_h        (cu_size_h),
    .cu_cpv0_x        (cu_cpv0_x),
    .cu_cpv0_y        (cu_cpv0_y),
    .cu_cpv1_x        (cu_cpv1_x),
    .cu_cpv1_y        (cu_cpv1_y),
    .cu_best_sad      (cu_best_sad),
    .ctx_pred_x       (warp_ctx_pred_x),
    .ctx_pred_y       (warp_ctx_pred_y),
    .ctx_mul          (warp_ctx_mul),
    .ctx_tag          (warp_ctx_tag),
    .win_rd_en_even   (warp_win_rd_en_even),
    .win_rd_addr_even (warp_win_rd_addr_even),
    .win_rd_en_odd    (warp_win_rd_en_odd),
    .win_rd_addr_odd  (warp_win_rd_addr_odd),
    .src_rd_en        (warp_src_rd_en),
    .src_rd_addr      (warp_src_rd_addr),
    .win_rdata_even   (warp_win_rdata_even),
    .win_rdata_odd    (warp_win_rdata_odd),
    .src_rdata        (warp_src_rdata),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .ctu_done         (warp_ctu_done)
  );

  // ------------------------------------------------------------------------
  // Result queue
  // ------------------------------------------------------------------------

  ame_result u_result (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // ------------------------------------------------------------------------
  // Pass-through, a stage at each edge
  // ------------------------------------------------------------------------

  ame_passthru u_pt_west (
    .clk            (clk),
    .scan_en        (scan_en),
    .beat_in_valid  (pt_in_valid),
    .beat_in_tag    (pt_in_tag),
    .beat_in_data   (pt_in_data),
    .beat_out_valid (pt_mid_valid),
    .beat_out_tag   (pt_mid_tag),
    .beat_out_data  (pt_mid_data),
    .credit_in      (pt_mid_credit),
    .credit_out     (pt_credit_out)
  );

  ame_passthru u_pt_east (
    .clk            (clk),
    .scan_en        (scan_en),
    .beat_in_valid  (pt_mid_valid),
    .beat_in_tag    (pt_mid_tag),
    .beat_in_data   (pt_mid_data),
    .beat_out_valid (pt_out_valid),
    .beat_out_tag   (pt_out_tag),
    .beat_out_data  (pt_out_data),
    .credit_in      (pt_credit_in),
    .credit_out     (pt_mid_credit)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chains are stitched after placement, which connects scan_in and
  // drives scan_out.
  assign scan_out = 16'h0000;

endmodule
