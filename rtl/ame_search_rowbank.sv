// ==========================================================================
// ame_search_rowbank.sv
// Two reference rows fed by one window bank
// ==========================================================================

module ame_search_rowbank #(
  parameter int BOUNDARY = 20
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          active,
  input  logic          step,
  input  logic          boundary,
  input  logic          load_first,
  input  logic          load_second,
  input  logic          load_hold,
  input  logic [127:0]  rdata,
  output logic [151:0]  row_first,
  output logic [151:0]  row_second
);

  // Each row is a shift register that moves four samples a cycle, so that
  // position 0 is always the left column of the current subblock. Words are
  // written at the position their columns have reached. At the end of a pass
  // the positions move by BOUNDARY instead of 4, which drops the row's last
  // word and brings the next pass's first word to position 20 - BOUNDARY.
  // The rows and the staging word move only in cycles with step set.

  logic [7:0]   first  [40];
  logic [7:0]   second [36];
  logic [7:0]   first_next  [40];
  logic [7:0]   second_next [36];
  logic [127:0] staging;
  logic [127:0] hold;
  logic         gclk_rows;
  logic         gclk_hold;

  function automatic logic [7:0] sample(input logic [127:0] word, input int index);
    return word[8*index +: 8];
  endfunction

  // clock gates
  ame_clock_gate u_cg_rows (
    .clk         (clk),
    .enable      ((active & step) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_rows)
  );

  ame_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      ((active & load_hold) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_hold)
  );

  // first row: words at position 24, second word of a pass at 36 - BOUNDARY
  for (genvar k = 0; k < 40; k++) begin : g_first
    if (k < 36 - BOUNDARY) begin : g_low
      assign first_next[k] = boundary ? first[k+BOUNDARY] : first[k+4];
    end else if (k < 24) begin : g_second_word
      assign first_next[k] = boundary ? sample(staging, k - 36 + BOUNDARY) : first[k+4];
    end else if (k < 52 - BOUNDARY) begin : g_overlap
      assign first_next[k] = boundary ? sample(staging, k - 36 + BOUNDARY) : load_first ? sample(staging, k - 24) : first[k+4];
    end else if (k < 36) begin : g_upper
      assign first_next[k] = load_first ? sample(staging, k - 24) : first[k+4];
    end else begin : g_top
      assign first_next[k] = sample(staging, k - 24);
    end
  end

  // second row: words at position 20, second word of a pass from hold
  for (genvar k = 0; k < 36; k++) begin : g_second
    if (k < 36 - BOUNDARY) begin : g_low
      assign second_next[k] = boundary ? second[k+BOUNDARY] : second[k+4];
    end else if (k < 20) begin : g_second_word
      assign second_next[k] = boundary ? sample(hold, k - 36 + BOUNDARY) : second[k+4];
    end else if (k < 32 && k < 52 - BOUNDARY) begin : g_overlap
      assign second_next[k] = boundary ? sample(hold, k - 36 + BOUNDARY) : load_second ? sample(staging, k - 20) : second[k+4];
    end else if (k < 52 - BOUNDARY) begin : g_top_boundary
      assign second_next[k] = boundary ? sample(hold, k - 36 + BOUNDARY) : sample(staging, k - 20);
    end else begin : g_top
      assign second_next[k] = sample(staging, k - 20);
    end
  end

  // read data, rows
  always_ff @(posedge gclk_rows) begin
    staging <= rdata;
    for (int k = 0; k < 40; k++) begin
      first[k] <= first_next[k];
    end
    for (int k = 0; k < 36; k++) begin
      second[k] <= second_next[k];
    end
  end

  // second word of the next pass for the second row
  always_ff @(posedge gclk_hold) begin
    hold <= staging;
  end

  // lane view
  always_comb begin
    for (int k = 0; k < 19; k++) begin
      row_first[8*k +: 8]  = first[k];
      row_second[8*k +: 8] = second[k];
    end
  end

endmodule
