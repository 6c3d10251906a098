// ==========================================================================
// ame_warp_fetch.sv
// Warp window and source read scheduling
// ==========================================================================

module ame_warp_fetch #(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // subblock stream
  input  logic                  sb_valid,
  output logic                  sb_take,
  input  logic [7:0]            sb_base_even,
  input  logic [7:0]            sb_base_odd,
  input  logic [3:0]            sb_offset,
  input  logic                  sb_yodd,
  input  logic [7:0]            sb_src_addr,
  input  logic [INDEX_BITS-1:0] sb_index,
  input  logic                  sb_first,
  input  logic                  sb_last,

  // memory ports
  output logic                  win_rd_en_even,
  output logic [7:0]            win_rd_addr_even,
  output logic                  win_rd_en_odd,
  output logic [7:0]            win_rd_addr_odd,
  output logic                  src_rd_en,
  output logic [7:0]            src_rd_addr,

  // read description, aligned with the read data
  output logic                  rd_valid,
  output logic [3:0]            rd_offset,
  output logic                  rd_pair,
  output logic                  rd_yodd,
  output logic                  rd_first,
  output logic                  rd_last,
  output logic [INDEX_BITS-1:0] rd_index
);

  // ------------------------------------------------------------------------
  // Current subblock
  // ------------------------------------------------------------------------

  // Each row's four samples lie in one stored word, so a block takes two
  // reads of both banks: row pair 0, then row pair 1 six words on.
  logic                  cur_busy;
  logic [7:0]            cur_base_even;
  logic [7:0]            cur_base_odd;
  logic [3:0]            cur_offset;
  logic                  cur_yodd;
  logic [INDEX_BITS-1:0] cur_index;
  logic                  cur_last;

  // read 0 of a new subblock goes out the cycle it is taken
  assign sb_take = sb_valid & ~cur_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_busy <= 1'b0;
    end else begin
      cur_busy <= sb_take;
    end
  end

  logic gclk_current;

  ame_clock_gate u_cg_current (
    .clk         (clk),
    .enable      (sb_take | rst),
    .test_enable (scan_en),
    .gclk        (gclk_current)
  );

  always_ff @(posedge gclk_current) begin
    cur_base_even <= sb_base_even;
    cur_base_odd  <= sb_base_odd;
    cur_offset    <= sb_offset;
    cur_yodd      <= sb_yodd;
    cur_index     <= sb_index;
    cur_last      <= sb_last;
  end

  // ------------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------------

  logic issue;

  assign issue = sb_take | cur_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_rd_en_even <= 1'b0;
      win_rd_en_odd  <= 1'b0;
      src_rd_en      <= 1'b0;
    end else begin
      win_rd_en_even <= issue;
      win_rd_en_odd  <= issue;
      src_rd_en      <= sb_take;
    end
  end

  always_ff @(posedge clk) begin
    if (sb_take) begin
      win_rd_addr_even <= sb_base_even;
      win_rd_addr_odd  <= sb_base_odd;
      src_rd_addr      <= sb_src_addr;
    end else if (cur_busy) begin
      win_rd_addr_even <= cur_base_even + 8'd6;
      win_rd_addr_odd  <= cur_base_odd + 8'd6;
    end
  end

  // ------------------------------------------------------------------------
  // Read description, delayed by the memory latency
  // ------------------------------------------------------------------------

  localparam int TAG_BITS = INDEX_BITS + 8;

  logic [TAG_BITS-1:0] issue_tag;
  logic [TAG_BITS-1:0] tag [3];
  logic [2:0]          tag_valid;

  always_comb begin
    if (sb_take) begin
      issue_tag = {sb_offset, 1'b0, sb_yodd, sb_first, 1'b0, sb_index};
    end else begin
      issue_tag = {cur_offset, 1'b1, cur_yodd, 1'b0, cur_last, cur_index};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  assign rd_valid = tag_valid[2];
  assign {rd_offset, rd_pair, rd_yodd, rd_first, rd_last, rd_index} = tag[2];

endmodule
