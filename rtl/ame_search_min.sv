// ==========================================================================
// ame_search_min.sv
// Best candidate per subblock and field write
// ==========================================================================

module ame_search_min (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          active,
  input  logic          valid,
  input  logic [191:0]  sad,
  output logic          fld_wr_en,
  output logic [7:0]    fld_wr_addr,
  output logic [31:0]   fld_wr_data,
  output logic          fld_last
);

  logic [11:0]  level1_sad [8];
  logic         level1_index [8];
  logic [11:0]  level2_sad [4];
  logic [1:0]   level2_index [4];
  logic [11:0]  level3_sad [2];
  logic [2:0]   level3_index [2];
  logic [11:0]  level4_sad;
  logic [3:0]   level4_index;
  logic [3:0]   level_valid;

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
    .enable      (level_valid[3] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_best)
  );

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

  // minimum over dy
  // dy rises from pass to pass, so a later candidate must be strictly
  // smaller. out_count holds {by, dy + 8, bx} and wraps to zero after the
  // CTU's last candidate.
  assign first_dy  = out_count[7:4] == 4'd0;
  assign last_dy   = out_count[7:4] == 4'd15;
  assign candidate = {level4_sad, out_count[7:4] ^ 4'b1000, level4_index ^ 4'b1000};
  assign take      = first_dy | (level4_sad < best[0][19:8]);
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
      if (level_valid[3]) begin
        out_count <= out_count + 12'd1;
      end
      fld_wr_en <= level_valid[3] & last_dy;
      fld_last  <= level_valid[3] & (out_count == 12'hfff);
    end
  end

  assign fld_wr_data = {12'd0, write_word};

endmodule
