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
  output logic signed [22:0]      mdl_nd,
  output logic signed [24:0]      mdl_nna,
  output logic signed [24:0]      mdl_nnb,
  output logic signed [27:0]      mdl_kx,
  output logic signed [27:0]      mdl_ky
);

  // Widths follow from the pair-sum forms of the terms. D is a sum of
  // squared distances over pairs of subblocks, so it grows with the set and
  // peaks at 43,008 for a full 32x32 CU. By Cauchy-Schwarz |Na| and |Nb| stay
  // below sqrt(43,008 x 2 x 64^2 x 15^2 / 4) = 140,777. Hence N D < 2^22,
  // |N Na| < 2^24 and |Kx| <= 43,008 x 512 + 2 x 140,777 x 224 < 2^27.
  logic [3:0]       valid;
  logic [1:0]       ctx [4];
  logic [3:0]       fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], sums_valid};
    end
  end

  // A refit needs two inliers, and pass 1 fails on any subblock outside the
  // valid area.
  always_ff @(posedge clk) begin
    ctx[0]  <= sums_ctx;
    fail[0] <= sums_pass3 ? (sum_n < 8'sd2) : sums_invalid;
    for (int s = 1; s < 4; s++) begin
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
  logic [6:0]         s1_n;
  logic [7:0]         s1_x;
  logic [7:0]         s1_y;
  logic signed [9:0]  s1_u;
  logic signed [9:0]  s1_v;
  logic               gclk_stage1;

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
      s1_n  <= sum_n[6:0];
      s1_x  <= sum_x[7:0];
      s1_y  <= sum_y[7:0];
      s1_u  <= sum_u;
      s1_v  <= sum_v;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: divisor and numerators
  // --------------------------------------------------------------------------

  logic signed [16:0] s2_d;
  logic signed [18:0] s2_na;
  logic signed [18:0] s2_nb;
  logic [6:0]         s2_n;
  logic [7:0]         s2_x;
  logic [7:0]         s2_y;
  logic signed [9:0]  s2_u;
  logic signed [9:0]  s2_v;
  logic               gclk_stage2;

  ame_clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (valid[0] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage2)
  );

  always_ff @(posedge gclk_stage2) begin
    if (valid[0]) begin
      s2_d  <= 17'(s1_nq - 21'(s1_xx) - 21'(s1_yy));
      s2_na <= 19'(s1_np - 21'(s1_xu) - 21'(s1_yv));
      s2_nb <= 19'(s1_nr - 21'(s1_xv) + 21'(s1_yu));
      s2_n  <= s1_n;
      s2_x  <= s1_x;
      s2_y  <= s1_y;
      s2_u  <= s1_u;
      s2_v  <= s1_v;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: Kx products, then Ky products on the same multipliers
  // --------------------------------------------------------------------------

  // Stage 2 holds for both cycles, because sums arrive at most every other
  // cycle (the scheduler spaces the ends of its streams).
  logic               phase_y;
  logic signed [9:0]  mul_s;
  logic signed [18:0] mul_nx;
  logic signed [18:0] mul_ny;
  logic signed [26:0] s3_d;
  logic signed [26:0] s3_ax;
  logic signed [26:0] s3_by;
  logic signed [24:0] s3_nn;
  logic signed [22:0] s3_nd;
  logic               gclk_stage3;

  assign phase_y = valid[2];
  assign mul_s   = phase_y ? s2_v : s2_u;
  assign mul_nx  = phase_y ? s2_nb : s2_na;
  assign mul_ny  = phase_y ? s2_na : s2_nb;

  ame_clock_gate u_cg_stage3 (
    .clk         (clk),
    .enable      (valid[1] | valid[2] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stage3)
  );

  always_ff @(posedge gclk_stage3) begin
    if (valid[1] || valid[2]) begin
      s3_d  <= s2_d * mul_s;
      s3_ax <= mul_nx * $signed({1'b0, s2_x});
      s3_by <= mul_ny * $signed({1'b0, s2_y});
      s3_nn <= mul_nx * $signed({1'b0, s2_n});
    end
    if (valid[2]) begin
      s3_nd <= s2_d * $signed({1'b0, s2_n});
    end
  end

  // Kx and N Na wait a cycle for Ky and N Nb.
  logic signed [27:0] hold_kx;
  logic signed [24:0] hold_nna;
  logic               gclk_hold;

  ame_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (valid[2] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    if (valid[2]) begin
      hold_kx  <= 28'(s3_d) - 28'(s3_ax) + 28'(s3_by);
      hold_nna <= s3_nn;
    end
  end

  // --------------------------------------------------------------------------
  // Model terms, registered in the CU's context
  // --------------------------------------------------------------------------

  assign mdl_valid = valid[3];
  assign mdl_ctx   = ctx[3];
  assign mdl_fail  = fail[3];
  assign mdl_nd    = s3_nd;
  assign mdl_nna   = hold_nna;
  assign mdl_nnb   = s3_nn;
  assign mdl_kx    = hold_kx;
  assign mdl_ky    = 28'(s3_d) - 28'(s3_ax) - 28'(s3_by);

  always @(posedge clk) begin : spacing_check
    if (!rst) begin
      assert (!(valid[1] && valid[2]))
        else $error("solver given sums in consecutive cycles");
    end
  end

endmodule
