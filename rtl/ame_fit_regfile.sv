// ==========================================================================
// ame_fit_regfile.sv
// Quadrant register file, eight read and two write ports
// ==========================================================================

module ame_fit_regfile (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            wr_a_en,
  input  logic            wr_a_entry,
  input  logic [5:0]      wr_a_addr,
  input  logic [9:0]      wr_a_data,
  input  logic            wr_b_en,
  input  logic [5:0]      wr_b_addr,
  input  logic            wr_b_mark,
  input  logic            rd_load,
  input  logic [7:0][5:0] rd_addr,
  output logic [7:0][9:0] lane_data
);

  logic [9:0]      entry [64];
  logic [7:0]      gclk_row;
  logic [7:0][9:0] rd_data;
  logic            gclk_lane;

  // rows
  // Port A writes a whole entry for the loader and only the mark for a
  // residual lane. Port B writes only marks.
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [7:0][8:0] row_data;
    logic [7:0]      row_mark;
    logic            row_a;
    logic            row_b;

    assign row_a = wr_a_en && (wr_a_addr[5:3] == 3'(r));
    assign row_b = wr_b_en && (wr_b_addr[5:3] == 3'(r));

    ame_clock_gate u_cg_row (
      .clk         (clk),
      .enable      (row_a | row_b | rst),
      .test_enable (scan_en),
      .gclk        (gclk_row[r])
    );

    always_ff @(posedge gclk_row[r]) begin
      for (int c = 0; c < 8; c++) begin
        if (row_a && wr_a_entry && (wr_a_addr[2:0] == 3'(c))) begin
          row_data[c] <= wr_a_data[8:0];
        end
        if (row_a && (wr_a_addr[2:0] == 3'(c))) begin
          row_mark[c] <= wr_a_data[9];
        end else if (row_b && (wr_b_addr[2:0] == 3'(c))) begin
          row_mark[c] <= wr_b_mark;
        end
      end
    end

    for (genvar c = 0; c < 8; c++) begin : g_column
      assign entry[8 * r + c] = {row_mark[c], row_data[c]};
    end
  end

  // read ports
  // Each port is the whole path from its lane's address register in the
  // scheduler to the lane register below, so a read takes exactly one cycle.
  for (genvar l = 0; l < 8; l++) begin : g_port
    assign rd_data[l] = entry[rd_addr[l]];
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
  // address present at its port selected in the read cycle.
  always @(posedge clk) begin : read_check
    logic [7:0][9:0] expected;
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
        expected[l] = entry[rd_addr[l]];
      end
    end
  end

  // write ports
  always @(posedge clk) begin : write_check
    if (!rst && wr_a_en && wr_b_en) begin
      assert (wr_a_addr != wr_b_addr)
        else $error("register-file ports A and B write entry %0d in one cycle", wr_a_addr);
    end
  end

endmodule
