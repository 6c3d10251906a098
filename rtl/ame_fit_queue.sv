// ==========================================================================
// ame_fit_queue.sv
// Eight-entry CU queue to the warp
// ==========================================================================

module ame_fit_queue #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] storage [8];
  logic [7:0]       gclk_entry;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic             pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count     <= count + 4'(push) - 4'(pop);
      out_valid <= (count + 4'(push) - 4'(pop)) != 4'd0;
    end
  end

  // entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [WIDTH-1:0] entry_data;

    ame_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push && (write_ptr == 3'(e))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_entry[e])
    );

    always_ff @(posedge gclk_entry[e]) begin
      if (push && (write_ptr == 3'(e))) begin
        entry_data <= push_data;
      end
    end

    assign storage[e] = entry_data;
  end

  // head copy
  // The outputs come straight from a register, because the warp sits far
  // from the fit. The copy is loaded with the entry that becomes the head.
  logic [2:0] next_read_ptr;
  logic       head_load;
  logic       gclk_head;

  assign next_read_ptr = read_ptr + 3'(pop);
  assign head_load     = pop || (push && (count == 4'd0));

  ame_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gclk        (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    if (head_load) begin
      if (push && (write_ptr == next_read_ptr)) begin
        out_data <= push_data;
      end else begin
        out_data <= storage[next_read_ptr];
      end
    end
  end

  always @(posedge clk) begin : overflow_check
    if (!rst) begin
      assert (!(push && !pop && (count == 4'd8)))
        else $error("CU queue overflow");
    end
  end

endmodule
