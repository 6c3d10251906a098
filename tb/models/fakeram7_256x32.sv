// ==========================================================================
// fakeram7_256x32.sv
// Simulation model of the 256x32 SRAM macro
// ==========================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] mem [0:255];

  // Read data changes only on a read, and a write leaves it unknown, as the
  // macro does not define its output then.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else if (we_in === 1'b0) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
