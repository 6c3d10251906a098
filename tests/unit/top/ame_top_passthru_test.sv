// ==========================================================================
// ame_top_passthru_test.sv
// Pass-through latency with block resets
// ==========================================================================

module ame_top_passthru_test (
  output int passed,
  output int failed,
  output bit finished
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.455;
  localparam int      BEATS    = 4000;

  // ------------------------------------------------------------------------
  // Device
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [15:0]  pt_in_tag = '0;
  logic [255:0] pt_in_data = '0;
  logic         pt_credit_in = 1'b0;
  logic         pt_out_valid;
  logic [15:0]  pt_out_tag;
  logic [255:0] pt_out_data;
  logic         pt_credit_out;
  logic         win_ready;
  logic         src_ready;
  logic         cmd_ready;
  logic         res_valid;
  logic [108:0] res_data;
  logic [15:0]  scan_out;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;

  always #CLK_HALF clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  ame u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .win_valid      (1'b0),
    .win_ready      (win_ready),
    .win_data       ('0),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       ('0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ('0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .pt_in_valid    (pt_in_valid),
    .pt_in_tag      (pt_in_tag),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag),
    .pt_out_data    (pt_out_data),
    .pt_credit_in   (pt_credit_in),
    .pt_credit_out  (pt_credit_out)
  );

  // ------------------------------------------------------------------------
  // Case accounting
  // ------------------------------------------------------------------------

  int    errors = 0;
  string case_name;

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL %s: %s at %0t", case_name, message, $realtime);
      end
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    errors    = 0;
  endtask

  task automatic end_case();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Driver and check: what is applied at falling edge k leaves at falling
  // edge k + 2
  // ------------------------------------------------------------------------

  logic         history_valid [3];
  logic [15:0]  history_tag [3];
  logic [255:0] history_data [3];
  logic         history_credit [3];
  int           beats_seen;
  int           credits_seen;

  task automatic run(input int cycles, input int valid_percent, input int credit_percent,
                     input int reset_percent);
    beats_seen   = 0;
    credits_seen = 0;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k >= 2) begin
        check(pt_out_valid === history_valid[0], "valid not two cycles late");
        check(pt_credit_out === history_credit[0], "credit not two cycles late");
        if (history_valid[0] === 1'b1) begin
          check(pt_out_tag === history_tag[0] && pt_out_data === history_data[0],
                "beat tag or data not two cycles late");
          beats_seen++;
        end
        if (history_credit[0] === 1'b1) begin
          credits_seen++;
        end
      end
      pt_in_valid  = ($urandom_range(0, 99) < valid_percent);
      pt_in_tag    = 16'($urandom);
      pt_in_data   = {8{32'($urandom)}};
      pt_credit_in = ($urandom_range(0, 99) < credit_percent);
      if ($urandom_range(0, 99) < reset_percent) begin
        rst_n = ~rst_n;
      end
      history_valid[0]  = history_valid[1];
      history_tag[0]    = history_tag[1];
      history_data[0]   = history_data[1];
      history_credit[0] = history_credit[1];
      history_valid[1]  = pt_in_valid;
      history_tag[1]    = pt_in_tag;
      history_data[1]   = pt_in_data;
      history_credit[1] = pt_credit_in;
    end
  endtask

  initial begin
    passed   = 0;
    failed   = 0;
    finished = 1'b0;
    repeat (16) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    begin_case("two cycles each way, no reset");
    run(BEATS, 60, 40, 0);
    check(beats_seen > BEATS / 3 && credits_seen > BEATS / 5, "too little traffic");
    end_case();

    begin_case("two cycles each way with rst_n toggling");
    run(BEATS, 60, 40, 10);
    check(beats_seen > BEATS / 3 && credits_seen > BEATS / 5, "too little traffic");
    end_case();

    begin_case("every beat and credit with rst_n held low");
    rst_n = 1'b0;
    run(200, 100, 100, 0);
    check(beats_seen == 198 && credits_seen == 198, "beats or credits lost in reset");
    end_case();

    begin_case("flush by two idle cycles");
    rst_n = 1'b1;
    run(2, 0, 0, 0);
    @(negedge clk);
    @(negedge clk);
    check(pt_out_valid === 1'b0 && pt_credit_out === 1'b0, "not flushed after two idle cycles");
    end_case();

    $display("passthru: %0d passed, %0d failed", passed, failed);
    finished = 1'b1;
  end

endmodule
