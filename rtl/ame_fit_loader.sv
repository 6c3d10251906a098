// ==========================================================================
// ame_fit_loader.sv
// Fit loader: field reads, register-file writes, 8x8 SAD table
// ==========================================================================

module ame_fit_loader (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load_start,
  input  logic [1:0]       quadrant,
  input  logic [4:0]       valid_w,
  input  logic [4:0]       valid_h,
  output logic             fld_rd_en,
  output logic [7:0]       fld_rd_addr,
  input  logic [31:0]      fld_rdata,
  output logic             file_wr_en,
  output logic [5:0]       file_wr_addr,
  output logic [8:0]       file_wr_data,
  output logic             load_done,
  input  logic [1:0][3:0]  sad_rd_block,
  output logic [1:0][13:0] sad_rd_data
);

  logic        active;
  logic [5:0]  entry;
  logic        pending_1;
  logic        pending_2;
  logic [5:0]  entry_1;
  logic [5:0]  entry_2;
  logic [3:0]  column;
  logic [3:0]  row;
  logic        entry_valid;
  logic [3:0]  block;
  logic        block_first;
  logic [13:0] table_sum;
  logic [13:0] sad_table [16];
  logic        gclk_table;

  // read issue
  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      entry     <= '0;
      fld_rd_en <= 1'b0;
    end else begin
      fld_rd_en <= active;
      if (load_start) begin
        active <= 1'b1;
        entry  <= '0;
      end else if (active) begin
        entry <= entry + 6'd1;
        if (entry == 6'd63) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fld_rd_addr <= {quadrant[1], entry[5:3], quadrant[0], entry[2:0]};
  end

  // read data tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_1 <= 1'b0;
      pending_2 <= 1'b0;
      load_done <= 1'b0;
    end else begin
      pending_1 <= fld_rd_en;
      pending_2 <= pending_1;
      load_done <= pending_2 && (entry_2 == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    entry_1 <= {fld_rd_addr[6:4], fld_rd_addr[2:0]};
    entry_2 <= entry_1;
  end

  // register-file write
  assign column      = {quadrant[0], entry_2[2:0]};
  assign row         = {quadrant[1], entry_2[5:3]};
  assign entry_valid = ({1'b0, column} < valid_w) && ({1'b0, row} < valid_h);

  assign file_wr_en   = pending_2;
  assign file_wr_addr = entry_2;
  assign file_wr_data = {entry_valid, fld_rdata[7:4], fld_rdata[3:0]};

  // 8x8 SAD table
  assign block       = {entry_2[5:4], entry_2[2:1]};
  assign block_first = !entry_2[3] && !entry_2[0];
  assign table_sum   = (block_first ? 14'd0 : sad_table[block]) + {2'b00, fld_rdata[19:8]};

  ame_clock_gate u_cg_table (
    .clk         (clk),
    .enable      (pending_2 | rst),
    .test_enable (scan_en),
    .gclk        (gclk_table)
  );

  always_ff @(posedge gclk_table) begin
    for (int b = 0; b < 16; b++) begin
      if (pending_2 && (block == 4'(b))) begin
        sad_table[b] <= table_sum;
      end
    end
  end

  assign sad_rd_data[0] = sad_table[sad_rd_block[0]];
  assign sad_rd_data[1] = sad_table[sad_rd_block[1]];

endmodule
