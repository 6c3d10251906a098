// ==========================================================================
// ame_fit_residual.sv
// Pass-2 residual lanes and inlier marks
// ==========================================================================

module ame_fit_residual (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    iss_valid,
  input  logic [1:0]              iss_pass,
  input  logic [1:0]              iss_ctx,
  input  logic [2:0]              iss_chunk,
  input  logic                    iss_last,
  input  logic [7:0]              iss_lane_en,
  input  logic [1:0]              iss_lw,
  input  logic [7:0][2:0]         iss_j,
  input  logic signed [24:0]      sel_nd,
  input  logic signed [25:0]      sel_nna,
  input  logic signed [25:0]      sel_nnb,
  input  logic signed [28:0]      sel_kx,
  input  logic signed [28:0]      sel_ky,
  input  logic [11:0]             thr,
  input  logic [7:0][8:0]         lane_data,
  output logic                    inl_valid,
  output logic [1:0]              inl_ctx,
  output logic [2:0]              inl_chunk,
  output logic                    inl_last,
  output logic [7:0]              inl_bits
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic       load;
  logic [3:0] valid;
  logic [1:0] ctx [4];
  logic [2:0] chunk [4];
  logic [3:0] last;
  logic [7:0] lane_en [4];

  assign load = iss_valid && (iss_pass == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], load};
    end
  end

  always_ff @(posedge clk) begin
    ctx[0]     <= iss_ctx;
    chunk[0]   <= iss_chunk;
    last[0]    <= iss_last;
    lane_en[0] <= iss_lane_en;
    for (int s = 1; s < 4; s++) begin
      ctx[s]     <= ctx[s - 1];
      chunk[s]   <= chunk[s - 1];
      last[s]    <= last[s - 1];
      lane_en[s] <= lane_en[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Model broadcast, beside the lane registers
  // --------------------------------------------------------------------------

  logic signed [24:0] b_nd;
  logic signed [25:0] b_nna;
  logic signed [25:0] b_nnb;
  logic signed [28:0] b_kx;
  logic signed [28:0] b_ky;
  logic [1:0]         b_lw;
  logic [7:0][2:0]    b_j;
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
      b_lw  <= iss_lw;
      b_j   <= iss_j;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: lane products, threshold product halves
  // --------------------------------------------------------------------------

  logic signed [28:0] e1_du [8];
  logic signed [28:0] e1_dv [8];
  logic signed [28:0] e1_ai [1:7];
  logic signed [28:0] e1_aj [8];
  logic signed [28:0] e1_bi [1:7];
  logic signed [28:0] e1_bj [8];
  logic signed [28:0] e1_kx;
  logic signed [28:0] e1_ky;
  logic        [24:0] e1_thr_lo;
  logic        [23:0] e1_thr_hi;
  logic gclk_stage1;

  ame_clock_gate u_cg_stage1 (
    .clk         (clk),
    .enable      (valid[0] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage1)
  );

  always_ff @(posedge gclk_stage1) begin
    if (valid[0]) begin
      for (int l = 0; l < 8; l++) begin
        logic signed [3:0] j;
        j = $signed({1'b0, b_j[l]});
        e1_du[l] <= b_nd * $signed(lane_data[l][3:0]);
        e1_dv[l] <= b_nd * $signed(lane_data[l][7:4]);
        e1_aj[l] <= b_nna * j;
        e1_bj[l] <= b_nnb * j;
      end
      // Lane 0 is always in the CU's first column (i = 0).
      for (int l = 1; l < 8; l++) begin
        logic signed [3:0] i;
        i = $signed({1'b0, 3'(l) & ~(3'b111 << b_lw)});
        e1_ai[l] <= b_nna * i;
        e1_bi[l] <= b_nnb * i;
      end
      e1_kx     <= b_kx;
      e1_ky     <= b_ky;
      e1_thr_lo <= thr * b_nd[12:0];
      e1_thr_hi <= thr * b_nd[24:13];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: count-scaled errors, threshold product
  // --------------------------------------------------------------------------

  logic signed [30:0] e2_ex [8];
  logic signed [30:0] e2_ey [8];
  logic        [35:0] e2_thrnd;
  logic gclk_stage2;

  ame_clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (valid[1] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage2)
  );

  always_ff @(posedge gclk_stage2) begin
    if (valid[1]) begin
      e2_ex[0] <= 31'(e1_du[0]) + 31'(e1_bj[0]) - 31'(e1_kx);
      e2_ey[0] <= 31'(e1_dv[0]) - 31'(e1_aj[0]) - 31'(e1_ky);
      for (int l = 1; l < 8; l++) begin
        e2_ex[l] <= 31'(e1_du[l]) - 31'(e1_ai[l]) + 31'(e1_bj[l]) - 31'(e1_kx);
        e2_ey[l] <= 31'(e1_dv[l]) - 31'(e1_bi[l]) - 31'(e1_aj[l]) - 31'(e1_ky);
      end
      e2_thrnd <= 36'(e1_thr_lo) + (36'(e1_thr_hi) << 13);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: L1 error, then the threshold test as the marks are written
  // --------------------------------------------------------------------------

  logic [31:0] e3_error [8];
  logic [35:0] e3_thrnd;
  logic gclk_stage3;

  ame_clock_gate u_cg_stage3 (
    .clk         (clk),
    .enable      (valid[2] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage3)
  );

  always_ff @(posedge gclk_stage3) begin
    if (valid[2]) begin
      for (int l = 0; l < 8; l++) begin
        e3_error[l] <= 32'(e2_ex[l][30] ? -e2_ex[l] : e2_ex[l]) +
                       32'(e2_ey[l][30] ? -e2_ey[l] : e2_ey[l]);
      end
      e3_thrnd <= e2_thrnd;
    end
  end

  assign inl_valid = valid[3];
  assign inl_ctx   = ctx[3];
  assign inl_chunk = chunk[3];
  assign inl_last  = last[3];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      inl_bits[l] = lane_en[3][l] && ({e3_error[l], 4'b0000} <= e3_thrnd);
    end
  end

endmodule
