// ==========================================================================
// ame_warp_sad.sv
// Warp SAD of each read pair, summed per CU
// ==========================================================================

module ame_warp_sad #(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // read description and data
  input  logic                  rd_valid,
  input  logic [3:0]            rd_offset,
  input  logic                  rd_pair,
  input  logic                  rd_yodd,
  input  logic                  rd_first,
  input  logic                  rd_last,
  input  logic [INDEX_BITS-1:0] rd_index,
  input  logic [127:0]          win_rdata_even,
  input  logic [127:0]          win_rdata_odd,
  input  logic [127:0]          src_rdata,

  // CU sum
  output logic                  done_valid,
  output logic [INDEX_BITS-1:0] done_index,
  output logic [17:0]           done_sad
);

  // ------------------------------------------------------------------------
  // D1: four samples of each row from the word, and the matching source rows
  // ------------------------------------------------------------------------

  // bytes offset to offset + 3 of the word, offset at most 12
  function automatic logic [31:0] row_samples(input logic [127:0] word, input logic [3:0] offset);
    logic [127:0] shifted;
    shifted     = word >> {offset, 3'b0};
    row_samples = shifted[31:0];
  endfunction

  logic                  d1_valid;
  logic                  d1_first;
  logic                  d1_last;
  logic [INDEX_BITS-1:0] d1_index;
  logic [31:0]           d1_win_even;
  logic [31:0]           d1_win_odd;
  logic [31:0]           d1_src_even;
  logic [31:0]           d1_src_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= rd_valid;
    end
  end

  logic gclk_d1;

  ame_clock_gate u_cg_d1 (
    .clk         (clk),
    .enable      (rd_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_d1)
  );

  // the even bank holds source row 2 pair + yodd, the odd bank the other
  always_ff @(posedge gclk_d1) begin
    d1_first    <= rd_first;
    d1_last     <= rd_last;
    d1_index    <= rd_index;
    d1_win_even <= row_samples(win_rdata_even, rd_offset);
    d1_win_odd  <= row_samples(win_rdata_odd, rd_offset);
    d1_src_even <= src_rdata[{rd_pair, rd_yodd, 5'b0} +: 32];
    d1_src_odd  <= src_rdata[{rd_pair, ~rd_yodd, 5'b0} +: 32];
  end

  // ------------------------------------------------------------------------
  // D2: absolute differences
  // ------------------------------------------------------------------------

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    abs_diff = (a > b) ? (a - b) : (b - a);
  endfunction

  logic                  d2_valid;
  logic                  d2_first;
  logic                  d2_last;
  logic [INDEX_BITS-1:0] d2_index;
  logic [7:0]            d2_diff [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  logic gclk_d2;

  ame_clock_gate u_cg_d2 (
    .clk         (clk),
    .enable      (d1_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_d2)
  );

  always_ff @(posedge gclk_d2) begin
    d2_first <= d1_first;
    d2_last  <= d1_last;
    d2_index <= d1_index;
    for (int k = 0; k < 4; k++) begin
      d2_diff[k]     <= abs_diff(d1_win_even[8*k +: 8], d1_src_even[8*k +: 8]);
      d2_diff[k + 4] <= abs_diff(d1_win_odd[8*k +: 8], d1_src_odd[8*k +: 8]);
    end
  end

  // ------------------------------------------------------------------------
  // D3: sum of the read pair
  // ------------------------------------------------------------------------

  logic                  d3_valid;
  logic                  d3_first;
  logic                  d3_last;
  logic [INDEX_BITS-1:0] d3_index;
  logic [10:0]           d3_sum;
  logic [10:0]           pair_sum;

  always_comb begin
    pair_sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      pair_sum = pair_sum + {3'b0, d2_diff[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_first <= d2_first;
    d3_last  <= d2_last;
    d3_index <= d2_index;
    d3_sum   <= pair_sum;
  end

  // ------------------------------------------------------------------------
  // D4: CU accumulator
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= d3_valid & d3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_valid) begin
      done_sad   <= (d3_first ? 18'd0 : done_sad) + {7'b0, d3_sum};
      done_index <= d3_index;
    end
  end

endmodule
