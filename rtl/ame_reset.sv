// ==========================================================================
// ame_reset.sv
// Boundary register of an active-low reset
// ==========================================================================

module ame_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

endmodule
