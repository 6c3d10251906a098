// ==========================================================================
// ame_input_source.sv
// Source stream writer, one subblock a word
// ==========================================================================

module ame_input_source (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         set_free,
  input  logic         load_set,
  input  logic         restart,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  output logic         complete,
  output logic         wr_en,
  output logic         wr_set,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  logic [7:0] addr;
  logic       accept;
  logic       gclk_data;

  // handshake
  assign src_ready = ~port_rst & set_free & ~complete;
  assign accept    = src_valid & src_ready;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      addr     <= 8'd0;
      complete <= 1'b0;
    end else if (accept) begin
      addr <= addr + 8'd1;
      if (addr == 8'd255) begin
        complete <= 1'b1;
      end
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_set  <= load_set;
      wr_addr <= addr;
    end
  end

  ame_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (src_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    wr_data <= src_data;
  end

endmodule
