// ==========================================================================
// ame_fit_residual.sv
// Pass-2 residual pair lanes and inlier marks
// ==========================================================================

module ame_fit_residual (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    iss_valid,
  input  logic [1:0]              iss_pass,
  input  logic [1:0]              iss_ctx,
  input  logic                    iss_last,
  input  logic [1:0]              iss_pair_column,
  input  logic [4:0]              iss_pair,
  input  logic [2:0]              iss_j,
  input  logic signed [22:0]      sel_nd,
  input  logic signed [24:0]      sel_nna,
  input  logic signed [24:0]      sel_nnb,
  input  logic signed [27:0]      sel_kx,
  input  logic signed [27:0]      sel_ky,
  input  logic [11:0]             thr,
  input  logic [1:0][7:0]         lane_data,
  output logic                    inl_valid,
  output logic [1:0]              inl_ctx,
  output logic [4:0]              inl_pair,
  output logic                    inl_last,
  output logic [1:0]              inl_bits
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic       load;
  logic [3:0] valid;
  logic [1:0] ctx [4];
  logic [4:0] pair [4];
  logic [3:0] last;

  assign load = iss_valid && (iss_pass == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], load};
    end
  end

  always_ff @(posedge clk) begin
    ctx[0]  <= iss_ctx;
    pair[0] <= iss_pair;
    last[0] <= iss_last;
    for (int s = 1; s < 4; s++) begin
      ctx[s]  <= ctx[s - 1];
      pair[s] <= pair[s - 1];
      last[s] <= last[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Model broadcast, beside the lane registers
  // --------------------------------------------------------------------------

  // The pair's even column is 2 b_i.
  logic signed [22:0] b_nd;
  logic signed [24:0] b_nna;
  logic signed [24:0] b_nnb;
  logic signed [27:0] b_kx;
  logic signed [27:0] b_ky;
  logic [1:0]         b_i;
  logic [2:0]         b_j;
  logic               gclk_broadcast;

  ame_clock_gate u_cg_broadcast (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gclk        (gclk_broadcast)
  );

  always_ff @(posedge gclk_broadcast) begin
    if (load) begin
      b_nd  <= sel_nd;
      b_nna <= sel_nna;
      b_nnb <= sel_nnb;
      b_kx  <= sel_kx;
      b_ky  <= sel_ky;
      b_i   <= iss_pair_column;
      b_j   <= iss_j;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: data products, model at the even column, threshold halves
  // --------------------------------------------------------------------------

  // The test 16 (|Ex| + |Ey|) <= RES_THR x N D needs only the threshold
  // product over 16, so its low four bits are never formed.

  logic signed [25:0] e1_du [2];
  logic signed [25:0] e1_dv [2];
  logic signed [28:0] e1_mx;
  logic signed [28:0] e1_my;
  logic signed [24:0] e1_nna;
  logic signed [24:0] e1_nnb;
  logic        [20:0] e1_thr_lo;
  logic        [20:0] e1_thr_hi;
  logic signed [28:0] model_ai;
  logic signed [28:0] model_bi;
  logic signed [28:0] model_aj;
  logic signed [28:0] model_bj;
  logic               gclk_stage1;

  always_comb begin
    model_ai = 29'(b_nna * $signed({1'b0, b_i})) <<< 1;
    model_bi = 29'(b_nnb * $signed({1'b0, b_i})) <<< 1;
    model_aj = 29'(b_nna * $signed({1'b0, b_j}));
    model_bj = 29'(b_nnb * $signed({1'b0, b_j}));
  end

  ame_clock_gate u_cg_stage1 (
    .clk         (clk),
    .enable      (valid[0] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage1)
  );

  always_ff @(posedge gclk_stage1) begin
    if (valid[0]) begin
      for (int k = 0; k < 2; k++) begin
        e1_du[k] <= b_nd * $signed(lane_data[k][3:0]);
        e1_dv[k] <= b_nd * $signed(lane_data[k][7:4]);
      end
      e1_mx     <= 29'(b_kx) + model_ai - model_bj;
      e1_my     <= 29'(b_ky) + model_bi + model_aj;
      e1_nna    <= b_nna;
      e1_nnb    <= b_nnb;
      e1_thr_lo <= 21'(25'(thr * b_nd[12:0]) >> 4);
      e1_thr_hi <= thr * b_nd[21:13];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: count-scaled errors, threshold product
  // --------------------------------------------------------------------------

  // The odd column lies one step of the model beyond the even one. Every
  // error and the model at every subblock stay below 2^28 in magnitude.
  logic signed [28:0] e2_ex [2];
  logic signed [28:0] e2_ey [2];
  logic        [29:0] e2_thrnd;
  logic               gclk_stage2;

  ame_clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (valid[1] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage2)
  );

  always_ff @(posedge gclk_stage2) begin
    if (valid[1]) begin
      e2_ex[0] <= 29'(e1_du[0]) - e1_mx;
      e2_ey[0] <= 29'(e1_dv[0]) - e1_my;
      e2_ex[1] <= 29'(e1_du[1]) - e1_mx - 29'(e1_nna);
      e2_ey[1] <= 29'(e1_dv[1]) - e1_my - 29'(e1_nnb);
      e2_thrnd <= 30'(e1_thr_lo) + (30'(e1_thr_hi) << 9);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: L1 error, then the threshold test as the marks are written
  // --------------------------------------------------------------------------

  logic [28:0] e3_error [2];
  logic [29:0] e3_thrnd;
  logic        gclk_stage3;

  ame_clock_gate u_cg_stage3 (
    .clk         (clk),
    .enable      (valid[2] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage3)
  );

  always_ff @(posedge gclk_stage3) begin
    if (valid[2]) begin
      for (int k = 0; k < 2; k++) begin
        e3_error[k] <= 29'(e2_ex[k][28] ? -e2_ex[k] : e2_ex[k]) +
                       29'(e2_ey[k][28] ? -e2_ey[k] : e2_ey[k]);
      end
      e3_thrnd <= e2_thrnd;
    end
  end

  assign inl_valid = valid[3];
  assign inl_ctx   = ctx[3];
  assign inl_pair  = pair[3];
  assign inl_last  = last[3];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      inl_bits[k] = {1'b0, e3_error[k]} <= e3_thrnd;
    end
  end

endmodule
