// ==========================================================================
// ame_xprop_tb.sv
// Four-state reset check of the control outputs
// ==========================================================================

module ame_xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------

  localparam int CLK_LOW_PS     = 455;
  localparam int CLK_HIGH_PS    = 454;
  localparam int RING_HALF_PS   = 2000;
  localparam int RESET_CYCLES   = 16;
  localparam int RING_RESET     = 4;
  localparam int CHECK_CYCLES   = 400;
  localparam int FLUSH_CYCLES   = 2;

  // ------------------------------------------------------------------------
  // Ports, every input at its idle value from the start
  // ------------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         win_valid      = 1'b0;
  logic         win_ready;
  logic [127:0] win_data       = '0;
  logic         src_valid      = 1'b0;
  logic         src_ready;
  logic [127:0] src_data       = '0;
  logic         cmd_valid      = 1'b0;
  logic         cmd_ready;
  logic [45:0]  cmd_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b1;
  logic [108:0] res_data;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_in_frame  = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         pt_in_valid    = 1'b0;
  logic [15:0]  pt_in_tag      = '0;
  logic [255:0] pt_in_data     = '0;
  logic         pt_out_valid;
  logic [15:0]  pt_out_tag;
  logic [255:0] pt_out_data;
  logic         pt_credit_in   = 1'b0;
  logic         pt_credit_out;

  ame dut (.*);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  always begin
    #CLK_LOW_PS  clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always begin
    #RING_HALF_PS ring_clk = ~ring_clk;
  end

  int clk_edges  = 0;
  int ring_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Each reset is sampled low by exactly its minimum number of edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Checks, sampled in the middle of each cycle
  // ------------------------------------------------------------------------

  int  failures = 0;
  int  samples  = 0;
  int  cmd_ready_cycle = -1;
  bit  reported [string];

  function automatic void flag(string name, string rule, logic [15:0] value, int cycle, string clock);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("XPROP FAIL %s %s at %0t ps, %s cycle %0d: value %b", name, rule, $time, clock, cycle, value);
    end
  endfunction

  function automatic void known(string name, logic [15:0] value, int cycle, string clock);
    samples++;
    if ($isunknown(value)) flag(name, "is unknown", value, cycle, clock);
  endfunction

  function automatic void low(string name, logic value, int cycle);
    samples++;
    if (value !== 1'b0) flag(name, "is not low in reset", 16'(value), cycle, "clk");
  endfunction

  always @(negedge clk) begin
    // the cycles after the first edge that samples rst_n low
    if (clk_edges >= 1 && clk_edges <= RESET_CYCLES) begin
      low("win_ready", win_ready, clk_edges);
      low("src_ready", src_ready, clk_edges);
      low("cmd_ready", cmd_ready, clk_edges);
      low("res_valid", res_valid, clk_edges);
    end

    // the pass-through has no reset and is flushed by idle cycles
    if (clk_edges >= FLUSH_CYCLES) begin
      known("pt_out_valid", 16'(pt_out_valid), clk_edges, "clk");
      known("pt_credit_out", 16'(pt_credit_out), clk_edges, "clk");
    end

    if (clk_edges > RESET_CYCLES) begin
      known("win_ready", 16'(win_ready), clk_edges, "clk");
      known("src_ready", 16'(src_ready), clk_edges, "clk");
      known("cmd_ready", 16'(cmd_ready), clk_edges, "clk");
      known("res_valid", 16'(res_valid), clk_edges, "clk");
      known("scan_out", scan_out, clk_edges, "clk");
      if (cmd_ready === 1'b1 && cmd_ready_cycle < 0) cmd_ready_cycle = clk_edges;
    end

    if (clk_edges == RESET_CYCLES + CHECK_CYCLES) begin
      if (cmd_ready_cycle >= 0)
        $display("XPROP NOTE cmd_ready first high after clk edge %0d", cmd_ready_cycle);
      else
        $display("XPROP NOTE cmd_ready stayed low");
      if (failures == 0)
        $display("XPROP PASS %0d samples over %0d clk cycles after reset, no unknown control output",
                 samples, CHECK_CYCLES);
      else
        $display("XPROP FAIL %0d failing samples in %0d signals", failures, reported.size());
      $finish;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 1 && ring_edges <= RING_RESET) begin
      samples++;
      if (ring_out_frame !== 1'b0) flag("ring_out_frame", "is not low in reset", 16'(ring_out_frame), ring_edges, "ring_clk");
    end
    if (ring_edges > RING_RESET) known("ring_out_frame", 16'(ring_out_frame), ring_edges, "ring_clk");
  end

endmodule
