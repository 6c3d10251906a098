// ==========================================================================
// ame_input_queue.sv
// Two-entry command queue with configuration
// ==========================================================================

module ame_input_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [45:0] cmd_data,
  input  logic        cfg_present,
  input  logic [11:0] cfg_res_thr,
  input  logic [7:0]  cfg_sad_mul,
  output logic        head_valid,
  output logic [45:0] head_cmd,
  output logic [11:0] head_res_thr,
  output logic [7:0]  head_sad_mul,
  input  logic        pop
);

  logic [65:0] entry [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic        push;
  logic [1:0]  gclk_entry;

  // handshake
  assign cmd_ready  = ~port_rst & cfg_present & (count != 2'd2);
  assign push       = cmd_valid & cmd_ready;
  assign head_valid = (count != 2'd0);

  assign {head_sad_mul, head_res_thr, head_cmd} = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // entries, with the configuration in force at acceptance
  for (genvar i = 0; i < 2; i++) begin : g_entry
    ame_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push & (write_ptr == 1'(i))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_entry[i])
    );

    logic [65:0] stored;

    always_ff @(posedge gclk_entry[i]) begin
      stored <= {cfg_sad_mul, cfg_res_thr, cmd_data};
    end

    assign entry[i] = stored;
  end

  // pop only a held command
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && count == 2'd0))
        else $error("command queue popped while empty");
    end
  end

endmodule
