// ==========================================================================
// ame_top_ring_test.sv
// Ring frames, registers and configuration crossing
// ==========================================================================

module ame_top_ring_test (
  output int passed,
  output int failed,
  output bit finished
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF  = 0.455;
  localparam realtime RING_HALF = 2.0;
  localparam realtime RING_PER  = 4.0;

  localparam logic [6:0]  NODE        = 7'h15;
  localparam logic [11:0] THR_DEFAULT = 12'h020;
  localparam logic [7:0]  MUL_DEFAULT = 8'h18;

  // ------------------------------------------------------------------------
  // Device
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         win_ready;
  logic         src_ready;
  logic         cmd_ready;
  logic         res_valid;
  logic [108:0] res_data;
  logic [15:0]  scan_out;
  logic         pt_out_valid;
  logic [15:0]  pt_out_tag;
  logic [255:0] pt_out_data;
  logic         pt_credit_out;

  initial begin
    #0.13;
    forever #CLK_HALF clk = ~clk;
  end

  always #RING_HALF ring_clk = ~ring_clk;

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
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .pt_in_valid    (1'b0),
    .pt_in_tag      ('0),
    .pt_in_data     ('0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag),
    .pt_out_data    (pt_out_data),
    .pt_credit_in   (1'b0),
    .pt_credit_out  (pt_credit_out)
  );

  // ------------------------------------------------------------------------
  // Case accounting
  // ------------------------------------------------------------------------

  int    errors = 0;
  string case_name = "power-up";

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("FAIL %s: %s at %0t", case_name, message, $realtime);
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
  // Ring model: each word leaves one cycle later, reads replace data words
  // ------------------------------------------------------------------------

  bit          model_pending = 1'b0;
  logic [15:0] model_header;
  logic [11:0] model_thr = THR_DEFAULT;
  logic [7:0]  model_mul = MUL_DEFAULT;
  bit          previous_rst_n = 1'b0;
  bit          expect_on = 1'b0;
  logic [15:0] expect_data;
  logic        expect_frame;

  function automatic logic [15:0] header(input bit read, input logic [6:0] node,
                                         input logic [7:0] address);
    return {read, node, address};
  endfunction

  function automatic logic [15:0] model_read(input logic [7:0] address);
    case (address)
      8'h00:   return {4'h0, model_thr};
      8'h01:   return {8'h00, model_mul};
      8'h02:   return 16'h0A3E;
      default: return 16'h0000;
    endcase
  endfunction

  // Applies one word at the falling edge and checks the word applied in the
  // cycle before against the model.
  task automatic ring_cycle(input logic [15:0] data, input logic frame, input bit reset_n);
    logic [15:0] out_data;
    logic        out_frame;
    @(negedge ring_clk);
    if (expect_on) begin
      check(ring_out_data === expect_data && ring_out_frame === expect_frame,
            $sformatf("ring out %b/%h, expected %b/%h", ring_out_frame, ring_out_data,
                      expect_frame, expect_data));
    end
    ring_in_data  = data;
    ring_in_frame = frame;
    ring_rst_n    = reset_n;
    out_data      = data;
    out_frame     = frame;
    if (!previous_rst_n) begin
      model_pending = 1'b0;
      model_thr     = THR_DEFAULT;
      model_mul     = MUL_DEFAULT;
      out_data      = '0;
      out_frame     = 1'b0;
    end else begin
      if (model_pending && !frame && model_header[14:8] == NODE) begin
        if (model_header[15]) begin
          out_data = model_read(model_header[7:0]);
        end else if (model_header[7:0] == 8'h00) begin
          model_thr = data[11:0];
        end else if (model_header[7:0] == 8'h01) begin
          model_mul = data[7:0];
        end
      end
      model_pending = frame;
      if (frame) begin
        model_header = data;
      end
    end
    if (!reset_n) begin
      out_data  = '0;
      out_frame = 1'b0;
    end
    previous_rst_n = reset_n;
    expect_on      = 1'b1;
    expect_data    = out_data;
    expect_frame   = out_frame;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) ring_cycle(16'h0000, 1'b0, 1'b1);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    ring_cycle(header(1'b0, NODE, address), 1'b1, 1'b1);
    ring_cycle(value, 1'b0, 1'b1);
  endtask

  // The data word applied here is sampled at the next rising edge.
  realtime data_edge;

  task automatic write_register_timed(input logic [7:0] address, input logic [15:0] value);
    ring_cycle(header(1'b0, NODE, address), 1'b1, 1'b1);
    ring_cycle(value, 1'b0, 1'b1);
    data_edge = $realtime + RING_HALF;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] value);
    ring_cycle(header(1'b1, NODE, address), 1'b1, 1'b1);
    ring_cycle(16'hDEAD, 1'b0, 1'b1);
    check(expect_data === value,
          $sformatf("read of %h gives %h, expected %h", address, expect_data, value));
  endtask

  // ------------------------------------------------------------------------
  // Crossing monitors
  // ------------------------------------------------------------------------

  logic [19:0] legal_pairs [$];
  realtime     hold_changed_at = 0.0;
  int          captures = 0;
  int          late_captures = 0;
  int          illegal_pairs = 0;
  logic [19:0] clk_pair;
  logic [19:0] ring_pair;

  assign clk_pair  = {u_dut.u_cfg.sad_mul, u_dut.u_cfg.res_thr};
  assign ring_pair = {u_dut.u_ring.u_node.sad_mul, u_dut.u_ring.u_node.res_thr};

  always @(ring_pair) begin
    legal_pairs.push_back(ring_pair);
  end

  always @(u_dut.u_ring.u_send.cfg_hold) begin
    hold_changed_at = $realtime;
  end

  // A capture must come two clk edges after the holding register last changed.
  always @(posedge clk) begin
    if (u_dut.rst === 1'b0 && u_dut.u_cfg.capture === 1'b1) begin
      captures++;
      if ($realtime - hold_changed_at < 3.0 * CLK_HALF) begin
        late_captures++;
        $display("FAIL capture %0.3f ns after the holding register changed at %0t",
                 $realtime - hold_changed_at, $realtime);
      end
    end
  end

  always @(clk_pair) begin
    if (u_dut.u_cfg.cfg_present === 1'b1 || !$isunknown(clk_pair)) begin
      if (!(clk_pair inside {legal_pairs})) begin
        illegal_pairs++;
        $display("FAIL clk side holds %h, never held by the ring, at %0t", clk_pair, $realtime);
      end
    end
  end

  task automatic wait_present(input int limit, output int cycles);
    cycles = 0;
    while (u_dut.u_cfg.cfg_present !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // Waits until the clk pair equals the ring pair and returns the arrival
  // edge, or -1 after the limit.
  task automatic wait_arrival(input logic [19:0] value, input realtime limit, output realtime arrival);
    realtime start;
    start   = $realtime;
    arrival = -1.0;
    while ($realtime - start < limit) begin
      @(negedge clk);
      if (u_dut.u_cfg.cfg_present === 1'b1 && clk_pair === value) begin
        arrival = $realtime - CLK_HALF;
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  int      cycles;
  realtime arrival;
  realtime worst;
  logic [15:0] word;
  logic [11:0] thr_value;
  logic [7:0]  mul_value;
  bit      outputs_low;

  initial begin
    passed   = 0;
    failed   = 0;
    finished = 1'b0;
    // power-up, both resets at their minimum, starting together
    begin_case("power-up with minimum resets");
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) ring_cycle(16'h0000, 1'b0, 1'b0);
        ring_cycle(16'h0000, 1'b0, 1'b1);
      end
    join
    check(cmd_ready === 1'b0, "cmd_ready high before the configuration arrived");
    wait_present(400, cycles);
    check(u_dut.u_cfg.cfg_present === 1'b1, "configuration never arrived");
    check(clk_pair === {MUL_DEFAULT, THR_DEFAULT}, $sformatf("clk pair %h after power-up", clk_pair));
    @(negedge clk);
    check(cmd_ready === 1'b1, "cmd_ready low with the configuration present");
    $display("configuration present %0d clk cycles after rst_n release", cycles);
    end_case();

    // frames
    begin_case("default reads and ID");
    idle_cycles(2);
    read_expect(8'h00, 16'h0020);
    read_expect(8'h01, 16'h0018);
    read_expect(8'h02, 16'h0A3E);
    read_expect(8'h03, 16'h0000);
    read_expect(8'hFF, 16'h0000);
    idle_cycles(1);
    end_case();

    begin_case("writes, widths, read-only and unmapped");
    write_register(8'h00, 16'hFABC);
    write_register(8'h01, 16'h1234);
    write_register(8'h02, 16'h5555);
    write_register(8'h07, 16'h7777);
    read_expect(8'h00, 16'h0ABC);
    read_expect(8'h01, 16'h0034);
    read_expect(8'h02, 16'h0A3E);
    read_expect(8'h07, 16'h0000);
    idle_cycles(1);
    end_case();

    begin_case("other nodes and stray data words");
    ring_cycle(header(1'b1, 7'h14, 8'h00), 1'b1, 1'b1);
    ring_cycle(16'hBEEF, 1'b0, 1'b1);
    check(expect_data === 16'hBEEF, "read of another node changed its data word");
    ring_cycle(header(1'b0, 7'h16, 8'h00), 1'b1, 1'b1);
    ring_cycle(16'h0111, 1'b0, 1'b1);
    ring_cycle(16'hCAFE, 1'b0, 1'b1);
    check(expect_data === 16'hCAFE, "stray data word changed");
    ring_cycle(16'h8000 | {1'b0, NODE, 8'h00}, 1'b0, 1'b1);
    check(expect_data === {1'b1, NODE, 8'h00}, "data word that looks like a header changed");
    read_expect(8'h00, 16'h0ABC);
    ring_cycle(16'h4321, 1'b0, 1'b1);
    check(expect_data === 16'h4321, "second data word after a read changed");
    idle_cycles(1);
    end_case();

    begin_case("header after header");
    ring_cycle(header(1'b0, NODE, 8'h00), 1'b1, 1'b1);
    ring_cycle(header(1'b1, NODE, 8'h01), 1'b1, 1'b1);
    check(expect_frame === 1'b1 && expect_data === header(1'b1, NODE, 8'h01),
          "second header not passed unchanged");
    ring_cycle(16'h0FFF, 1'b0, 1'b1);
    check(expect_data === 16'h0034, "second header's read not answered");
    read_expect(8'h00, 16'h0ABC);
    ring_cycle(header(1'b0, NODE, 8'h01), 1'b1, 1'b1);
    ring_cycle(header(1'b0, NODE, 8'h00), 1'b1, 1'b1);
    ring_cycle(16'h0123, 1'b0, 1'b1);
    read_expect(8'h00, 16'h0123);
    read_expect(8'h01, 16'h0034);
    idle_cycles(1);
    end_case();

    begin_case("ring reset: outputs 0 and defaults");
    ring_cycle(header(1'b1, NODE, 8'h02), 1'b1, 1'b1);
    ring_cycle(16'h0000, 1'b0, 1'b0);
    check(expect_data === 16'h0000 && expect_frame === 1'b0, "read not replaced by 0 in reset");
    repeat (3) ring_cycle(16'hFFFF, 1'b1, 1'b0);
    ring_cycle(16'hFFFF, 1'b1, 1'b1);
    ring_cycle(16'h5A5A, 1'b0, 1'b1);
    check(expect_data === 16'h5A5A, "first word after reset");
    read_expect(8'h00, 16'h0020);
    read_expect(8'h01, 16'h0018);
    idle_cycles(1);
    end_case();

    begin_case("random frames against the model");
    for (int i = 0; i < 3000; i++) begin
      word = 16'($urandom);
      if ($urandom_range(0, 2) == 0) begin
        word[14:8] = ($urandom_range(0, 3) == 0) ? 7'($urandom) : NODE;
        word[7:0]  = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 3));
        ring_cycle(word, 1'b1, $urandom_range(0, 199) != 0);
      end else begin
        ring_cycle(word, 1'b0, $urandom_range(0, 199) != 0);
      end
    end
    idle_cycles(40);
    end_case();

    // crossing
    begin_case("write reaches clk within 16 ring cycles");
    worst = 0.0;
    for (int gap = 0; gap < 14; gap++) begin
      thr_value = 12'h100 + 12'(gap);
      write_register_timed(8'h00, {4'h0, thr_value});
      idle_cycles(gap);
      mul_value = 8'h40 + 8'(gap);
      write_register_timed(8'h01, {8'h00, mul_value});
      wait_arrival({mul_value, thr_value}, 200.0, arrival);
      check(arrival > 0.0, $sformatf("gap %0d: write never arrived", gap));
      if (arrival - data_edge > worst) begin
        worst = arrival - data_edge;
      end
      check(arrival - data_edge <= 16.0 * RING_PER - 2.0 * CLK_HALF,
            $sformatf("gap %0d: arrival %0.2f ns after the data edge", gap, arrival - data_edge));
      idle_cycles(20);
    end
    $display("worst write arrival %0.2f ns (%0.2f ring cycles) after the data edge",
             worst, worst / RING_PER);
    end_case();

    begin_case("ring reset in every cycle of a transfer");
    for (int offset = 0; offset < 16; offset++) begin
      thr_value = 12'h300 + 12'(offset);
      mul_value = 8'h80 + 8'(offset);
      write_register(8'h01, {8'h00, mul_value});
      write_register_timed(8'h00, {4'h0, thr_value});
      idle_cycles(offset);
      repeat (4) ring_cycle(16'h0000, 1'b0, 1'b0);
      idle_cycles(1);
      wait_arrival({MUL_DEFAULT, THR_DEFAULT}, 200.0, arrival);
      check(arrival > 0.0, $sformatf("offset %0d: defaults never arrived", offset));
      idle_cycles(4);
      check(clk_pair === {MUL_DEFAULT, THR_DEFAULT},
            $sformatf("offset %0d: clk pair %h after the ring reset", offset, clk_pair));
      idle_cycles(30);
    end
    end_case();

    begin_case("clk reset alone");
    write_register(8'h00, 16'h0777);
    write_register(8'h01, 16'h0077);
    idle_cycles(20);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    outputs_low = (cmd_ready === 1'b0 && win_ready === 1'b0 && src_ready === 1'b0 &&
                   res_valid === 1'b0);
    check(outputs_low, "ready or valid high in the cycle after reset was sampled");
    repeat (14) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(cmd_ready === 1'b0, "cmd_ready high in the cycle after release");
    cycles = 0;
    while (u_dut.u_cfg.cfg_present !== 1'b1 && cycles < 400) begin
      check(cmd_ready === 1'b0, "cmd_ready high without the configuration");
      @(negedge clk);
      cycles++;
    end
    check(u_dut.u_cfg.cfg_present === 1'b1, "configuration never came back");
    check(clk_pair === {8'h77, 12'h777}, $sformatf("clk pair %h after clk reset", clk_pair));
    @(negedge clk);
    check(cmd_ready === 1'b1, "cmd_ready low with the configuration back");
    $display("configuration back %0d clk cycles after release", cycles);
    end_case();

    begin_case("clk reset in every phase of a transfer");
    for (int offset = 0; offset < 48; offset++) begin
      thr_value = 12'h500 + 12'(offset);
      write_register(8'h00, {4'h0, thr_value});
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      repeat ((offset % 3 == 0) ? 2 : 16) @(negedge clk);
      rst_n = 1'b1;
      wait_arrival({8'h77, thr_value}, 300.0, arrival);
      check(arrival > 0.0, $sformatf("offset %0d: configuration never came back", offset));
      idle_cycles(3);
    end
    end_case();

    begin_case("crossing monitors");
    check(captures > 0, "no capture seen");
    check(late_captures == 0, $sformatf("%0d captures too soon after a holding change", late_captures));
    check(illegal_pairs == 0, $sformatf("%0d mixed or unknown clk pairs", illegal_pairs));
    $display("%0d captures checked", captures);
    end_case();

    $display("ring: %0d passed, %0d failed", passed, failed);
    finished = 1'b1;
  end


endmodule
