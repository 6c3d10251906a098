// ==========================================================================
// ame_search_min.sv
// Best candidate per subblock and field write
// ==========================================================================

module ame_search_min #(
  parameter int QUADS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 active,
  input  logic                 valid,
  input  logic [1:0]           phase,
  input  logic [48*QUADS-1:0]  sad,
  output logic                 fld_wr_en,
  output logic [7:0]           fld_wr_addr,
  output logic [31:0]          fld_wr_data,
  output logic                 fld_last
);

  logic [11:0]  final_sad;
  logic [3:0]   final_index;
  logic         final_valid;

  logic [19:0]  best [16];
  logic [11:0]  out_count;
  logic [19:0]  candidate;
  logic [19:0]  update;
  logic         take;
  logic         first_dy;
  logic         last_dy;
  logic [19:0]  write_word;
  logic         gclk_tree;
  logic         gclk_best;

  // clock gates
  ame_clock_gate u_cg_tree (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gclk        (gclk_tree)
  );

  ame_clock_gate u_cg_best (
    .clk         (clk),
    .enable      (final_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_best)
  );

  if (QUADS == 4) begin : g_one_subblock

    logic [11:0]  level1_sad [8];
    logic         level1_index [8];
    logic [11:0]  level2_sad [4];
    logic [1:0]   level2_index [4];
    logic [11:0]  level3_sad [2];
    logic [2:0]   level3_index [2];
    logic [11:0]  level4_sad;
    logic [3:0]   level4_index;
    logic [3:0]   level_valid;

    // minimum over dx
    // The tree keeps the left candidate, the smaller dx, on equal SAD.
    always_ff @(posedge gclk_tree) begin
      for (int k = 0; k < 8; k++) begin
        logic [11:0] left;
        logic [11:0] right;

        left  = sad[24*k +: 12];
        right = sad[24*k+12 +: 12];
        level1_index[k] <= right < left;
        level1_sad[k]   <= right < left ? right : left;
      end
      for (int k = 0; k < 4; k++) begin
        logic pick;

        pick = level1_sad[2*k+1] < level1_sad[2*k];
        level2_index[k] <= pick ? {1'b1, level1_index[2*k+1]} : {1'b0, level1_index[2*k]};
        level2_sad[k]   <= pick ? level1_sad[2*k+1] : level1_sad[2*k];
      end
      for (int k = 0; k < 2; k++) begin
        logic pick;

        pick = level2_sad[2*k+1] < level2_sad[2*k];
        level3_index[k] <= pick ? {1'b1, level2_index[2*k+1]} : {1'b0, level2_index[2*k]};
        level3_sad[k]   <= pick ? level2_sad[2*k+1] : level2_sad[2*k];
      end
      if (level3_sad[1] < level3_sad[0]) begin
        level4_index <= {1'b1, level3_index[1]};
        level4_sad   <= level3_sad[1];
      end else begin
        level4_index <= {1'b0, level3_index[0]};
        level4_sad   <= level3_sad[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level_valid <= '0;
      end else begin
        level_valid <= {level_valid[2:0], valid};
      end
    end

    assign final_sad   = level4_sad;
    assign final_index = level4_index;
    assign final_valid = level_valid[3];

  end else if (QUADS == 3) begin : g_split_subblocks

    // Quads A, B and C take these quarters (subblock, dx / 4) by phase:
    //   0: A (b, 0)      B (b, 1)      C (b, 2)
    //   1: A (b+1, 0)    B (b+1, 1)    C (b, 3)
    //   2: A (b+1, 0)    B (b, 2)      C (b, 3)
    //   3: A (b, 1)      B (b, 2)      C (b, 3)
    // Subblock b is complete in phases 1 to 3. Its quarters from phase 0,
    // and those of b+1 in phases 1 and 2, are kept as the tail and joined in
    // the next cycle.
    logic [11:0]  level1_sad [6];
    logic         level1_index [6];
    logic [11:0]  quad_sad [3];
    logic [1:0]   quad_index [3];
    logic [11:0]  pair_ab_sad;
    logic [3:0]   pair_ab_index;
    logic [11:0]  pair_bc_sad;
    logic [3:0]   pair_bc_index;
    logic [11:0]  single_a_sad;
    logic [3:0]   single_a_index;
    logic [11:0]  single_c_sad;
    logic [3:0]   single_c_index;
    logic [11:0]  head_sad;
    logic [3:0]   head_index;
    logic [11:0]  tail_sad;
    logic [3:0]   tail_index;
    logic [11:0]  last_tail_sad;
    logic [3:0]   last_tail_index;
    logic [1:0]   phase_delay [5];
    logic [4:0]   level_valid;
    logic [1:0]   quarter_a;
    logic [1:0]   quarter_b;
    logic [1:0]   quarter_c;

    // quarters of the quads
    always_comb begin
      quarter_a = 2'd1;
      quarter_b = 2'd2;
      quarter_c = 2'd3;
      case (phase_delay[1])
        2'd0: begin
          quarter_a = 2'd0;
          quarter_b = 2'd1;
          quarter_c = 2'd2;
        end
        2'd1: begin
          quarter_a = 2'd0;
          quarter_b = 2'd1;
        end
        2'd2: quarter_a = 2'd0;
        default: ;
      endcase
    end

    // minimum over dx in each quad
    always_ff @(posedge gclk_tree) begin
      for (int k = 0; k < 6; k++) begin
        logic [11:0] left;
        logic [11:0] right;

        left  = sad[24*k +: 12];
        right = sad[24*k+12 +: 12];
        level1_index[k] <= right < left;
        level1_sad[k]   <= right < left ? right : left;
      end
      for (int k = 0; k < 3; k++) begin
        logic pick;

        pick = level1_sad[2*k+1] < level1_sad[2*k];
        quad_index[k] <= pick ? {1'b1, level1_index[2*k+1]} : {1'b0, level1_index[2*k]};
        quad_sad[k]   <= pick ? level1_sad[2*k+1] : level1_sad[2*k];
      end
    end

    // pairs of quads
    always_ff @(posedge gclk_tree) begin
      if (quad_sad[1] < quad_sad[0]) begin
        pair_ab_sad   <= quad_sad[1];
        pair_ab_index <= {quarter_b, quad_index[1]};
      end else begin
        pair_ab_sad   <= quad_sad[0];
        pair_ab_index <= {quarter_a, quad_index[0]};
      end
      if (quad_sad[2] < quad_sad[1]) begin
        pair_bc_sad   <= quad_sad[2];
        pair_bc_index <= {quarter_c, quad_index[2]};
      end else begin
        pair_bc_sad   <= quad_sad[1];
        pair_bc_index <= {quarter_b, quad_index[1]};
      end
      single_a_sad   <= quad_sad[0];
      single_a_index <= {quarter_a, quad_index[0]};
      single_c_sad   <= quad_sad[2];
      single_c_index <= {quarter_c, quad_index[2]};
    end

    // head of subblock b and tail of b+1
    always_ff @(posedge gclk_tree) begin
      head_sad   <= single_c_sad;
      head_index <= single_c_index;
      tail_sad   <= pair_ab_sad;
      tail_index <= pair_ab_index;
      case (phase_delay[2])
        2'd0: begin
          if (single_c_sad < pair_ab_sad) begin
            tail_sad   <= single_c_sad;
            tail_index <= single_c_index;
          end
        end
        2'd2: begin
          head_sad   <= pair_bc_sad;
          head_index <= pair_bc_index;
          tail_sad   <= single_a_sad;
          tail_index <= single_a_index;
        end
        2'd3: begin
          if (!(single_c_sad < pair_ab_sad)) begin
            head_sad   <= pair_ab_sad;
            head_index <= pair_ab_index;
          end
        end
        default: ;
      endcase
    end

    // whole subblock, the earlier tail first
    always_ff @(posedge gclk_tree) begin
      last_tail_sad   <= tail_sad;
      last_tail_index <= tail_index;
      if (head_sad < last_tail_sad) begin
        final_sad   <= head_sad;
        final_index <= head_index;
      end else begin
        final_sad   <= last_tail_sad;
        final_index <= last_tail_index;
      end
    end

    always_ff @(posedge gclk_tree) begin
      phase_delay[0] <= phase;
      for (int k = 1; k < 5; k++) begin
        phase_delay[k] <= phase_delay[k-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level_valid <= '0;
      end else begin
        level_valid <= {level_valid[3:0], valid};
      end
    end

    assign final_valid = level_valid[4] & (phase_delay[4] != 2'd0);

  end

  // minimum over dy
  // dy rises from pass to pass, so a later candidate must be strictly
  // smaller. out_count holds {by, dy + 8, bx} and wraps to zero after the
  // CTU's last candidate.
  assign first_dy  = out_count[7:4] == 4'd0;
  assign last_dy   = out_count[7:4] == 4'd15;
  assign candidate = {final_sad, out_count[7:4] ^ 4'b1000, final_index ^ 4'b1000};
  assign take      = first_dy | (final_sad < best[0][19:8]);
  assign update    = take ? candidate : best[0];

  always_ff @(posedge gclk_best) begin
    for (int k = 0; k < 15; k++) begin
      best[k] <= best[k+1];
    end
    best[15]    <= update;
    write_word  <= update;
    fld_wr_addr <= {out_count[11:8], out_count[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      fld_wr_en <= 1'b0;
      fld_last  <= 1'b0;
    end else begin
      if (final_valid) begin
        out_count <= out_count + 12'd1;
      end
      fld_wr_en <= final_valid & last_dy;
      fld_last  <= final_valid & (out_count == 12'hfff);
    end
  end

  assign fld_wr_data = {12'd0, write_word};

endmodule
