// ==========================================================================
// ame_fit.sv
// Fit unit: affine fit of every CU of a CTU
// ==========================================================================

module ame_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  ctx_tag,
  input  logic [13:0] ctx_pred_x,
  input  logic [13:0] ctx_pred_y,
  input  logic [4:0]  ctx_valid_w,
  input  logic [4:0]  ctx_valid_h,
  input  logic [11:0] ctx_thr,
  output logic        busy,
  output logic        fld_rd_en,
  output logic [7:0]  fld_rd_addr,
  input  logic [31:0] fld_rdata,
  output logic        cu_valid,
  input  logic        cu_ready,
  output logic        cu_last,
  output logic [2:0]  cu_x,
  output logic [2:0]  cu_y,
  output logic [1:0]  cu_size_w,
  output logic [1:0]  cu_size_h,
  output logic [17:0] cu_cpv0_x,
  output logic [17:0] cu_cpv0_y,
  output logic [17:0] cu_cpv1_x,
  output logic [17:0] cu_cpv1_y,
  output logic [17:0] cu_best_sad
);

  // --------------------------------------------------------------------------
  // Context of the CTU
  // --------------------------------------------------------------------------

  // The tag travels to the warp by the scheduler's context, not through here.
  logic               accept;
  logic signed [13:0] pred_x;
  logic signed [13:0] pred_y;
  logic [4:0]         valid_w;
  logic [4:0]         valid_h;
  logic [11:0]        thr;
  logic               gclk_context;
  logic               end_push;

  assign accept = start && !busy;

  ame_clock_gate u_cg_context (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (gclk_context)
  );

  always_ff @(posedge gclk_context) begin
    if (accept) begin
      pred_x  <= ctx_pred_x;
      pred_y  <= ctx_pred_y;
      valid_w <= ctx_valid_w[4] ? 5'd16 : ctx_valid_w;
      valid_h <= ctx_valid_h[4] ? 5'd16 : ctx_valid_h;
      thr     <= ctx_thr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (end_push) begin
      busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler and contexts
  // --------------------------------------------------------------------------

  logic                    load_start;
  logic [1:0]              load_quadrant;
  logic                    load_done;
  logic                    drained;
  logic                    iss_valid;
  logic [1:0]              iss_pass;
  logic [1:0]              iss_ctx;
  logic [4:0]              iss_step;
  logic                    iss_first;
  logic                    iss_last;
  logic [7:0]              iss_lane_en;
  logic [1:0]              iss_lw;
  logic [3:0][2:0]         iss_j;
  logic [1:0]              iss_pair_column;
  logic [7:0][5:0]         rd_addr;
  logic [1:0][3:0]         iss_block;
  logic [1:0]              iss_block_en;
  logic signed [22:0]      sel_nd;
  logic signed [24:0]      sel_nna;
  logic signed [24:0]      sel_nnb;
  logic signed [27:0]      sel_kx;
  logic signed [27:0]      sel_ky;
  logic                    sums_valid;
  logic [1:0]              sums_ctx;
  logic                    sums_pass3;
  logic                    sums_invalid;
  logic signed [7:0]       sum_n;
  logic signed [8:0]       sum_x;
  logic signed [8:0]       sum_y;
  logic signed [12:0]      sum_q;
  logic signed [9:0]       sum_u;
  logic signed [9:0]       sum_v;
  logic signed [12:0]      sum_p;
  logic signed [12:0]      sum_r;
  logic [17:0]             sum_sad;
  logic                    mdl_valid;
  logic [1:0]              mdl_ctx;
  logic                    mdl_fail;
  logic signed [22:0]      mdl_nd;
  logic signed [24:0]      mdl_nna;
  logic signed [24:0]      mdl_nnb;
  logic signed [27:0]      mdl_kx;
  logic signed [27:0]      mdl_ky;
  logic                    inl_valid;
  logic [1:0]              inl_ctx;
  logic [4:0]              inl_pair;
  logic                    inl_last;
  logic [1:0]              inl_bits;
  logic                    ret_valid;
  logic                    ret_ready;
  logic signed [22:0]      ret_nd;
  logic signed [24:0]      ret_nna;
  logic signed [24:0]      ret_nnb;
  logic signed [27:0]      ret_kx;
  logic signed [27:0]      ret_ky;
  logic [1:0]              ret_lw;
  logic [2:0]              ret_cu_x;
  logic [2:0]              ret_cu_y;
  logic [1:0]              ret_size_w;
  logic [1:0]              ret_size_h;
  logic [17:0]             ret_sad;

  ame_fit_sched u_sched (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (accept),
    .load_start    (load_start),
    .load_quadrant (load_quadrant),
    .load_done     (load_done),
    .drained       (drained),
    .end_push      (end_push),
    .iss_valid     (iss_valid),
    .iss_pass      (iss_pass),
    .iss_ctx       (iss_ctx),
    .iss_step      (iss_step),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .iss_lane_en   (iss_lane_en),
    .iss_lw        (iss_lw),
    .iss_j         (iss_j),
    .iss_pair_column (iss_pair_column),
    .rd_addr       (rd_addr),
    .iss_block     (iss_block),
    .iss_block_en  (iss_block_en),
    .sel_nd        (sel_nd),
    .sel_nna       (sel_nna),
    .sel_nnb       (sel_nnb),
    .sel_kx        (sel_kx),
    .sel_ky        (sel_ky),
    .sad_valid     (sums_valid && !sums_pass3),
    .sad_ctx       (sums_ctx),
    .sad_value     (sum_sad),
    .mdl_valid     (mdl_valid),
    .mdl_ctx       (mdl_ctx),
    .mdl_fail      (mdl_fail),
    .mdl_nd        (mdl_nd),
    .mdl_nna       (mdl_nna),
    .mdl_nnb       (mdl_nnb),
    .mdl_kx        (mdl_kx),
    .mdl_ky        (mdl_ky),
    .inl_valid     (inl_valid),
    .inl_ctx       (inl_ctx),
    .inl_pair      (inl_pair),
    .inl_last      (inl_last),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_nd        (ret_nd),
    .ret_nna       (ret_nna),
    .ret_nnb       (ret_nnb),
    .ret_kx        (ret_kx),
    .ret_ky        (ret_ky),
    .ret_lw        (ret_lw),
    .ret_cu_x      (ret_cu_x),
    .ret_cu_y      (ret_cu_y),
    .ret_size_w    (ret_size_w),
    .ret_size_h    (ret_size_h),
    .ret_sad       (ret_sad)
  );

  // --------------------------------------------------------------------------
  // Loader and register file
  // --------------------------------------------------------------------------

  logic             file_wr_en;
  logic [5:0]       file_wr_addr;
  logic [8:0]       file_wr_data;
  logic [1:0][13:0] sad_rd_data;
  logic [7:0][9:0]  lane_data;

  ame_fit_loader u_loader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load_start   (load_start),
    .quadrant     (load_quadrant),
    .valid_w      (valid_w),
    .valid_h      (valid_h),
    .fld_rd_en    (fld_rd_en),
    .fld_rd_addr  (fld_rd_addr),
    .fld_rdata    (fld_rdata),
    .file_wr_en   (file_wr_en),
    .file_wr_addr (file_wr_addr),
    .file_wr_data (file_wr_data),
    .load_done    (load_done),
    .sad_rd_block (iss_block),
    .sad_rd_data  (sad_rd_data)
  );

  // Port A takes the loader's entries and the even marks of pass 2, which
  // never meet, port B the odd marks.
  ame_fit_regfile u_regfile (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_a_en    (file_wr_en || inl_valid),
    .wr_a_entry (file_wr_en),
    .wr_a_addr  (file_wr_en ? file_wr_addr : {inl_pair, 1'b0}),
    .wr_a_data  (file_wr_en ? {1'b0, file_wr_data} : {inl_bits[0], 9'd0}),
    .wr_b_en    (inl_valid),
    .wr_b_addr  ({inl_pair, 1'b1}),
    .wr_b_mark  (inl_bits[1]),
    .rd_load    (iss_valid),
    .rd_addr    (rd_addr),
    .lane_data  (lane_data)
  );

  always @(posedge clk) begin : write_port_check
    if (!rst) begin
      assert (!(file_wr_en && inl_valid))
        else $error("loader and pass-2 mark write meet on register-file port A");
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and solver
  // --------------------------------------------------------------------------

  ame_fit_sums u_sums (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .iss_valid    (iss_valid),
    .iss_pass     (iss_pass),
    .iss_ctx      (iss_ctx),
    .iss_first    (iss_first),
    .iss_last     (iss_last),
    .iss_lane_en  (iss_lane_en),
    .iss_lw       (iss_lw),
    .iss_j        (iss_j),
    .iss_block_en (iss_block_en),
    .sad_rd_data  (sad_rd_data),
    .lane_data    (lane_data),
    .sums_valid   (sums_valid),
    .sums_ctx     (sums_ctx),
    .sums_pass3   (sums_pass3),
    .sums_invalid (sums_invalid),
    .sum_n        (sum_n),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_q        (sum_q),
    .sum_u        (sum_u),
    .sum_v        (sum_v),
    .sum_p        (sum_p),
    .sum_r        (sum_r),
    .sum_sad      (sum_sad)
  );

  ame_fit_solver u_solver (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .sums_ctx     (sums_ctx),
    .sums_pass3   (sums_pass3),
    .sums_invalid (sums_invalid),
    .sum_n        (sum_n),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_q        (sum_q),
    .sum_u        (sum_u),
    .sum_v        (sum_v),
    .sum_p        (sum_p),
    .sum_r        (sum_r),
    .mdl_valid    (mdl_valid),
    .mdl_ctx      (mdl_ctx),
    .mdl_fail     (mdl_fail),
    .mdl_nd       (mdl_nd),
    .mdl_nna      (mdl_nna),
    .mdl_nnb      (mdl_nnb),
    .mdl_kx       (mdl_kx),
    .mdl_ky       (mdl_ky)
  );

  ame_fit_residual u_residual (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .iss_valid   (iss_valid),
    .iss_pass    (iss_pass),
    .iss_ctx     (iss_ctx),
    .iss_last    (iss_last),
    .iss_pair_column (iss_pair_column),
    .iss_pair    (rd_addr[0][5:1]),
    .iss_j       (iss_j[0]),
    .sel_nd      (sel_nd),
    .sel_nna     (sel_nna),
    .sel_nnb     (sel_nnb),
    .sel_kx      (sel_kx),
    .sel_ky      (sel_ky),
    .thr         (thr),
    .lane_data   ({lane_data[1][7:0], lane_data[0][7:0]}),
    .inl_valid   (inl_valid),
    .inl_ctx     (inl_ctx),
    .inl_pair    (inl_pair),
    .inl_last    (inl_last),
    .inl_bits    (inl_bits)
  );

  // --------------------------------------------------------------------------
  // Control-point vectors and queue
  // --------------------------------------------------------------------------

  logic               vec_idle;
  logic               vec_push;
  logic [2:0]         vec_cu_x;
  logic [2:0]         vec_cu_y;
  logic [1:0]         vec_size_w;
  logic [1:0]         vec_size_h;
  logic [3:0][17:0]   vec_cpv;
  logic [17:0]        vec_sad;
  logic [3:0]         queue_count;
  logic               queue_push;
  logic [100:0]       queue_in;
  logic [100:0]       queue_out;

  ame_fit_vectors u_vectors (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pred_x      (pred_x),
    .pred_y      (pred_y),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_nd      (ret_nd),
    .ret_nna     (ret_nna),
    .ret_nnb     (ret_nnb),
    .ret_kx      (ret_kx),
    .ret_ky      (ret_ky),
    .ret_lw      (ret_lw),
    .ret_cu_x    (ret_cu_x),
    .ret_cu_y    (ret_cu_y),
    .ret_size_w  (ret_size_w),
    .ret_size_h  (ret_size_h),
    .ret_sad     (ret_sad),
    .queue_count (queue_count),
    .idle        (vec_idle),
    .push_valid  (vec_push),
    .push_cu_x   (vec_cu_x),
    .push_cu_y   (vec_cu_y),
    .push_size_w (vec_size_w),
    .push_size_h (vec_size_h),
    .push_cpv    (vec_cpv),
    .push_sad    (vec_sad)
  );

  // The end marker follows the last CU once nothing is left in flight.
  assign end_push   = drained && vec_idle && (queue_count != 4'd8);
  assign queue_push = vec_push || end_push;
  assign queue_in   = end_push ? {1'b1, 100'd0} :
                      {1'b0, vec_cu_x, vec_cu_y, vec_size_w, vec_size_h,
                       vec_cpv[0], vec_cpv[1], vec_cpv[2], vec_cpv[3], vec_sad};

  ame_fit_queue #(
    .WIDTH (101)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_in),
    .out_valid (cu_valid),
    .out_ready (cu_ready),
    .out_data  (queue_out),
    .count     (queue_count)
  );

  assign {cu_last, cu_x, cu_y, cu_size_w, cu_size_h,
          cu_cpv0_x, cu_cpv0_y, cu_cpv1_x, cu_cpv1_y, cu_best_sad} = queue_out;

endmodule
