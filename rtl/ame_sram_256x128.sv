// ==========================================================================
// ame_sram_256x128.sv
// 256x128 SRAM macro with registered read data
// ==========================================================================

module ame_sram_256x128 (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;
  logic         gclk_rdata;

  // macro
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (en)
  );

  // read data register beside the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= en & ~we;
    end
  end

  // read data gate
  ame_clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gclk        (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    rdata <= macro_rdata;
  end

endmodule
