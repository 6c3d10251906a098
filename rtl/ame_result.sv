// ==========================================================================
// ame_result.sv
// Record queue to the result port
// ==========================================================================

module ame_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [108:0] rec_data,
  output logic         rec_ready,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [108:0] res_data
);

  localparam int DEPTH = 4;

  logic [108:0] entry [DEPTH];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   count;
  logic         push;
  logic         pop;
  logic [DEPTH-1:0] gclk_entry;

  // handshakes
  assign rec_ready = ~rst & (count != 3'(DEPTH));
  assign res_valid = ~port_rst & (count != 3'd0);
  assign push      = rec_valid & rec_ready;
  assign pop       = res_valid & res_ready;
  assign res_data  = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ame_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push & (write_ptr == 2'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_entry[i])
    );

    logic [108:0] stored;

    always_ff @(posedge gclk_entry[i]) begin
      stored <= rec_data;
    end

    assign entry[i] = stored;
  end

endmodule
