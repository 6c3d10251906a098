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

  localparam logic [127:0] UNUSED_WORD = {8{16'hc3a5}};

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
  int win_limit = 1 << 30;
  int src_limit = 1 << 30;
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
      win_valid = (win_sent < 400 * ctu_count) && (win_sent < win_limit) && ($urandom_range(0, 99) >= win_gap);
      win_data  = win_valid ? window[win_sent / 400][win_sent % 400] : 'x;
      src_valid = (src_sent < 256 * ctu_count) && (src_sent < src_limit) && ($urandom_range(0, 99) >= src_gap);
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
  // Window writer monitors
  // ------------------------------------------------------------------------

  // W0 and W1 hold set 0's even and odd rows, W2 and W3 set 1's.
  logic [3:0]   macro_en;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_data [4];

  assign macro_en      = {u_dut.u_mem.u_w3.en, u_dut.u_mem.u_w2.en, u_dut.u_mem.u_w1.en, u_dut.u_mem.u_w0.en};
  assign macro_we      = {u_dut.u_mem.u_w3.we, u_dut.u_mem.u_w2.we, u_dut.u_mem.u_w1.we, u_dut.u_mem.u_w0.we};
  assign macro_addr[0] = u_dut.u_mem.u_w0.addr;
  assign macro_addr[1] = u_dut.u_mem.u_w1.addr;
  assign macro_addr[2] = u_dut.u_mem.u_w2.addr;
  assign macro_addr[3] = u_dut.u_mem.u_w3.addr;
  assign macro_data[0] = u_dut.u_mem.u_w0.wdata;
  assign macro_data[1] = u_dut.u_mem.u_w1.wdata;
  assign macro_data[2] = u_dut.u_mem.u_w2.wdata;
  assign macro_data[3] = u_dut.u_mem.u_w3.wdata;

  function automatic logic [127:0] macro_word(input int macro, input int address);
    case (macro)
      0:       return u_dut.u_mem.u_w0.u_macro.mem[address];
      1:       return u_dut.u_mem.u_w1.u_macro.mem[address];
      2:       return u_dut.u_mem.u_w2.u_macro.mem[address];
      default: return u_dut.u_mem.u_w3.u_macro.mem[address];
    endcase
  endfunction

  task automatic mark_unused(input logic [127:0] value);
    for (int address = 240; address < 256; address++) begin
      u_dut.u_mem.u_w0.u_macro.mem[address] = value;
      u_dut.u_mem.u_w1.u_macro.mem[address] = value;
      u_dut.u_mem.u_w2.u_macro.mem[address] = value;
      u_dut.u_mem.u_w3.u_macro.mem[address] = value;
    end
  endtask

  longint clk_cycle = 0;
  int     cycles;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Writes since the monitors restarted, after a reset: window n goes to
  // set n mod 2, row by row, words 0 to 5 of each row in turn.
  bit     write_check = 1'b0;
  int     writes_done;
  int     write_errors;
  longint last_write_at [MAX_CTU];

  always @(posedge clk) begin
    int n;
    int row;
    int word;
    int macro;
    int count;
    count = 0;
    for (int m = 0; m < 4; m++) begin
      if (macro_en[m] === 1'b1 && macro_we[m] === 1'b1) begin
        count++;
        if (write_check) begin
          n     = writes_done / 480;
          row   = (writes_done % 480) / 6;
          word  = writes_done % 6;
          macro = 2 * (n % 2) + row % 2;
          if (n >= ctu_count || m != macro || macro_addr[m] != 6 * (row / 2) + word ||
              macro_data[m] !== stored_word(n, row, word)) begin
            write_errors++;
            if (write_errors < 6) begin
              $display("FAIL window write %0d: W%0d address %0d data %h, expected window %0d row %0d word %0d at W%0d address %0d data %h at %0t",
                       writes_done, m, macro_addr[m], macro_data[m], n, row, word, macro,
                       6 * (row / 2) + word, (n < ctu_count) ? stored_word(n, row, word) : 'x, $realtime);
            end
          end
          if (writes_done % 480 == 479 && n < MAX_CTU) begin
            last_write_at[n] = clk_cycle;
          end
          writes_done++;
        end
      end
    end
    if (write_check && count > 1) begin
      write_errors++;
      $display("FAIL %0d window macros written in one cycle at %0t", count, $realtime);
    end
  end

  // win_ready is low in exactly the cycle after each row's fifth beat
  // while a window is partly taken. The edges that take each window's
  // first beat and that show its set loaded are kept.
  bit     ready_check = 1'b0;
  int     beats;
  bit     hold_due;
  int     ready_errors;
  int     writer_low [MAX_CTU];
  longint first_beat_at [MAX_CTU];
  longint last_beat_at [MAX_CTU];
  longint loaded_at [MAX_CTU];

  always @(posedge clk) begin
    int n;
    if (ready_check) begin
      n = beats / 400;
      if (hold_due) begin
        if (win_ready !== 1'b0) begin
          ready_errors++;
          if (ready_errors < 6) begin
            $display("FAIL win_ready %b in the cycle after beat %0d at %0t", win_ready, beats - 1, $realtime);
          end
        end else if ((beats - 1) / 400 < MAX_CTU) begin
          writer_low[(beats - 1) / 400]++;
        end
      end else if (beats % 400 != 0 && win_ready !== 1'b1) begin
        ready_errors++;
        if (ready_errors < 6) begin
          $display("FAIL win_ready %b before beat %0d at %0t", win_ready, beats, $realtime);
        end
      end
      hold_due = 1'b0;
      if (win_valid === 1'b1 && win_ready === 1'b1) begin
        if (beats % 400 == 0 && n < MAX_CTU) begin
          first_beat_at[n] = clk_cycle;
        end
        if (beats % 400 == 399 && n < MAX_CTU) begin
          last_beat_at[n] = clk_cycle;
        end
        hold_due = (beats % 5 == 4);
        beats++;
      end
      for (int k = 0; k < MAX_CTU && k < (beats + 399) / 400; k++) begin
        if (loaded_at[k] < 0 && last_beat_at[k] >= 0 && u_dut.u_input.state[k % 2] == 2'd1) begin
          loaded_at[k] = clk_cycle;
        end
      end
    end
  end

  task automatic restart_monitors();
    writes_done  = 0;
    write_errors = 0;
    beats        = 0;
    hold_due     = 1'b0;
    ready_errors = 0;
    for (int n = 0; n < MAX_CTU; n++) begin
      writer_low[n]    = 0;
      first_beat_at[n] = -1;
      last_beat_at[n]  = -1;
      loaded_at[n]     = -1;
      last_write_at[n] = -1;
    end
    write_check = 1'b1;
    ready_check = 1'b1;
  endtask

  // every stored word of window n in its set, and the unused addresses
  // left as marked
  task automatic check_stored(input int n, input logic [127:0] unused);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int row = 0; row < 80; row++) begin
      for (int word = 0; word < 6; word++) begin
        if (macro_word(2 * (n % 2) + row % 2, 6 * (row / 2) + word) !== stored_word(n, row, word)) begin
          wrong++;
          if (first < 0) begin
            first = 6 * row + word;
          end
        end
      end
    end
    check(wrong == 0, $sformatf("window %0d: %0d stored words wrong in set %0d, the first row %0d word %0d",
                                n, wrong, n % 2, first / 6, first % 6));
    for (int macro = 2 * (n % 2); macro < 2 * (n % 2) + 2; macro++) begin
      for (int address = 240; address < 256; address++) begin
        check(macro_word(macro, address) === unused,
              $sformatf("W%0d address %0d written", macro, address));
      end
    end
  endtask

  // Set ownership: a write reaches only a set that the input unit owns,
  // a read only one that the search or the warp owns.
  int owner_errors = 0;
  int warp_read_cycles;
  int load_beside_warp;

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (macro_en[m] === 1'b1) begin
        if (macro_we[m] === 1'b1 && u_dut.own_input[m / 2] !== 1'b1 ||
            macro_we[m] === 1'b0 && u_dut.own_search[m / 2] !== 1'b1 && u_dut.own_warp[m / 2] !== 1'b1) begin
          owner_errors++;
          $display("FAIL W%0d %s by no owner at %0t", m, macro_we[m] ? "written" : "read", $realtime);
        end
      end
    end
    if (u_dut.own_warp[0] === 1'b1 && macro_en[1:0] != 2'b00 && macro_we[1:0] == 2'b00) begin
      warp_read_cycles++;
      if (macro_en[3:2] != 2'b00 && macro_we[3:2] == 2'b11) begin
        load_beside_warp++;
      end
    end
  end

  // A clk reset from the port, four cycles long, with the drivers off.
  // finish_reset ends one that the caller has started.
  task automatic clk_reset();
    rst_n       = 1'b0;
    ready_check = 1'b0;
    @(negedge clk);
    finish_reset();
  endtask

  task automatic finish_reset();
    repeat (2) @(negedge clk);
    write_check   = 1'b0;
    drivers_on    = 1'b0;
    scoreboard_on = 1'b0;
    offer_all     = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    offer_all = 1'b0;
    win_valid = 1'b0;
    src_valid = 1'b0;
    cmd_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // windows, and their sources ahead of them, with no commands
  task automatic load_windows(input int count, input int gap_percent, input int limit);
    start_phase(count, 0);
    restart_monitors();
    win_gap = gap_percent;
    src_gap = gap_percent;
    cycles  = 0;
    while (writes_done < 480 * count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    repeat (8) @(negedge clk);
    check(writes_done == 480 * count, $sformatf("%0d window writes, expected %0d", writes_done, 480 * count));
  endtask

  // Returns at the falling edge after the rising edge that takes the beat
  // (counted from 0 since the monitors restarted).
  task automatic wait_beat(input int beat);
    while (beats <= beat) begin
      @(negedge clk);
    end
  endtask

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

    // window writer, back to back
    begin_case("window writer: stored words, banks and addresses of back-to-back windows");
    clk_reset();
    mark_unused(UNUSED_WORD);
    load_windows(2, 0, 3000);
    check(write_errors == 0, $sformatf("%0d window writes off the layout", write_errors));
    check_stored(0, UNUSED_WORD);
    check_stored(1, UNUSED_WORD);
    end_case();

    begin_case("window writer: win_ready low after each row's fifth beat, 480 cycles a window");
    check(ready_errors == 0, $sformatf("%0d cycles with win_ready off the rule", ready_errors));
    for (int n = 0; n < 2; n++) begin
      check(writer_low[n] == 80, $sformatf("window %0d: %0d cycles low from the writer", n, writer_low[n]));
      check(last_beat_at[n] - first_beat_at[n] + 2 == 480,
            $sformatf("window %0d: %0d cycles from the first beat to the low cycle after the last", n,
                      last_beat_at[n] - first_beat_at[n] + 2));
      check(loaded_at[n] - 1 - first_beat_at[n] == 481,
            $sformatf("window %0d: %0d cycles from the first beat to the set's first loaded cycle", n,
                      loaded_at[n] - 1 - first_beat_at[n]));
      check(last_write_at[n] == loaded_at[n] - 1,
            $sformatf("window %0d: the last word lands %0d cycles after the set is loaded", n,
                      last_write_at[n] - loaded_at[n] + 1));
    end
    $display("window 0: beats taken at edges %0d to %0d, last word written at %0d, set loaded at %0d; window 1's first beat at %0d",
             first_beat_at[0], last_beat_at[0], last_write_at[0], loaded_at[0] - 1, first_beat_at[1]);
    end_case();

    begin_case("window writer: next window into the other set behind row 79's last words");
    check(first_beat_at[1] == loaded_at[0],
          $sformatf("window 1's first beat taken %0d cycles after the end of set 0's first loaded cycle",
                    first_beat_at[1] - loaded_at[0]));
    check(write_errors == 0 && writes_done == 960, "window 0 or 1 not in its set");
    stop_phase();
    end_case();

    begin_case("window writer: beats with random gaps");
    clk_reset();
    mark_unused(UNUSED_WORD);
    load_windows(2, 40, 8000);
    check(write_errors == 0, $sformatf("%0d window writes off the layout", write_errors));
    check(ready_errors == 0, $sformatf("%0d cycles with win_ready off the rule", ready_errors));
    check(writer_low[0] == 80 && writer_low[1] == 80,
          $sformatf("%0d and %0d cycles low from the writer", writer_low[0], writer_low[1]));
    check_stored(0, UNUSED_WORD);
    check_stored(1, UNUSED_WORD);
    stop_phase();
    end_case();

    // rst_n while the second window loads into set 1: in the cycle that
    // writes a row's word 5, or in a cycle that the writer holds win_ready
    // low. The next window must go to set 0 from its first beat.
    for (int variant = 0; variant < 4; variant++) begin
      int row;
      bit word_five;
      word_five = (variant < 2);
      row       = (variant % 2 == 0) ? ((variant == 0) ? 37 : 20) : 79;
      begin_case($sformatf("window writer: rst_n in the cycle %s row %0d, next window into set 0",
                           word_five ? "that writes word 5 of" : "with win_ready low after", row));
      clk_reset();
      mark_unused(UNUSED_WORD);
      start_phase(2, 0);
      restart_monitors();
      win_gap = 0;
      src_gap = 0;
      if (word_five) begin
        wait_beat(400 + 5 * row + 4);
        @(negedge clk);
        rst_n       = 1'b0;
        ready_check = 1'b0;
        @(negedge clk);
        check(u_dut.rst === 1'b1 && u_dut.u_input.u_window.wr_en === 1'b1 &&
              u_dut.u_input.u_window.wr_set === 1'b1 && u_dut.u_input.u_window.wr_odd === 1'(row % 2) &&
              u_dut.u_input.u_window.wr_addr == 8'(6 * (row / 2) + 5),
              "the reset missed the cycle that writes word 5");
      end else begin
        wait_beat(400 + 5 * row + 3);
        rst_n = 1'b0;
        @(negedge clk);
        ready_check = 1'b0;
        check(u_dut.rst === 1'b1 && u_dut.u_input.u_window.form_hold === 1'b1 && beats == 400 + 5 * row + 5,
              "the reset missed the cycle that the writer holds win_ready low");
      end
      check(write_errors == 0, $sformatf("%0d window writes off the layout before the reset", write_errors));
      finish_reset();
      check(u_dut.u_input.state[0] == 2'd0 && u_dut.u_input.state[1] == 2'd0 && u_dut.u_input.load_set == 1'b0,
            "sets not free, or loading not at set 0, after the reset");
      load_windows(2, 0, 3000);
      check(write_errors == 0, $sformatf("%0d window writes off the layout after the reset", write_errors));
      check(ready_errors == 0, $sformatf("%0d cycles with win_ready off the rule", ready_errors));
      check_stored(0, UNUSED_WORD);
      check_stored(1, UNUSED_WORD);
      stop_phase();
      end_case();
    end

    // set 1 loads while the warp reads set 0
    begin_case("next window into the other set while the warp reads the current one");
    clk_reset();
    cycles = 0;
    while (u_dut.cfg_present !== 1'b1 && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    start_phase(2, 2);
    restart_monitors();
    win_limit        = 400;
    src_limit        = 256;
    warp_read_cycles = 0;
    load_beside_warp = 0;
    cycles           = 0;
    while (warp_read_cycles == 0 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(warp_read_cycles > 0, "the warp never read set 0");
    win_limit = 1 << 30;
    src_limit = 1 << 30;
    wait_results(40000);
    check(load_beside_warp > 0, "no window write into set 1 while the warp read set 0");
    check(owner_errors == 0, $sformatf("%0d window accesses by no owner", owner_errors));
    check(write_errors == 0 && writes_done == 960, $sformatf("%0d window writes off the layout", write_errors));
    check_stored(1, UNUSED_WORD);
    $display("%0d cycles with a warp read of set 0, %0d of them with a write into set 1",
             warp_read_cycles, load_beside_warp);
    stop_phase();
    end_case();

    $display("input: %0d passed, %0d failed", passed, failed);
    finished = 1'b1;
  end


endmodule
