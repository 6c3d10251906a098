// ==========================================================================
// ame_input_window.sv
// Window stream writer into the stride-13 row words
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

  localparam logic [6:0] LAST_ROW = 7'd79;

  logic         accept;
  logic         taken;
  logic [2:0]   beat_index;
  logic [6:0]   row;
  logic [6:0]   row_base;

  logic         form_valid;
  logic [2:0]   form_word;
  logic         form_set;
  logic         form_odd;
  logic         form_last;
  logic [6:0]   form_base;
  logic [127:0] beat;
  logic [95:0]  previous;
  logic [127:0] word;
  logic         form_hold;
  logic         gclk_beat;
  logic         gclk_word;

  // handshake
  // The cycle after a row's last beat forms word 4 while word 5 waits for
  // the one write port, so no beat is taken then.
  assign form_hold = form_valid & (form_word == 3'd4);
  assign win_ready = ~port_rst & set_free & ~taken & ~form_hold;
  assign accept    = win_valid & win_ready;

  // port position
  // Row r is stored at 6 (r / 2) + word in the bank of r's parity, so the
  // base steps on by six after each odd row. It is even and is kept halved.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      beat_index <= 3'd0;
      row        <= 7'd0;
      row_base   <= 7'd0;
      taken      <= 1'b0;
    end else if (accept) begin
      if (beat_index == 3'd4) begin
        beat_index <= 3'd0;
        row        <= row + 7'd1;
        if (row[0]) begin
          row_base <= row_base + 7'd3;
        end
        if (row == LAST_ROW) begin
          taken <= 1'b1;
        end
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // form stage
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      form_valid <= 1'b0;
      form_word  <= 3'd0;
    end else if (form_hold) begin
      form_word <= 3'd5;
    end else if (accept) begin
      form_valid <= 1'b1;
      form_word  <= beat_index;
    end else begin
      form_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      form_set  <= load_set;
      form_odd  <= row[0];
      form_last <= (row == LAST_ROW);
      form_base <= row_base;
    end
  end

  ame_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (gclk_beat)
  );

  always_ff @(posedge gclk_beat) begin
    beat     <= win_data;
    previous <= beat[127:32];
  end

  // stored word from the current beat and bytes 4 to 15 of the previous one
  always_comb begin
    case (form_word)
      3'd1:    word = {beat[103:0], previous[95:72]};
      3'd2:    word = {beat[79:0], previous[95:48]};
      3'd3:    word = {beat[55:0], previous[95:24]};
      3'd4:    word = {beat[31:0], previous[95:0]};
      3'd5:    word = {8'd0, beat[127:8]};
      default: word = beat;
    endcase
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= form_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      complete <= 1'b0;
    end else if (form_valid && form_word == 3'd5 && form_last) begin
      complete <= 1'b1;
    end
  end

  ame_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (form_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_word)
  );

  always_ff @(posedge gclk_word) begin
    wr_set  <= form_set;
    wr_odd  <= form_odd;
    wr_addr <= {form_base, 1'b0} + {5'd0, form_word};
    wr_data <= word;
  end

endmodule
