// ==========================================================================
// ame_warp.sv
// Warped check of the fitted CUs
// ==========================================================================

module ame_warp #(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // CU queue from the fit
  input  logic          cu_valid,
  output logic          cu_ready,
  input  logic          cu_last,
  input  logic [2:0]    cu_x,
  input  logic [2:0]    cu_y,
  input  logic [1:0]    cu_size_w,
  input  logic [1:0]    cu_size_h,
  input  logic [17:0]   cu_cpv0_x,
  input  logic [17:0]   cu_cpv0_y,
  input  logic [17:0]   cu_cpv1_x,
  input  logic [17:0]   cu_cpv1_y,
  input  logic [17:0]   cu_best_sad,

  // context of the set in post
  input  logic [13:0]   ctx_pred_x,
  input  logic [13:0]   ctx_pred_y,
  input  logic [7:0]    ctx_mul,
  input  logic [7:0]    ctx_tag,

  // window and source reads
  output logic          win_rd_en_even,
  output logic [7:0]    win_rd_addr_even,
  output logic          win_rd_en_odd,
  output logic [7:0]    win_rd_addr_odd,
  output logic          src_rd_en,
  output logic [7:0]    src_rd_addr,
  input  logic [127:0]  win_rdata_even,
  input  logic [127:0]  win_rdata_odd,
  input  logic [127:0]  src_rdata,

  // records
  output logic          rec_valid,
  output logic [108:0]  rec_data,
  input  logic          rec_ready,
  output logic          ctu_done
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // setup port
  logic                  setup_fresh;
  logic                  setup_last;
  logic [INDEX_BITS-1:0] setup_index;
  logic [2:0]            setup_x;
  logic [2:0]            setup_y;
  logic [1:0]            setup_size_w;
  logic [1:0]            setup_size_h;
  logic [17:0]           setup_cpv0_x;
  logic [17:0]           setup_cpv0_y;
  logic [17:0]           setup_cpv1_x;
  logic [17:0]           setup_cpv1_y;
  logic [17:0]           setup_best_sad;
  logic                  setup_next;
  logic                  limit_wr_en;
  logic [21:0]           limit_wr_data;

  // subblock stream
  logic                  sb_valid;
  logic                  sb_take;
  logic [7:0]            sb_base_even;
  logic [7:0]            sb_base_odd;
  logic [3:0]            sb_offset;
  logic                  sb_yodd;
  logic [7:0]            sb_src_addr;
  logic [INDEX_BITS-1:0] sb_index;
  logic                  sb_first;
  logic                  sb_last;

  // reads in flight
  logic                  rd_valid;
  logic [3:0]            rd_offset;
  logic                  rd_pair;
  logic                  rd_yodd;
  logic                  rd_first;
  logic                  rd_last;
  logic [INDEX_BITS-1:0] rd_index;

  // CU sums
  logic                  done_valid;
  logic [INDEX_BITS-1:0] done_index;
  logic [17:0]           done_sad;

  ame_warp_record #(
    .DEPTH      (DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_record (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ctx_tag        (ctx_tag),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_last        (cu_last),
    .cu_x           (cu_x),
    .cu_y           (cu_y),
    .cu_size_w      (cu_size_w),
    .cu_size_h      (cu_size_h),
    .cu_cpv0_x      (cu_cpv0_x),
    .cu_cpv0_y      (cu_cpv0_y),
    .cu_cpv1_x      (cu_cpv1_x),
    .cu_cpv1_y      (cu_cpv1_y),
    .cu_best_sad    (cu_best_sad),
    .setup_fresh    (setup_fresh),
    .setup_last     (setup_last),
    .setup_index    (setup_index),
    .setup_x        (setup_x),
    .setup_y        (setup_y),
    .setup_size_w   (setup_size_w),
    .setup_size_h   (setup_size_h),
    .setup_cpv0_x   (setup_cpv0_x),
    .setup_cpv0_y   (setup_cpv0_y),
    .setup_cpv1_x   (setup_cpv1_x),
    .setup_cpv1_y   (setup_cpv1_y),
    .setup_best_sad (setup_best_sad),
    .setup_next     (setup_next),
    .limit_wr_en    (limit_wr_en),
    .limit_wr_data  (limit_wr_data),
    .done_valid     (done_valid),
    .done_index     (done_index),
    .done_sad       (done_sad),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .ctu_done       (ctu_done)
  );

  ame_warp_vector #(
    .INDEX_BITS (INDEX_BITS)
  ) u_vector (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ctx_pred_x    (ctx_pred_x),
    .ctx_pred_y    (ctx_pred_y),
    .ctx_mul       (ctx_mul),
    .cu_fresh      (setup_fresh),
    .cu_last       (setup_last),
    .cu_index      (setup_index),
    .cu_x          (setup_x),
    .cu_y          (setup_y),
    .cu_size_w     (setup_size_w),
    .cu_size_h     (setup_size_h),
    .cu_cpv0_x     (setup_cpv0_x),
    .cu_cpv0_y     (setup_cpv0_y),
    .cu_cpv1_x     (setup_cpv1_x),
    .cu_cpv1_y     (setup_cpv1_y),
    .cu_best_sad   (setup_best_sad),
    .cu_next       (setup_next),
    .limit_wr_en   (limit_wr_en),
    .limit_wr_data (limit_wr_data),
    .sb_valid      (sb_valid),
    .sb_take       (sb_take),
    .sb_base_even  (sb_base_even),
    .sb_base_odd   (sb_base_odd),
    .sb_offset     (sb_offset),
    .sb_yodd       (sb_yodd),
    .sb_src_addr   (sb_src_addr),
    .sb_index      (sb_index),
    .sb_first      (sb_first),
    .sb_last       (sb_last)
  );

  ame_warp_fetch #(
    .INDEX_BITS (INDEX_BITS)
  ) u_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sb_valid         (sb_valid),
    .sb_take          (sb_take),
    .sb_base_even     (sb_base_even),
    .sb_base_odd      (sb_base_odd),
    .sb_offset        (sb_offset),
    .sb_yodd          (sb_yodd),
    .sb_src_addr      (sb_src_addr),
    .sb_index         (sb_index),
    .sb_first         (sb_first),
    .sb_last          (sb_last),
    .win_rd_en_even   (win_rd_en_even),
    .win_rd_addr_even (win_rd_addr_even),
    .win_rd_en_odd    (win_rd_en_odd),
    .win_rd_addr_odd  (win_rd_addr_odd),
    .src_rd_en        (src_rd_en),
    .src_rd_addr      (src_rd_addr),
    .rd_valid         (rd_valid),
    .rd_offset        (rd_offset),
    .rd_pair          (rd_pair),
    .rd_yodd          (rd_yodd),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_index         (rd_index)
  );

  ame_warp_sad #(
    .INDEX_BITS (INDEX_BITS)
  ) u_sad (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_offset      (rd_offset),
    .rd_pair        (rd_pair),
    .rd_yodd        (rd_yodd),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_index       (rd_index),
    .win_rdata_even (win_rdata_even),
    .win_rdata_odd  (win_rdata_odd),
    .src_rdata      (src_rdata),
    .done_valid     (done_valid),
    .done_index     (done_index),
    .done_sad       (done_sad)
  );

endmodule
