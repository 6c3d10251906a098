// ==========================================================================
// ame_warp_vector.sv
// Warp subblock vectors and window positions
// ==========================================================================

module ame_warp_vector #(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [13:0]           ctx_pred_x,
  input  logic [13:0]           ctx_pred_y,
  input  logic [7:0]            ctx_mul,

  // CU table entry at the setup pointer
  input  logic                  cu_fresh,
  input  logic                  cu_last,
  input  logic [INDEX_BITS-1:0] cu_index,
  input  logic [2:0]            cu_x,
  input  logic [2:0]            cu_y,
  input  logic [1:0]            cu_size_w,
  input  logic [1:0]            cu_size_h,
  input  logic [17:0]           cu_cpv0_x,
  input  logic [17:0]           cu_cpv0_y,
  input  logic [17:0]           cu_cpv1_x,
  input  logic [17:0]           cu_cpv1_y,
  input  logic [17:0]           cu_best_sad,
  output logic                  cu_next,
  output logic                  limit_wr_en,
  output logic [21:0]           limit_wr_data,

  // subblock stream to the fetch
  output logic                  sb_valid,
  input  logic                  sb_take,
  output logic [7:0]            sb_base_even,
  output logic [7:0]            sb_base_odd,
  output logic [3:0]            sb_offset,
  output logic                  sb_yodd,
  output logic [7:0]            sb_src_addr,
  output logic [INDEX_BITS-1:0] sb_index,
  output logic                  sb_first,
  output logic                  sb_last
);

  // ------------------------------------------------------------------------
  // Walker: CU setup and subblock stepping
  // ------------------------------------------------------------------------

  // The vector registers hold the raw control-point vectors during setup:
  // READ copies them from the table, DIFF forms the scaled differences and
  // START the vector of subblock (0, 0). The low three bits of every VVC
  // subblock vector are zero here, so mv_x, mv_y, row_x and row_y hold
  // mvx / 8 and mvy / 8, and d_hor and d_ver hold dHorX / 4 and dVerX / 4.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    DIFF,
    START,
    RUN
  } phase_t;

  phase_t                  phase;
  logic [INDEX_BITS-1:0]   walk_index;
  logic [2:0]              walk_cu_x;
  logic [2:0]              walk_cu_y;
  logic [1:0]              walk_size_w;
  logic [2:0]              walk_i;
  logic [2:0]              walk_j;
  logic [2:0]              walk_i_last;
  logic [2:0]              walk_j_last;
  logic [17:0]             walk_best;
  logic [7:0]              walk_mul;
  logic signed [20:0]      d_hor;
  logic signed [20:0]      d_ver;
  logic signed [25:0]      mv_x;
  logic signed [25:0]      mv_y;
  logic signed [25:0]      row_x;
  logic signed [25:0]      row_y;

  logic                    walk_valid;
  logic                    walk_row_end;
  logic                    walk_cu_end;
  logic                    walk_step;
  logic                    start_next;
  logic                    v2_enable;
  logic                    v3_enable;
  logic                    v4_enable;
  logic                    v5_enable;

  assign walk_valid   = (phase == RUN);
  assign walk_row_end = (walk_i == walk_i_last);
  assign walk_cu_end  = walk_row_end & (walk_j == walk_j_last);
  assign walk_step    = walk_valid & v2_enable;
  assign start_next   = cu_fresh & ~cu_last;

  // end markers pass the setup without work
  assign cu_next     = ((phase == IDLE) & cu_fresh & cu_last) | (phase == START);
  assign limit_wr_en = (phase == START);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      unique case (phase)
        IDLE: begin
          if (start_next) begin
            phase <= READ;
          end
        end
        READ: begin
          phase <= DIFF;
        end
        DIFF: begin
          phase <= START;
        end
        START: begin
          phase <= RUN;
        end
        RUN: begin
          if (walk_step & walk_cu_end) begin
            phase <= start_next ? READ : IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // CU fields and SAD_MUL
  logic gclk_setup;

  ame_clock_gate u_cg_setup (
    .clk         (clk),
    .enable      ((phase == READ) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_setup)
  );

  always_ff @(posedge gclk_setup) begin
    walk_best   <= cu_best_sad;
    walk_mul    <= ctx_mul;
    walk_index  <= cu_index;
    walk_cu_x   <= cu_x;
    walk_cu_y   <= cu_y;
    walk_size_w <= cu_size_w;
    walk_i_last <= {cu_size_w[1], |cu_size_w, 1'b1};
    walk_j_last <= {cu_size_h[1], |cu_size_h, 1'b1};
  end

  // control-point differences, scaled by 32 / cbWidth
  logic signed [18:0] diff_x;
  logic signed [18:0] diff_y;
  logic signed [20:0] d_hor_next;
  logic signed [20:0] d_ver_next;

  assign diff_x = mv_x[18:0] - row_x[18:0];
  assign diff_y = mv_y[18:0] - row_y[18:0];

  always_comb begin
    unique case (walk_size_w)
      2'd0: begin
        d_hor_next = {diff_x, 2'b0};
        d_ver_next = {diff_y, 2'b0};
      end
      2'd1: begin
        d_hor_next = {diff_x[18], diff_x, 1'b0};
        d_ver_next = {diff_y[18], diff_y, 1'b0};
      end
      default: begin
        d_hor_next = {{2{diff_x[18]}}, diff_x};
        d_ver_next = {{2{diff_y[18]}}, diff_y};
      end
    endcase
  end

  logic gclk_diff;

  ame_clock_gate u_cg_diff (
    .clk         (clk),
    .enable      ((phase == DIFF) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_diff)
  );

  always_ff @(posedge gclk_diff) begin
    d_hor <= d_hor_next;
    d_ver <= d_ver_next;
  end

  // SAD limit (best x SAD_MUL) / 16, rounded down, as the warped SAD is an
  // integer
  logic [25:0] limit_product;

  assign limit_product = walk_best * walk_mul;
  assign limit_wr_data = limit_product[25:4];

  // vector of subblock (0, 0): xPos = yPos = 2
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;

  assign start_x = $signed({row_x[17:0], 4'b0}) + d_hor - d_ver;
  assign start_y = $signed({row_y[17:0], 4'b0}) + d_ver + d_hor;

  // steps of 4 in xPos and yPos
  logic signed [25:0] column_x;
  logic signed [25:0] column_y;
  logic signed [25:0] next_row_x;
  logic signed [25:0] next_row_y;

  assign column_x   = mv_x + $signed({d_hor, 1'b0});
  assign column_y   = mv_y + $signed({d_ver, 1'b0});
  assign next_row_x = row_x - $signed({d_ver, 1'b0});
  assign next_row_y = row_y + $signed({d_hor, 1'b0});

  logic gclk_walk;

  ame_clock_gate u_cg_walk (
    .clk         (clk),
    .enable      ((phase == READ) | (phase == START) | walk_step | rst),
    .test_enable (scan_en),
    .gclk        (gclk_walk)
  );

  always_ff @(posedge gclk_walk) begin
    if (phase == READ) begin
      mv_x  <= 26'($signed(cu_cpv1_x));
      mv_y  <= 26'($signed(cu_cpv1_y));
      row_x <= 26'($signed(cu_cpv0_x));
      row_y <= 26'($signed(cu_cpv0_y));
    end else if (phase == START) begin
      mv_x   <= start_x;
      mv_y   <= start_y;
      row_x  <= start_x;
      row_y  <= start_y;
      walk_i <= 3'd0;
      walk_j <= 3'd0;
    end else if (walk_row_end) begin
      mv_x   <= next_row_x;
      mv_y   <= next_row_y;
      row_x  <= next_row_x;
      row_y  <= next_row_y;
      walk_i <= 3'd0;
      walk_j <= walk_j + 3'd1;
    end else begin
      mv_x   <= column_x;
      mv_y   <= column_y;
      walk_i <= walk_i + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // V2: rounding by 7, ties toward zero: (8 m + 64 - (m >= 0)) >> 7 is
  // (m + 8 - (m >= 0)) >> 4
  // ------------------------------------------------------------------------

  logic                    v2_valid;
  logic signed [21:0]      v2_t_x;
  logic signed [21:0]      v2_t_y;
  logic [3:0]              v2_bx;
  logic [3:0]              v2_by;
  logic [INDEX_BITS-1:0]   v2_index;
  logic                    v2_first;
  logic                    v2_last;

  logic signed [25:0]      round7_x;
  logic signed [25:0]      round7_y;

  assign round7_x = mv_x + 26'sd7 + $signed({25'b0, mv_x[25]});
  assign round7_y = mv_y + 26'sd7 + $signed({25'b0, mv_y[25]});

  logic gclk_v2;

  ame_clock_gate u_cg_v2 (
    .clk         (clk),
    .enable      (v2_enable | rst),
    .test_enable (scan_en),
    .gclk        (gclk_v2)
  );

  always_ff @(posedge gclk_v2) begin
    if (rst) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= walk_valid;
    end
  end

  always_ff @(posedge gclk_v2) begin
    v2_t_x   <= round7_x[25:4];
    v2_t_y   <= round7_y[25:4];
    v2_bx    <= {walk_cu_x, 1'b0} + {1'b0, walk_i};
    v2_by    <= {walk_cu_y, 1'b0} + {1'b0, walk_j};
    v2_index <= walk_index;
    v2_first <= (walk_i == 3'd0) & (walk_j == 3'd0);
    v2_last  <= walk_cu_end;
  end

  // ------------------------------------------------------------------------
  // V3: clip to 18 bits, round to integer pel, window offsets
  // ------------------------------------------------------------------------

  function automatic logic signed [14:0] pel_round(input logic signed [21:0] t);
    logic               above;
    logic               below;
    logic signed [18:0] sum;
    above = ~t[21] & (t[20:17] != 4'h0);
    below = t[21] & (t[20:17] != 4'hf);
    sum   = $signed({t[17], t[17:0]}) + 19'sd7 + $signed({18'b0, t[17]});
    if (above) begin
      pel_round = 15'sd8192;
    end else if (below) begin
      pel_round = -15'sd8192;
    end else begin
      pel_round = sum[18:4];
    end
  endfunction

  logic                    v3_valid;
  logic signed [14:0]      v3_r_x;
  logic signed [14:0]      v3_r_y;
  logic signed [15:0]      v3_q_x;
  logic signed [15:0]      v3_q_y;
  logic [3:0]              v3_bx;
  logic [3:0]              v3_by;
  logic [INDEX_BITS-1:0]   v3_index;
  logic                    v3_first;
  logic                    v3_last;

  logic gclk_v3;

  ame_clock_gate u_cg_v3 (
    .clk         (clk),
    .enable      (v3_enable | rst),
    .test_enable (scan_en),
    .gclk        (gclk_v3)
  );

  always_ff @(posedge gclk_v3) begin
    if (rst) begin
      v3_valid <= 1'b0;
    end else begin
      v3_valid <= v2_valid;
    end
  end

  // window x of the subblock before its vector: 4 bx + 8 - pred_x
  always_ff @(posedge gclk_v3) begin
    v3_r_x   <= pel_round(v2_t_x);
    v3_r_y   <= pel_round(v2_t_y);
    v3_q_x   <= $signed({10'b0, v2_bx, 2'b0}) + 16'sd8 - $signed({{2{ctx_pred_x[13]}}, ctx_pred_x});
    v3_q_y   <= $signed({10'b0, v2_by, 2'b0}) + 16'sd8 - $signed({{2{ctx_pred_y[13]}}, ctx_pred_y});
    v3_bx    <= v2_bx;
    v3_by    <= v2_by;
    v3_index <= v2_index;
    v3_first <= v2_first;
    v3_last  <= v2_last;
  end

  // ------------------------------------------------------------------------
  // V4: window position, clipped to 0..76
  // ------------------------------------------------------------------------

  function automatic logic [6:0] window_clip(input logic signed [15:0] p);
    if (p[15]) begin
      window_clip = 7'd0;
    end else if (p > 16'sd76) begin
      window_clip = 7'd76;
    end else begin
      window_clip = p[6:0];
    end
  endfunction

  logic                    v4_valid;
  logic [6:0]              v4_x;
  logic [6:0]              v4_y;
  logic [7:0]              v4_src_addr;
  logic [INDEX_BITS-1:0]   v4_index;
  logic                    v4_first;
  logic                    v4_last;

  logic signed [15:0]      position_x;
  logic signed [15:0]      position_y;

  assign position_x = v3_q_x + $signed({v3_r_x[14], v3_r_x});
  assign position_y = v3_q_y + $signed({v3_r_y[14], v3_r_y});

  logic gclk_v4;

  ame_clock_gate u_cg_v4 (
    .clk         (clk),
    .enable      (v4_enable | rst),
    .test_enable (scan_en),
    .gclk        (gclk_v4)
  );

  always_ff @(posedge gclk_v4) begin
    if (rst) begin
      v4_valid <= 1'b0;
    end else begin
      v4_valid <= v3_valid;
    end
  end

  always_ff @(posedge gclk_v4) begin
    v4_x        <= window_clip(position_x);
    v4_y        <= window_clip(position_y);
    v4_src_addr <= {v3_by, v3_bx};
    v4_index    <= v3_index;
    v4_first    <= v3_first;
    v4_last     <= v3_last;
  end

  // ------------------------------------------------------------------------
  // V5: bank addresses of the first row pair
  // ------------------------------------------------------------------------

  logic                    v5_valid;
  logic [5:0]              half_odd;
  logic [5:0]              half_even;

  assign half_odd  = v4_y[6:1];
  assign half_even = v4_y[6:1] + {5'b0, v4_y[0]};

  // stored word floor(x / 13) and the block's first byte in it
  logic [2:0] word_x;
  logic [6:0] word_start;
  logic [6:0] byte_x;
  logic [3:0] offset_x;

  always_comb begin
    if (v4_x >= 7'd65) begin
      word_x = 3'd5;
    end else if (v4_x >= 7'd52) begin
      word_x = 3'd4;
    end else if (v4_x >= 7'd39) begin
      word_x = 3'd3;
    end else if (v4_x >= 7'd26) begin
      word_x = 3'd2;
    end else if (v4_x >= 7'd13) begin
      word_x = 3'd1;
    end else begin
      word_x = 3'd0;
    end
  end

  assign word_start = {word_x, 3'b000} + {1'b0, word_x, 2'b00} + {4'd0, word_x};
  assign byte_x     = v4_x - word_start;
  assign offset_x   = byte_x[3:0];

  logic gclk_v5;

  ame_clock_gate u_cg_v5 (
    .clk         (clk),
    .enable      (v5_enable | rst),
    .test_enable (scan_en),
    .gclk        (gclk_v5)
  );

  always_ff @(posedge gclk_v5) begin
    if (rst) begin
      v5_valid <= 1'b0;
    end else begin
      v5_valid <= v4_valid;
    end
  end

  always_ff @(posedge gclk_v5) begin
    sb_base_odd  <= {half_odd, 2'b0} + {1'b0, half_odd, 1'b0} + {5'b0, word_x};
    sb_base_even <= {half_even, 2'b0} + {1'b0, half_even, 1'b0} + {5'b0, word_x};
    sb_offset    <= offset_x;
    sb_yodd      <= v4_y[0];
    sb_src_addr  <= v4_src_addr;
    sb_index     <= v4_index;
    sb_first     <= v4_first;
    sb_last      <= v4_last;
  end

  assign sb_valid = v5_valid;

  // ------------------------------------------------------------------------
  // Stage enables: a stage loads when empty or when its successor loads
  // ------------------------------------------------------------------------

  assign v5_enable = ~v5_valid | sb_take;
  assign v4_enable = ~v4_valid | v5_enable;
  assign v3_enable = ~v3_valid | v4_enable;
  assign v2_enable = ~v2_valid | v3_enable;

endmodule
