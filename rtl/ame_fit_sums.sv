// ==========================================================================
// ame_fit_sums.sv
// Pass-1 and pass-3 lane terms, adder tree, accumulator
// ==========================================================================

module ame_fit_sums (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    iss_valid,
  input  logic [1:0]              iss_pass,
  input  logic [1:0]              iss_ctx,
  input  logic                    iss_first,
  input  logic                    iss_last,
  input  logic [7:0]              iss_lane_en,
  input  logic [1:0]              iss_lw,
  input  logic [3:0][2:0]         iss_j,
  input  logic [1:0]              iss_block_en,
  input  logic [1:0][13:0]        sad_rd_data,
  input  logic [7:0][9:0]         lane_data,
  output logic                    sums_valid,
  output logic [1:0]              sums_ctx,
  output logic                    sums_pass3,
  output logic                    sums_invalid,
  output logic signed [7:0]       sum_n,
  output logic signed [8:0]       sum_x,
  output logic signed [8:0]       sum_y,
  output logic signed [12:0]      sum_q,
  output logic signed [9:0]       sum_u,
  output logic signed [9:0]       sum_v,
  output logic signed [12:0]      sum_p,
  output logic signed [12:0]      sum_r,
  output logic [17:0]             sum_sad
);

  // --------------------------------------------------------------------------
  // Read stage: control beside the lane registers
  // --------------------------------------------------------------------------

  logic                r1_valid;
  logic                r1_pass3;
  logic [1:0]          r1_ctx;
  logic                r1_first;
  logic                r1_last;
  logic [7:0]          r1_en;
  logic [1:0]          r1_lw;
  logic [3:0][2:0]     r1_j;
  logic [1:0][13:0]    r1_sad;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= iss_valid && (iss_pass != 2'd2);
    end
  end

  logic gclk_read;

  ame_clock_gate u_cg_read (
    .clk         (clk),
    .enable      ((iss_valid && (iss_pass != 2'd2)) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    if (iss_valid && (iss_pass != 2'd2)) begin
      r1_pass3 <= iss_pass == 2'd3;
      r1_ctx   <= iss_ctx;
      r1_first <= iss_first;
      r1_last  <= iss_last;
      r1_en    <= iss_lane_en;
      r1_lw    <= iss_lw;
      r1_j     <= iss_j;
      for (int b = 0; b < 2; b++) begin
        r1_sad[b] <= iss_block_en[b] ? sad_rd_data[b] : 14'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane terms and pair sums
  // --------------------------------------------------------------------------

  logic signed [1:0]  lane_n [8];
  logic signed [3:0]  lane_x [8];
  logic signed [3:0]  lane_y [8];
  logic signed [7:0]  lane_q [8];
  logic signed [3:0]  lane_u [8];
  logic signed [3:0]  lane_v [8];
  logic signed [7:0]  lane_p [8];
  logic signed [7:0]  lane_r [8];
  logic [7:0]         lane_bad;

  // In pass 3 a lane whose entry carries no inlier mark adds nothing.
  logic [7:0]         lane_on;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_on[l] = r1_en[l] && (!r1_pass3 || lane_data[l][9]);
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [3:0] i;
      logic signed [3:0] j;
      logic signed [3:0] u;
      logic signed [3:0] v;
      logic signed [7:0] iu;
      logic signed [7:0] jv;
      logic signed [7:0] iv;
      logic signed [7:0] ju;
      i  = lane_on[l] ? $signed({1'b0, 3'(l) & ~(3'b111 << r1_lw)}) : 4'sd0;
      j  = lane_on[l] ? $signed({1'b0, r1_j[l / 2]}) : 4'sd0;
      u  = lane_on[l] ? $signed(lane_data[l][3:0]) : 4'sd0;
      v  = lane_on[l] ? $signed(lane_data[l][7:4]) : 4'sd0;
      iu = i * u;
      jv = j * v;
      iv = i * v;
      ju = j * u;
      lane_n[l]   = lane_on[l] ? 2'sd1 : 2'sd0;
      lane_x[l]   = i;
      lane_y[l]   = j;
      lane_q[l]   = i * i + j * j;
      lane_u[l]   = u;
      lane_v[l]   = v;
      lane_p[l]   = iu + jv;
      lane_r[l]   = iv - ju;
      lane_bad[l] = lane_on[l] && !lane_data[l][8];
    end
  end

  logic                     t1_valid;
  logic                     t1_pass3;
  logic [1:0]               t1_ctx;
  logic                     t1_first;
  logic                     t1_last;
  logic                     t1_bad;
  logic signed [2:0]        t1_n [4];
  logic signed [4:0]        t1_x [4];
  logic signed [4:0]        t1_y [4];
  logic signed [8:0]        t1_q [4];
  logic signed [5:0]        t1_u [4];
  logic signed [5:0]        t1_v [4];
  logic signed [8:0]        t1_p [4];
  logic signed [8:0]        t1_r [4];
  logic [14:0]              t1_sad;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= r1_valid;
    end
  end

  logic gclk_pair;

  ame_clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (r1_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_pair)
  );

  always_ff @(posedge gclk_pair) begin
    if (r1_valid) begin
      t1_pass3 <= r1_pass3;
      t1_ctx   <= r1_ctx;
      t1_first <= r1_first;
      t1_last  <= r1_last;
      t1_bad   <= |lane_bad;
      t1_sad   <= {1'b0, r1_sad[0]} + {1'b0, r1_sad[1]};
      for (int k = 0; k < 4; k++) begin
        t1_n[k] <= 3'(lane_n[2 * k]) + 3'(lane_n[2 * k + 1]);
        t1_x[k] <= 5'(lane_x[2 * k]) + 5'(lane_x[2 * k + 1]);
        t1_y[k] <= 5'(lane_y[2 * k]) + 5'(lane_y[2 * k + 1]);
        t1_q[k] <= 9'(lane_q[2 * k]) + 9'(lane_q[2 * k + 1]);
        t1_u[k] <= 6'(lane_u[2 * k]) + 6'(lane_u[2 * k + 1]);
        t1_v[k] <= 6'(lane_v[2 * k]) + 6'(lane_v[2 * k + 1]);
        t1_p[k] <= 9'(lane_p[2 * k]) + 9'(lane_p[2 * k + 1]);
        t1_r[k] <= 9'(lane_r[2 * k]) + 9'(lane_r[2 * k + 1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk totals
  // --------------------------------------------------------------------------

  logic                     t2_valid;
  logic                     t2_pass3;
  logic [1:0]               t2_ctx;
  logic                     t2_first;
  logic                     t2_last;
  logic                     t2_bad;
  logic signed [4:0]        t2_n;
  logic signed [6:0]        t2_x;
  logic signed [6:0]        t2_y;
  logic signed [10:0]       t2_q;
  logic signed [7:0]        t2_u;
  logic signed [7:0]        t2_v;
  logic signed [10:0]       t2_p;
  logic signed [10:0]       t2_r;
  logic [14:0]              t2_sad;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  logic gclk_total;

  ame_clock_gate u_cg_total (
    .clk         (clk),
    .enable      (t1_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_total)
  );

  always_ff @(posedge gclk_total) begin
    if (t1_valid) begin
      t2_pass3 <= t1_pass3;
      t2_ctx   <= t1_ctx;
      t2_first <= t1_first;
      t2_last  <= t1_last;
      t2_bad   <= t1_bad;
      t2_sad   <= t1_sad;
      t2_n     <= 5'(t1_n[0]) + 5'(t1_n[1]) + 5'(t1_n[2]) + 5'(t1_n[3]);
      t2_x     <= 7'(t1_x[0]) + 7'(t1_x[1]) + 7'(t1_x[2]) + 7'(t1_x[3]);
      t2_y     <= 7'(t1_y[0]) + 7'(t1_y[1]) + 7'(t1_y[2]) + 7'(t1_y[3]);
      t2_q     <= 11'(t1_q[0]) + 11'(t1_q[1]) + 11'(t1_q[2]) + 11'(t1_q[3]);
      t2_u     <= 8'(t1_u[0]) + 8'(t1_u[1]) + 8'(t1_u[2]) + 8'(t1_u[3]);
      t2_v     <= 8'(t1_v[0]) + 8'(t1_v[1]) + 8'(t1_v[2]) + 8'(t1_v[3]);
      t2_p     <= 11'(t1_p[0]) + 11'(t1_p[1]) + 11'(t1_p[2]) + 11'(t1_p[3]);
      t2_r     <= 11'(t1_r[0]) + 11'(t1_r[1]) + 11'(t1_r[2]) + 11'(t1_r[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // A pass-1 or pass-3 stream never interleaves with another, so one
  // accumulator serves every context.
  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= t2_valid && t2_last;
    end
  end

  logic gclk_accumulator;

  ame_clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (t2_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_accumulator)
  );

  always_ff @(posedge gclk_accumulator) begin
    if (t2_valid) begin
      sums_ctx     <= t2_ctx;
      sums_pass3   <= t2_pass3;
      sums_invalid <= (t2_first ? 1'b0 : sums_invalid) | t2_bad;
      sum_n        <= (t2_first ? 8'sd0 : sum_n) + 8'(t2_n);
      sum_x        <= (t2_first ? 9'sd0 : sum_x) + 9'(t2_x);
      sum_y        <= (t2_first ? 9'sd0 : sum_y) + 9'(t2_y);
      sum_q        <= (t2_first ? 13'sd0 : sum_q) + 13'(t2_q);
      sum_u        <= (t2_first ? 10'sd0 : sum_u) + 10'(t2_u);
      sum_v        <= (t2_first ? 10'sd0 : sum_v) + 10'(t2_v);
      sum_p        <= (t2_first ? 13'sd0 : sum_p) + 13'(t2_p);
      sum_r        <= (t2_first ? 13'sd0 : sum_r) + 13'(t2_r);
      sum_sad      <= (t2_first ? 18'd0 : sum_sad) + 18'(t2_sad);
    end
  end

endmodule
