// ==========================================================================
// ame_fit_vectors.sv
// Control-point vectors: numerators, dividers, rounding, range
// ==========================================================================

module ame_fit_vectors (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic signed [13:0] pred_x,
  input  logic signed [13:0] pred_y,
  input  logic               ret_valid,
  output logic               ret_ready,
  input  logic signed [22:0] ret_nd,
  input  logic signed [24:0] ret_nna,
  input  logic signed [24:0] ret_nnb,
  input  logic signed [27:0] ret_kx,
  input  logic signed [27:0] ret_ky,
  input  logic [1:0]         ret_lw,
  input  logic [2:0]         ret_cu_x,
  input  logic [2:0]         ret_cu_y,
  input  logic [1:0]         ret_size_w,
  input  logic [1:0]         ret_size_h,
  input  logic [17:0]        ret_sad,
  input  logic [3:0]         queue_count,
  output logic               idle,
  output logic               push_valid,
  output logic [2:0]         push_cu_x,
  output logic [2:0]         push_cu_y,
  output logic [1:0]         push_size_w,
  output logic [1:0]         push_size_h,
  output logic [3:0][17:0]   push_cpv,
  output logic [17:0]        push_sad
);

  typedef enum logic [2:0] {
    VEC_IDLE,
    VEC_ADD,
    VEC_ABS,
    VEC_DIVIDE,
    VEC_FINISH
  } vec_state_t;

  vec_state_t state;
  logic [3:0] steps;
  logic [1:0] inflight;
  logic       take;
  logic       finish;
  logic       p1_valid;
  logic       p2_valid;
  logic       p3_valid;

  // The queue must hold every CU already taken, because the stages behind
  // the dividers never stall.
  assign ret_ready = ((state == VEC_IDLE) || (state == VEC_FINISH)) &&
                     ({1'b0, queue_count} + {3'b000, inflight} < 5'd8);
  assign take      = ret_valid && ret_ready;
  assign finish    = state == VEC_FINISH;
  assign idle      = inflight == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= VEC_IDLE;
      steps    <= '0;
      inflight <= '0;
    end else begin
      inflight <= inflight + 2'(take) - 2'(p3_valid);
      case (state)
        VEC_IDLE,
        VEC_FINISH: begin
          state <= take ? VEC_ADD : VEC_IDLE;
        end
        VEC_ADD: begin
          state <= VEC_ABS;
        end
        VEC_ABS: begin
          state <= VEC_DIVIDE;
          steps <= '0;
        end
        default: begin
          steps <= steps + 4'd1;
          if (steps == 4'd9) begin
            state <= VEC_FINISH;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Numerators over 2 N D
  // --------------------------------------------------------------------------

  logic signed [29:0] n0x;
  logic signed [29:0] n0y;
  logic signed [29:0] tx;
  logic signed [29:0] ty;
  logic [21:0]        divisor;
  logic [23:0]        divisor3;
  logic [2:0]         cu_x;
  logic [2:0]         cu_y;
  logic [1:0]         size_w;
  logic [1:0]         size_h;
  logic [17:0]        sad;
  logic signed [29:0] numerator [4];
  logic               gclk_take;

  ame_clock_gate u_cg_take (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (gclk_take)
  );

  always_ff @(posedge gclk_take) begin
    if (take) begin
      n0x     <= (30'(ret_kx) <<< 1) + 30'(ret_nnb) - 30'(ret_nna);
      n0y     <= (30'(ret_ky) <<< 1) - 30'(ret_nnb) - 30'(ret_nna);
      tx      <= 30'(ret_nna) <<< ({1'b0, ret_lw} + 3'd1);
      ty      <= 30'(ret_nnb) <<< ({1'b0, ret_lw} + 3'd1);
      divisor <= ret_nd[21:0];
      cu_x    <= ret_cu_x;
      cu_y    <= ret_cu_y;
      size_w  <= ret_size_w;
      size_h  <= ret_size_h;
      sad     <= ret_sad;
    end
  end

  always_ff @(posedge clk) begin
    if (state == VEC_ADD) begin
      numerator[0] <= n0x;
      numerator[1] <= n0y;
      numerator[2] <= n0x + tx;
      numerator[3] <= n0y + ty;
      divisor3     <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Dividers on |8 n|
  // --------------------------------------------------------------------------

  logic [3:0]        negative;
  logic [3:0][19:0]  quotient;
  logic [3:0][21:0]  remainder;
  logic [3:0]        overflow;

  always_ff @(posedge clk) begin
    if (state == VEC_ABS) begin
      for (int k = 0; k < 4; k++) begin
        negative[k] <= numerator[k][29];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_divider
    logic [29:0] magnitude;

    assign magnitude = numerator[k][29] ? 30'(-numerator[k]) : numerator[k];

    ame_fit_divider u_divider (
      .clk       (clk),
      .load      (state == VEC_ABS),
      .step      (state == VEC_DIVIDE),
      .dividend  ({magnitude, 3'b000}),
      .divisor   (divisor),
      .divisor3  (divisor3),
      .quotient  (quotient[k]),
      .remainder (remainder[k]),
      .overflow  (overflow[k])
    );
  end

  // --------------------------------------------------------------------------
  // Floor quotient and remainder
  // --------------------------------------------------------------------------

  logic signed [20:0] p1_q [4];
  logic [21:0]        p1_r [4];
  logic               p1_overflow;
  logic [21:0]        p1_divisor;
  logic [2:0]         p1_cu_x;
  logic [2:0]         p1_cu_y;
  logic [1:0]         p1_size_w;
  logic [1:0]         p1_size_h;
  logic [17:0]        p1_sad;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= finish;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < 4; k++) begin
        if (negative[k] && (remainder[k] != '0)) begin
          p1_q[k] <= -$signed({1'b0, quotient[k]}) - 21'sd1;
          p1_r[k] <= divisor - remainder[k];
        end else if (negative[k]) begin
          p1_q[k] <= -$signed({1'b0, quotient[k]});
          p1_r[k] <= '0;
        end else begin
          p1_q[k] <= $signed({1'b0, quotient[k]});
          p1_r[k] <= remainder[k];
        end
      end
      p1_overflow <= |overflow;
      p1_divisor  <= divisor;
      p1_cu_x     <= cu_x;
      p1_cu_y     <= cu_y;
      p1_size_w   <= size_w;
      p1_size_h   <= size_h;
      p1_sad      <= sad;
    end
  end

  // --------------------------------------------------------------------------
  // Predictor and rounding terms
  // --------------------------------------------------------------------------

  logic signed [22:0] p2_s [4];
  logic [3:0]         p2_above;
  logic [3:0]         p2_half;
  logic               p2_overflow;
  logic [2:0]         p2_cu_x;
  logic [2:0]         p2_cu_y;
  logic [1:0]         p2_size_w;
  logic [1:0]         p2_size_h;
  logic [17:0]        p2_sad;

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      for (int k = 0; k < 4; k++) begin
        p2_s[k]     <= 23'(p1_q[k]) + (23'(k[0] ? pred_y : pred_x) <<< 4);
        p2_above[k] <= {p1_r[k], 1'b0} > {1'b0, p1_divisor};
        p2_half[k]  <= {p1_r[k], 1'b0} == {1'b0, p1_divisor};
      end
      p2_overflow <= p1_overflow;
      p2_cu_x     <= p1_cu_x;
      p2_cu_y     <= p1_cu_y;
      p2_size_w   <= p1_size_w;
      p2_size_h   <= p1_size_h;
      p2_sad      <= p1_sad;
    end
  end

  // --------------------------------------------------------------------------
  // Rounded vectors and range
  // --------------------------------------------------------------------------

  logic signed [22:0] p3_vector [4];
  logic               p3_overflow;

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      for (int k = 0; k < 4; k++) begin
        p3_vector[k] <= p2_s[k] + 23'(p2_above[k] || (p2_half[k] && !p2_s[k][22]));
      end
      p3_overflow <= p2_overflow;
      push_cu_x   <= p2_cu_x;
      push_cu_y   <= p2_cu_y;
      push_size_w <= p2_size_w;
      push_size_h <= p2_size_h;
      push_sad    <= p2_sad;
    end
  end

  logic [3:0] in_range;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_range[k] = (p3_vector[k] >= -23'sd131072) && (p3_vector[k] <= 23'sd131071);
      push_cpv[k] = p3_vector[k][17:0];
    end
  end

  assign push_valid = p3_valid && !p3_overflow && (&in_range);

endmodule
