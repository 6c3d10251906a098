// ==========================================================================
// ame_search.sv
// Search stand-in for the top's unit tests
// ==========================================================================

// Field word a is src[a][31:0] ^ even[b][31:0] ^ odd[b][63:32] with
// b = a mod 240, written after a random delay.
module ame_search #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  output logic         win_rd_en_even,
  output logic [7:0]   win_rd_addr_even,
  output logic         win_rd_en_odd,
  output logic [7:0]   win_rd_addr_odd,
  output logic         src_rd_en,
  output logic [7:0]   src_rd_addr,
  input  logic [127:0] win_rdata_even,
  input  logic [127:0] win_rdata_odd,
  input  logic [127:0] src_rdata,
  output logic         fld_wr_en,
  output logic [7:0]   fld_wr_addr,
  output logic [31:0]  fld_wr_data
);

  logic        running;
  logic        finishing;
  logic [8:0]  addr;
  logic [15:0] delay;
  logic        read_1;
  logic        read_2;
  logic [7:0]  addr_1;
  logic [7:0]  addr_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      finishing      <= 1'b0;
      addr           <= '0;
      delay          <= '0;
      done           <= 1'b0;
      read_1         <= 1'b0;
      read_2         <= 1'b0;
      fld_wr_en      <= 1'b0;
      win_rd_en_even <= 1'b0;
      win_rd_en_odd  <= 1'b0;
      src_rd_en      <= 1'b0;
    end else begin
      done           <= 1'b0;
      win_rd_en_even <= 1'b0;
      win_rd_en_odd  <= 1'b0;
      src_rd_en      <= 1'b0;
      if (start) begin
        running <= 1'b1;
        addr    <= '0;
        delay   <= 16'($urandom_range(0, 300));
      end else if (running && delay != 0) begin
        delay <= delay - 16'd1;
      end else if (running) begin
        src_rd_en        <= 1'b1;
        src_rd_addr      <= addr[7:0];
        win_rd_en_even   <= 1'b1;
        win_rd_en_odd    <= 1'b1;
        win_rd_addr_even <= (addr < 9'd240) ? addr[7:0] : 8'(addr - 9'd240);
        win_rd_addr_odd  <= (addr < 9'd240) ? addr[7:0] : 8'(addr - 9'd240);
        addr             <= addr + 9'd1;
        if (addr == 9'd255) begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end
      end
      read_1      <= src_rd_en;
      addr_1      <= src_rd_addr;
      read_2      <= read_1;
      addr_2      <= addr_1;
      fld_wr_en   <= read_2;
      fld_wr_addr <= addr_2;
      fld_wr_data <= src_rdata[31:0] ^ win_rdata_even[31:0] ^ win_rdata_odd[63:32];
      if (finishing && fld_wr_en && fld_wr_addr == 8'd255) begin
        done      <= 1'b1;
        finishing <= 1'b0;
      end
    end
  end

endmodule
