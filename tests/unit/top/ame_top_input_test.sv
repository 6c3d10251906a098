// ==========================================================================
// ame_top_input_test.sv
// Input unit, buffer sets, scheduling and result queue
// ==========================================================================

module ame_top_input_test (
  output int passed,
  output int failed,
  output bit finished
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF  = 0.455;
  localparam realtime RING_HALF = 2.0;
  localparam realtime RING_PER  = 4.0;
  localparam int      MAX_CTU   = 16;

  localparam logic [6:0] NODE = 7'h15;

  // ------------------------------------------------------------------------
  // Device
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [127:0] win_data = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [45:0]  cmd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [108:0] res_data;
  logic [15:0]  scan_out;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         pt_out_valid;
  logic [15:0]  pt_out_tag;
  logic [255:0] pt_out_data;
  logic         pt_credit_out;

  always #CLK_HALF clk = ~clk;

  initial begin
    #0.37;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  ame u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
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
  string case_name = "reset";

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      if (errors < 12) begin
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
  // CTU data and the records that the stand-in units make of it
  // ------------------------------------------------------------------------

  logic [127:0] window [MAX_CTU][400];
  logic [127:0] source [MAX_CTU][256];
  logic [45:0]  command [MAX_CTU];
  realtime      accepted_at [MAX_CTU];
  int           ctu_count;

  task automatic make_ctus(input int count);
    ctu_count = count;
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 400; k++) begin
        window[n][k] = {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      end
      for (int k = 0; k < 256; k++) begin
        source[n][k] = {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      end
      command[n] = {5'($urandom), 5'($urandom), 14'($urandom), 14'($urandom), 8'($urandom)};
    end
  endtask

  // Stored word k of a window row holds samples 13k to 13k + 15, zero past
  // sample 79. Row r is kept in the macro of its parity at 6 (r / 2) + k.
  function automatic logic [127:0] stored_word(input int n, input int row, input int word);
    logic [127:0] result;
    int           sample;
    result = '0;
    for (int b = 0; b < 16; b++) begin
      sample = 13 * word + b;
      if (sample < 80) begin
        result[8 * b +: 8] = window[n][5 * row + sample / 16][8 * (sample % 16) +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] bank_word(input int n, input bit odd, input int address);
    return stored_word(n, 2 * (address / 6) + int'(odd), address % 6);
  endfunction

  function automatic logic [31:0] field_word(input int n, input int a);
    int b;
    b = (a < 240) ? a : a - 240;
    return source[n][a][31:0] ^ bank_word(n, 1'b0, b)[31:0] ^ bank_word(n, 1'b1, b)[63:32];
  endfunction

  function automatic int cu_count(input int n);
    return 3 + int'(command[n][7:0]) % 6;
  endfunction

  function automatic logic [4:0] clamp(input logic [4:0] value);
    return (value > 5'd16) ? 5'd16 : value;
  endfunction

  function automatic logic [108:0] expected_record(input int n, input int i,
                                                   input logic [19:0] pair);
    logic [7:0]  tag;
    logic [13:0] pred_x;
    logic [13:0] pred_y;
    logic [17:0] best;
    logic [17:0] sad;
    tag    = command[n][7:0];
    pred_x = command[n][21:8];
    pred_y = command[n][35:22];
    if (i == cu_count(n)) begin
      return {1'b1, tag, 92'b0, 8'(i)};
    end
    best = field_word(n, i)[17:0];
    sad  = best ^ source[n][i][17:0] ^ bank_word(n, 1'b0, i)[17:0] ^ bank_word(n, 1'b1, i)[35:18];
    return {1'b0, tag, 3'(i), 3'b000, 2'd0, 2'd1, {6'b0, pair[11:0]},
            {{4{pred_x[13]}}, pred_x}, {{4{pred_y[13]}}, pred_y},
            {clamp(command[n][40:36]), clamp(command[n][45:41]), tag} ^ {10'b0, pair[19:12]},
            sad};
  endfunction

  // ------------------------------------------------------------------------
  // Ring writes and the configuration each command may carry
  // ------------------------------------------------------------------------

  logic [19:0] ring_pair = {8'h18, 12'h020};
  realtime     write_edge [$];
  logic [19:0] write_pair [$];

  task automatic ring_word(input logic [15:0] data, input logic frame);
    @(negedge ring_clk);
    ring_in_data  = data;
    ring_in_frame = frame;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_word({1'b0, NODE, address}, 1'b1);
    ring_word(value, 1'b0);
    if (address == 8'h00) begin
      ring_pair[11:0] = value[11:0];
    end else begin
      ring_pair[19:12] = value[7:0];
    end
    write_edge.push_back($realtime + RING_HALF);
    write_pair.push_back(ring_pair);
    ring_word(16'h0000, 1'b0);
  endtask

  // A command takes the pair in force 16 ring cycles before its acceptance
  // or any pair written since, but none written after it.
  function automatic bit pair_allowed(input realtime accepted, input logic [19:0] pair);
    logic [19:0] settled;
    settled = {8'h18, 12'h020};
    for (int w = 0; w < write_edge.size(); w++) begin
      if (write_edge[w] + 16.0 * RING_PER <= accepted) begin
        settled = write_pair[w];
      end else if (write_edge[w] < accepted && write_pair[w] == pair) begin
        return 1'b1;
      end
    end
    return settled == pair;
  endfunction

  // ------------------------------------------------------------------------
  // Stream drivers: an offer made at a falling edge is taken at the next
  // rising edge when ready is high, since ready never follows valid
  // ------------------------------------------------------------------------

  bit drivers_on = 1'b0;
  int win_gap = 0;
  int src_gap = 0;
  int cmd_gap = 0;
  int res_stall = 0;
  int win_sent;
  int src_sent;
  int cmd_sent;
  int cmd_limit;
  int frees;
  int searches;

  bit offer_all = 1'b0;

  always @(posedge clk) begin
    if (u_dut.warp_ctu_done === 1'b1) begin
      frees++;
    end
  end

  bit win_taken = 1'b0;
  bit src_taken = 1'b0;
  bit cmd_taken = 1'b0;

  always @(negedge clk) begin
    if (drivers_on) begin
      if (win_taken) begin
        win_sent++;
      end
      if (src_taken) begin
        src_sent++;
      end
      if (cmd_taken) begin
        accepted_at[cmd_sent] = $realtime - CLK_HALF;
        cmd_sent++;
      end
      win_valid = (win_sent < 400 * ctu_count) && ($urandom_range(0, 99) >= win_gap);
      win_data  = win_valid ? window[win_sent / 400][win_sent % 400] : 'x;
      src_valid = (src_sent < 256 * ctu_count) && ($urandom_range(0, 99) >= src_gap);
      src_data  = src_valid ? source[src_sent / 256][src_sent % 256] : 'x;
      cmd_valid = (cmd_sent < cmd_limit) && ($urandom_range(0, 99) >= cmd_gap);
      cmd_data  = cmd_valid ? command[cmd_sent] : 'x;
      res_ready = ($urandom_range(0, 99) >= res_stall);
    end else begin
      win_valid = offer_all;
      src_valid = offer_all;
      cmd_valid = offer_all;
      res_ready = offer_all;
    end
    win_taken = drivers_on && win_valid && win_ready === 1'b1;
    src_taken = drivers_on && src_valid && src_ready === 1'b1;
    cmd_taken = drivers_on && cmd_valid && cmd_ready === 1'b1;
  end

  // loads never run ahead of the free sets, the queue never over two
  // A search start seen here popped the queue at the last rising edge.
  always @(negedge clk) begin
    if (u_dut.search_start === 1'b1) begin
      searches++;
    end
    if (drivers_on && rst_n) begin
      check(!(win_ready && win_sent >= 400 * (frees + 2)), "window ready with no set free");
      check(!(src_ready && src_sent >= 256 * (frees + 2)), "source ready with no set free");
      check(!(cmd_ready && cmd_sent - searches >= 2), "cmd_ready with two commands queued");
    end
  end

  // ------------------------------------------------------------------------
  // Result scoreboard
  // ------------------------------------------------------------------------

  int          result_ctu;
  int          result_index;
  int          results_seen;
  logic [19:0] ctu_pair;
  bit          scoreboard_on = 1'b0;
  int          changed_pairs = 0;
  int          both_post = 0;
  int          search_and_post = 0;

  // overlap of the two sets' states
  always @(posedge clk) begin
    if (u_dut.u_input.state[0] == 2'd3 && u_dut.u_input.state[1] == 2'd3) begin
      both_post++;
    end
    if (u_dut.own_search != 2'b00 && u_dut.own_warp != 2'b00) begin
      search_and_post++;
    end
  end

  always @(posedge clk) begin
    logic [108:0] expected;
    bit           found;
    if (scoreboard_on && res_valid === 1'b1 && res_ready) begin
      results_seen++;
      if (result_ctu >= ctu_count) begin
        check(1'b0, $sformatf("record %h beyond the CTUs sent", res_data));
      end else begin
        if (result_index == 0) begin
          found = 1'b0;
          for (int w = -1; w < write_pair.size(); w++) begin
            ctu_pair = (w < 0) ? {8'h18, 12'h020} : write_pair[w];
            if (pair_allowed(accepted_at[result_ctu], ctu_pair) &&
                res_data === expected_record(result_ctu, 0, ctu_pair)) begin
              found = 1'b1;
              break;
            end
          end
          if (!found) begin
            ctu_pair = 'x;
          end
        end
        expected = expected_record(result_ctu, result_index, ctu_pair);
        check(res_data === expected,
              $sformatf("CTU %0d record %0d is %h, expected %h", result_ctu, result_index,
                        res_data, expected));
        if (result_index == cu_count(result_ctu)) begin
          if (ctu_pair !== {8'h18, 12'h020}) begin
            changed_pairs++;
          end
          result_ctu++;
          result_index = 0;
        end else begin
          result_index++;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ready and valid outputs in reset
  // ------------------------------------------------------------------------

  logic rst_n_sampled = 1'b0;
  int   reset_violations = 0;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n_sampled) begin
      if (win_ready !== 1'b0 || src_ready !== 1'b0 || cmd_ready !== 1'b0 ||
          res_valid !== 1'b0) begin
        reset_violations++;
        $display("FAIL ready or valid high in reset at %0t", $realtime);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------------

  task automatic start_phase(input int count, input int commands);
    make_ctus(count);
    win_sent      = 0;
    src_sent      = 0;
    cmd_sent      = 0;
    cmd_limit     = commands;
    frees         = 0;
    searches      = 0;
    result_ctu    = 0;
    result_index  = 0;
    results_seen  = 0;
    scoreboard_on = 1'b1;
    drivers_on    = 1'b1;
  endtask

  task automatic wait_results(input int limit);
    int cycles;
    cycles = 0;
    while (result_ctu < ctu_count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(result_ctu == ctu_count,
          $sformatf("%0d of %0d CTUs finished", result_ctu, ctu_count));
  endtask

  task automatic stop_phase();
    drivers_on = 1'b0;
    @(negedge clk);
    win_valid = 1'b0;
    src_valid = 1'b0;
    cmd_valid = 1'b0;
    repeat (20) @(negedge clk);
    check(res_valid === 1'b0, "record left over");
    scoreboard_on = 1'b0;
  endtask

  int cycles;
  int low_cycles;
  int win_before;

  initial begin
    passed   = 0;
    failed   = 0;
    finished = 1'b0;
    repeat (16) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    begin_case("cmd_ready low until the configuration arrives");
    cycles = 0;
    while (u_dut.cfg_present !== 1'b1 && cycles < 200) begin
      check(cmd_ready === 1'b0, "cmd_ready high without the configuration");
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    check(cmd_ready === 1'b1, "cmd_ready low with the configuration present");
    end_case();

    begin_case("streams ahead of commands");
    start_phase(3, 0);
    win_gap = 10;
    src_gap = 30;
    repeat (3000) @(negedge clk);
    check(win_sent == 800 && src_sent == 512, $sformatf("loaded %0d window and %0d source words",
                                                        win_sent, src_sent));
    low_cycles = 0;
    repeat (200) begin
      @(negedge clk);
      low_cycles += (win_ready === 1'b0 && src_ready === 1'b0);
    end
    check(low_cycles == 200, "window or source ready with both sets loaded");
    cmd_limit = 3;
    wait_results(40000);
    stop_phase();
    end_case();

    begin_case("commands ahead of streams");
    start_phase(3, 3);
    win_gap = 100;
    src_gap = 100;
    repeat (200) @(negedge clk);
    check(cmd_sent == 2, $sformatf("%0d commands taken with no data", cmd_sent));
    check(cmd_ready === 1'b0, "cmd_ready high with two commands queued");
    win_gap = 0;
    src_gap = 0;
    wait_results(40000);
    stop_phase();
    end_case();

    begin_case("random traffic, back-pressure and configuration writes");
    start_phase(MAX_CTU, MAX_CTU);
    win_gap   = 20;
    src_gap   = 50;
    cmd_gap   = 60;
    res_stall = 60;
    fork
      wait_results(400000);
      begin
        while (result_ctu < ctu_count) begin
          repeat ($urandom_range(20, 400)) @(negedge ring_clk);
          if ($urandom_range(0, 1) == 0) begin
            ring_write(8'h00, 16'($urandom));
          end else begin
            ring_write(8'h01, 16'($urandom));
          end
        end
      end
    join
    check(results_seen > 4 * MAX_CTU, "too few records");
    check(changed_pairs > 0, "no CTU with a written configuration");
    check(both_post > 0 && search_and_post > 0, "sets never overlapped");
    $display("%0d CTUs with written configurations, %0d cycles with both sets in post, %0d with search beside the warp",
             changed_pairs, both_post, search_and_post);
    stop_phase();
    end_case();

    begin_case("reset in mid-traffic");
    start_phase(4, 4);
    win_gap   = 0;
    src_gap   = 0;
    cmd_gap   = 0;
    res_stall = 30;
    repeat ($urandom_range(1500, 4000)) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    drivers_on    = 1'b0;
    scoreboard_on = 1'b0;
    offer_all     = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    offer_all = 1'b0;
    cycles = 0;
    while (u_dut.cfg_present !== 1'b1 && cycles < 200) begin
      check(cmd_ready === 1'b0, "cmd_ready high without the configuration");
      check(res_valid === 1'b0, "record left after reset");
      @(negedge clk);
      cycles++;
    end
    start_phase(3, 3);
    wait_results(40000);
    stop_phase();
    check(reset_violations == 0, $sformatf("%0d ready or valid outputs high in reset",
                                           reset_violations));
    end_case();

    begin_case("ready and valid outputs around every reset edge");
    for (int offset = 0; offset < 6; offset++) begin
      start_phase(2, 2);
      repeat (300 + 97 * offset) @(negedge clk);
      rst_n = 1'b0;
      repeat (2 + offset) @(negedge clk);
      drivers_on    = 1'b0;
      scoreboard_on = 1'b0;
      offer_all     = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      offer_all = 1'b0;
      repeat (100) @(negedge clk);
    end
    check(reset_violations == 0, $sformatf("%0d ready or valid outputs high in reset",
                                           reset_violations));
    start_phase(2, 2);
    wait_results(40000);
    stop_phase();
    end_case();

    $display("input: %0d passed, %0d failed", passed, failed);
    finished = 1'b1;
  end


endmodule
