// ==========================================================================
// ame_fit_solver.sv
// Fit solver: divisor, numerators and count-scaled model terms
// ==========================================================================

module ame_fit_solver (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    sums_valid,
  input  logic [1:0]              sums_ctx,
  input  logic                    sums_pass3,
  input  logic                    sums_invalid,
  input  logic signed [7:0]       sum_n,
  input  logic signed [8:0]       sum_x,
  input  logic signed [8:0]       sum_y,
  input  logic signed [12:0]      sum_q,
  input  logic signed [9:0]       sum_u,
  input  logic signed [9:0]       sum_v,
  input  logic signed [12:0]      sum_p,
  input  logic signed [12:0]      sum_r,
  output logic                    mdl_valid,
  output logic [1:0]              mdl_ctx,
  output logic                    mdl_fail,
  output logic signed [24:0]      mdl_nd,
  output logic signed [25:0]      mdl_nna,
  output logic signed [25:0]      mdl_nnb,
  output logic signed [28:0]      mdl_kx,
  output logic signed [28:0]      mdl_ky
);

  logic [2:0]       valid;
  logic [1:0]       ctx [3];
  logic [2:0]       fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], sums_valid};
    end
  end

  // A refit needs two inliers, and pass 1 fails on any subblock outside the
  // valid area.
  always_ff @(posedge clk) begin
    ctx[0]  <= sums_ctx;
    fail[0] <= sums_pass3 ? (sum_n < 8'sd2) : sums_invalid;
    for (int s = 1; s < 3; s++) begin
      ctx[s]  <= ctx[s - 1];
      fail[s] <= fail[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: products of the sums
  // --------------------------------------------------------------------------

  logic signed [20:0] s1_nq;
  logic signed [17:0] s1_xx;
  logic signed [17:0] s1_yy;
  logic signed [20:0] s1_np;
  logic signed [20:0] s1_nr;
  logic signed [18:0] s1_xu;
  logic signed [18:0] s1_yv;
  logic signed [18:0] s1_xv;
  logic signed [18:0] s1_yu;
  logic signed [7:0]  s1_n;
  logic signed [8:0]  s1_x;
  logic signed [8:0]  s1_y;
  logic signed [9:0]  s1_u;
  logic signed [9:0]  s1_v;

  logic gclk_stage1;

  ame_clock_gate u_cg_stage1 (
    .clk         (clk),
    .enable      (sums_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage1)
  );

  always_ff @(posedge gclk_stage1) begin
    if (sums_valid) begin
      s1_nq <= sum_n * sum_q;
      s1_xx <= sum_x * sum_x;
      s1_yy <= sum_y * sum_y;
      s1_np <= sum_n * sum_p;
      s1_nr <= sum_n * sum_r;
      s1_xu <= sum_x * sum_u;
      s1_yv <= sum_y * sum_v;
      s1_xv <= sum_x * sum_v;
      s1_yu <= sum_y * sum_u;
      s1_n  <= sum_n;
      s1_x  <= sum_x;
      s1_y  <= sum_y;
      s1_u  <= sum_u;
      s1_v  <= sum_v;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: divisor and numerators
  // --------------------------------------------------------------------------

  logic signed [18:0] s2_d;
  logic signed [19:0] s2_na;
  logic signed [19:0] s2_nb;
  logic signed [7:0]  s2_n;
  logic signed [8:0]  s2_x;
  logic signed [8:0]  s2_y;
  logic signed [9:0]  s2_u;
  logic signed [9:0]  s2_v;

  logic gclk_stage2;

  ame_clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (valid[0] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage2)
  );

  always_ff @(posedge gclk_stage2) begin
    if (valid[0]) begin
      s2_d  <= 19'(s1_nq - s1_xx - s1_yy);
      s2_na <= 20'(s1_np - s1_xu - s1_yv);
      s2_nb <= 20'(s1_nr - s1_xv + s1_yu);
      s2_n  <= s1_n;
      s2_x  <= s1_x;
      s2_y  <= s1_y;
      s2_u  <= s1_u;
      s2_v  <= s1_v;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: products for Kx and Ky in halves, count-scaled terms
  // --------------------------------------------------------------------------

  // Each product is split on its narrow operand into a low part (unsigned)
  // and a high part (signed), so no stage holds more than five rows of
  // partial products. The halves are joined in the sum of stage 4.
  logic signed [24:0] s3_du_lo;
  logic signed [23:0] s3_du_hi;
  logic signed [24:0] s3_dv_lo;
  logic signed [23:0] s3_dv_hi;
  logic signed [24:0] s3_ax_lo;
  logic signed [24:0] s3_ax_hi;
  logic signed [24:0] s3_ay_lo;
  logic signed [24:0] s3_ay_hi;
  logic signed [24:0] s3_bx_lo;
  logic signed [24:0] s3_bx_hi;
  logic signed [24:0] s3_by_lo;
  logic signed [24:0] s3_by_hi;
  logic signed [24:0] s3_nd;
  logic signed [25:0] s3_nna;
  logic signed [25:0] s3_nnb;
  logic gclk_stage3;

  ame_clock_gate u_cg_stage3 (
    .clk         (clk),
    .enable      (valid[1] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage3)
  );

  always_ff @(posedge gclk_stage3) begin
    if (valid[1]) begin
      s3_du_lo <= s2_d * $signed({1'b0, s2_u[4:0]});
      s3_du_hi <= s2_d * $signed(s2_u[9:5]);
      s3_dv_lo <= s2_d * $signed({1'b0, s2_v[4:0]});
      s3_dv_hi <= s2_d * $signed(s2_v[9:5]);
      s3_ax_lo <= s2_na * $signed({1'b0, s2_x[3:0]});
      s3_ax_hi <= s2_na * $signed(s2_x[8:4]);
      s3_ay_lo <= s2_na * $signed({1'b0, s2_y[3:0]});
      s3_ay_hi <= s2_na * $signed(s2_y[8:4]);
      s3_bx_lo <= s2_nb * $signed({1'b0, s2_x[3:0]});
      s3_bx_hi <= s2_nb * $signed(s2_x[8:4]);
      s3_by_lo <= s2_nb * $signed({1'b0, s2_y[3:0]});
      s3_by_hi <= s2_nb * $signed(s2_y[8:4]);
      s3_nd    <= 25'(s2_n * s2_d);
      s3_nna   <= 26'(s2_n * s2_na);
      s3_nnb   <= 26'(s2_n * s2_nb);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: model terms, registered in the CU's context
  // --------------------------------------------------------------------------

  assign mdl_valid = valid[2];
  assign mdl_ctx   = ctx[2];
  assign mdl_fail  = fail[2];
  assign mdl_nd    = s3_nd;
  assign mdl_nna   = s3_nna;
  assign mdl_nnb   = s3_nnb;
  assign mdl_kx    = 29'(s3_du_lo) + (29'(s3_du_hi) <<< 5) -
                     29'(s3_ax_lo) - (29'(s3_ax_hi) <<< 4) +
                     29'(s3_by_lo) + (29'(s3_by_hi) <<< 4);
  assign mdl_ky    = 29'(s3_dv_lo) + (29'(s3_dv_hi) <<< 5) -
                     29'(s3_bx_lo) - (29'(s3_bx_hi) <<< 4) -
                     29'(s3_ay_lo) - (29'(s3_ay_hi) <<< 4);

endmodule
