// ==========================================================================
// ame_search_align.sv
// Aligned window words from the stride-13 stored words
// ==========================================================================

module ame_search_align #(
  parameter bit EARLY = 1'b0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          rd_en,
  input  logic          rd_second,
  input  logic [2:0]    rd_word,
  input  logic          rd_ahead,
  input  logic [127:0]  rdata,
  output logic [127:0]  aligned
);

  // Aligned word j (1 to 4) is bytes 3j to 15 of stored word j, then bytes
  // 3 to 3j + 2 of stored word j + 1. The read of word j + 1 brings the
  // second part, and bytes 3 to 15 of word j are kept from the row's read
  // before. The state moves only when the wrapper's output register loads,
  // so the output holds between reads as the wrapper's data does.

  logic         landing;
  logic         next_second;
  logic [2:0]   next_word;
  logic         next_ahead;
  logic         out_second;
  logic [2:0]   out_word;
  logic         out_ahead;
  logic         store_first;
  logic         store_second;
  logic         store_early;
  logic         chain_store;
  logic [103:0] kept_first;
  logic [103:0] kept_second;
  logic [103:0] kept_early;
  logic [103:0] kept;
  logic         gclk_first;
  logic         gclk_second;

  // tag of the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= 1'b0;
    end else begin
      landing <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    next_second <= rd_second;
    next_word   <= rd_word;
    next_ahead  <= rd_ahead;
  end

  // tag of the word at the wrapper's output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_second <= 1'b0;
      out_word   <= 3'd0;
      out_ahead  <= 1'b0;
    end else if (landing) begin
      out_second <= next_second;
      out_word   <= next_word;
      out_ahead  <= next_ahead;
    end
  end

  // kept words
  // Words 2 to 4 of a row are kept for the row's next read. A read ahead
  // keeps word 1, at LANES = 16 in a register of its own for the second row,
  // because that read comes before the row's last use of its register.
  assign chain_store  = ~out_ahead & (out_word != 3'd0) & (out_word != 3'd4);
  assign store_first  = landing & ~out_second & (chain_store | out_ahead);
  assign store_second = landing & out_second & (chain_store | (out_ahead & ~EARLY));
  assign store_early  = landing & out_second & out_ahead & EARLY;

  ame_clock_gate u_cg_first (
    .clk         (clk),
    .enable      (store_first | rst),
    .test_enable (scan_en),
    .gclk        (gclk_first)
  );

  ame_clock_gate u_cg_second (
    .clk         (clk),
    .enable      (store_second | rst),
    .test_enable (scan_en),
    .gclk        (gclk_second)
  );

  always_ff @(posedge gclk_first) begin
    kept_first <= rdata[127:24];
  end

  always_ff @(posedge gclk_second) begin
    kept_second <= rdata[127:24];
  end

  if (EARLY) begin : g_early
    logic         gclk_early;
    logic [103:0] early_word;

    ame_clock_gate u_cg_early (
      .clk         (clk),
      .enable      (store_early | rst),
      .test_enable (scan_en),
      .gclk        (gclk_early)
    );

    always_ff @(posedge gclk_early) begin
      early_word <= rdata[127:24];
    end

    assign kept_early = early_word;
  end else begin : g_no_early
    assign kept_early = '0;
  end

  // aligned word
  always_comb begin
    if (!out_second) begin
      kept = kept_first;
    end else if (EARLY && out_word == 3'd1) begin
      kept = kept_early;
    end else begin
      kept = kept_second;
    end
  end

  always_comb begin
    case (out_word)
      3'd1:    aligned = {rdata[47:24], kept[103:0]};
      3'd2:    aligned = {rdata[71:24], kept[103:24]};
      3'd3:    aligned = {rdata[95:24], kept[103:48]};
      3'd4:    aligned = {rdata[119:24], kept[103:72]};
      default: aligned = rdata;
    endcase
  end

endmodule
