// ==========================================================================
// ame_fit_regfile.sv
// Quadrant register file with eight lane read ports
// ==========================================================================

module ame_fit_regfile (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            wr_en,
  input  logic [5:0]      wr_addr,
  input  logic [8:0]      wr_data,
  input  logic            rd_load,
  input  logic [3:0][4:0] rd_addr,
  output logic [7:0][8:0] lane_data
);

  logic [8:0]      entry [64];
  logic [7:0]      gclk_row;
  logic [7:0][8:0] rd_data;
  logic            gclk_lane;

  // rows
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [7:0][8:0] row_data;

    ame_clock_gate u_cg_row (
      .clk         (clk),
      .enable      ((wr_en && (wr_addr[5:3] == 3'(r))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_row[r])
    );

    always_ff @(posedge gclk_row[r]) begin
      for (int c = 0; c < 8; c++) begin
        if (wr_en && (wr_addr[2:0] == 3'(c))) begin
          row_data[c] <= wr_data;
        end
      end
    end

    for (genvar c = 0; c < 8; c++) begin : g_column
      assign entry[8 * r + c] = row_data[c];
    end
  end

  // read ports
  // The read mux is the whole path from the scheduler's address registers to
  // the lane registers below, so a read takes exactly one cycle. Port p
  // reads the even-odd entry pair of its address into lanes 2p and 2p + 1.
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign rd_data[2 * p]     = entry[{rd_addr[p], 1'b0}];
    assign rd_data[2 * p + 1] = entry[{rd_addr[p], 1'b1}];
  end

  // lane registers
  ame_clock_gate u_cg_lane (
    .clk         (clk),
    .enable      (rd_load | rst),
    .test_enable (scan_en),
    .gclk        (gclk_lane)
  );

  always_ff @(posedge gclk_lane) begin
    if (rd_load) begin
      lane_data <= rd_data;
    end
  end

  // one-cycle read
  // Each lane register must hold, one cycle after a read, the entry that the
  // address present at the port selected in the read cycle.
  always @(posedge clk) begin : read_check
    logic [7:0][8:0] expected;
    logic            armed;
    if (rst) begin
      armed = 1'b0;
    end else begin
      if (armed) begin
        for (int l = 0; l < 8; l++) begin
          assert (lane_data[l] == expected[l])
            else $error("register-file read into lane %0d is not one cycle", l);
        end
      end
      armed = rd_load;
      for (int l = 0; l < 8; l++) begin
        expected[l] = entry[{rd_addr[l / 2], 1'(l)}];
      end
    end
  end

endmodule
