// ==========================================================================
// ame_fit_divider.sv
// Radix-4 restoring divider for one vector component
// ==========================================================================

module ame_fit_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [32:0] dividend,
  input  logic [21:0] divisor,
  input  logic [23:0] divisor3,
  output logic [19:0] quotient,
  output logic [21:0] remainder,
  output logic        overflow
);

  // The quotient is kept to 20 bits. A dividend of 2^19 divisors or more
  // only sets overflow and fails the CU, because such a quotient, with any
  // predictor added, lies outside the 18-bit vector range. The divisor N D
  // is below 2^22.
  logic [19:0] low;
  logic [23:0] trial;
  logic [24:0] minus1;
  logic [24:0] minus2;
  logic [24:0] minus3;

  assign trial  = {remainder, low[19:18]};
  assign minus1 = {1'b0, trial} - {3'b000, divisor};
  assign minus2 = {1'b0, trial} - {2'b00, divisor, 1'b0};
  assign minus3 = {1'b0, trial} - {1'b0, divisor3};

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {9'd0, dividend[32:20]};
      low       <= dividend[19:0];
      quotient  <= '0;
      overflow  <= {8'd0, dividend[32:19]} >= divisor;
    end else if (step) begin
      low <= {low[17:0], 2'b00};
      if (!minus3[24]) begin
        remainder <= minus3[21:0];
        quotient  <= {quotient[17:0], 2'd3};
      end else if (!minus2[24]) begin
        remainder <= minus2[21:0];
        quotient  <= {quotient[17:0], 2'd2};
      end else if (!minus1[24]) begin
        remainder <= minus1[21:0];
        quotient  <= {quotient[17:0], 2'd1};
      end else begin
        remainder <= trial[21:0];
        quotient  <= {quotient[17:0], 2'd0};
      end
    end
  end

endmodule
