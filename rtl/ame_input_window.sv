// ==========================================================================
// ame_input_window.sv
// Window stream writer into the even and odd banks
// ==========================================================================

module ame_input_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         set_free,
  input  logic         load_set,
  input  logic         restart,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,
  output logic         complete,
  output logic         wr_en,
  output logic         wr_set,
  output logic         wr_odd,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  localparam logic [7:0] LAST_ADDR = 8'd199;

  logic [2:0] word;
  logic       row_odd;
  logic [7:0] addr;
  logic       accept;
  logic       gclk_data;

  // handshake
  assign win_ready = ~port_rst & set_free & ~complete;
  assign accept    = win_valid & win_ready;

  // Word k goes to row k/5 in bank row%2 at 5*(row/2) + k%5, so the address
  // steps back by four after an even row and on by one after an odd row.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      word     <= 3'd0;
      row_odd  <= 1'b0;
      addr     <= 8'd0;
      complete <= 1'b0;
    end else if (accept) begin
      if (word == 3'd4) begin
        word    <= 3'd0;
        row_odd <= ~row_odd;
        addr    <= row_odd ? addr + 8'd1 : addr - 8'd4;
      end else begin
        word <= word + 3'd1;
        addr <= addr + 8'd1;
      end
      if (row_odd && word == 3'd4 && addr == LAST_ADDR) begin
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
      wr_odd  <= row_odd;
      wr_addr <= addr;
    end
  end

  ame_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (win_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    wr_data <= win_data;
  end

endmodule
