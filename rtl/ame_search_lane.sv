// ==========================================================================
// ame_search_lane.sv
// SAD of one candidate over a 4x4 subblock
// ==========================================================================

module ame_search_lane (
  input  logic          clk,
  input  logic [127:0]  window,
  input  logic [127:0]  source,
  output logic [11:0]   sad
);

  logic [9:0]  row_next [4];
  logic [9:0]  row_sum  [4];

  // row sums of absolute differences
  // A negative difference is inverted rather than negated, and the missing
  // one is added in the row sum.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [9:0] sum;

      sum = '0;
      for (int i = 0; i < 4; i++) begin
        logic [8:0] diff;

        diff = {1'b0, window[32*r+8*i +: 8]} - {1'b0, source[32*r+8*i +: 8]};
        sum  = sum + 10'(diff[7:0] ^ {8{diff[8]}}) + 10'(diff[8]);
      end
      row_next[r] = sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      row_sum[r] <= row_next[r];
    end
  end

  // subblock sum
  always_ff @(posedge clk) begin
    sad <= 12'(row_sum[0]) + 12'(row_sum[1]) + 12'(row_sum[2]) + 12'(row_sum[3]);
  end

endmodule
