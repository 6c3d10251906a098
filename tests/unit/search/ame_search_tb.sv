// ==========================================================================
// ame_search_tb.sv
// Unit testbench of the search against the model
// ==========================================================================

module ame_search_tb #(
  parameter int LANES = 16
);

  localparam int MAX_CASES = 16;
  localparam int TIMEOUT   = 10000;
  localparam int CYCLES    = (LANES == 12) ? 5653 : 4117;

  // --------------------------------------------------------------------------
  // Clock, reset, device
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;
  logic          start = 1'b0;
  logic          done;
  logic          win_rd_en_even;
  logic [7:0]    win_rd_addr_even;
  logic          win_rd_en_odd;
  logic [7:0]    win_rd_addr_odd;
  logic          src_rd_en;
  logic [7:0]    src_rd_addr;
  logic [127:0]  win_rdata_even;
  logic [127:0]  win_rdata_odd;
  logic [127:0]  src_rdata;
  logic          fld_wr_en;
  logic [7:0]    fld_wr_addr;
  logic [31:0]   fld_wr_data;

  always #1 clk = ~clk;

  ame_search #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .done             (done),
    .win_rd_en_even   (win_rd_en_even),
    .win_rd_addr_even (win_rd_addr_even),
    .win_rd_en_odd    (win_rd_en_odd),
    .win_rd_addr_odd  (win_rd_addr_odd),
    .src_rd_en        (src_rd_en),
    .src_rd_addr      (src_rd_addr),
    .win_rdata_even   (win_rdata_even),
    .win_rdata_odd    (win_rdata_odd),
    .src_rdata        (src_rdata),
    .fld_wr_en        (fld_wr_en),
    .fld_wr_addr      (fld_wr_addr),
    .fld_wr_data      (fld_wr_data)
  );

  // --------------------------------------------------------------------------
  // Memories through the SRAM wrappers
  // --------------------------------------------------------------------------

  ame_sram_256x128 u_win_even (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (win_rd_en_even),
    .we      (1'b0),
    .addr    (win_rd_addr_even),
    .wdata   (128'd0),
    .rdata   (win_rdata_even)
  );

  ame_sram_256x128 u_win_odd (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (win_rd_en_odd),
    .we      (1'b0),
    .addr    (win_rd_addr_odd),
    .wdata   (128'd0),
    .rdata   (win_rdata_odd)
  );

  ame_sram_256x128 u_src (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (src_rd_en),
    .we      (1'b0),
    .addr    (src_rd_addr),
    .wdata   (128'd0),
    .rdata   (src_rdata)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  int            passed = 0;
  int            failed = 0;
  logic [15:0]   meta     [2];
  logic [127:0]  even_all [256*MAX_CASES];
  logic [127:0]  odd_all  [256*MAX_CASES];
  logic [127:0]  src_all  [256*MAX_CASES];
  logic [31:0]   fld_all  [256*MAX_CASES];
  logic [31:0]   expected [256];
  string         vectors;
  string         names [MAX_CASES];
  string         case_name = "reset";
  int            case_start_failed;
  int            cases;

  task automatic read_names();
    int    file;
    string line;
    for (int index = 0; index < MAX_CASES; index++) begin
      names[index] = $sformatf("case %0d", index);
    end
    file = $fopen({vectors, "/names.txt"}, "r");
    if (file == 0) begin
      return;
    end
    for (int index = 0; index < MAX_CASES && !$feof(file); index++) begin
      if ($fgets(line, file) > 0) begin
        names[index] = line.substr(0, line.len() - 2);
      end
    end
    $fclose(file);
  endtask

  task automatic load_case(input int index);
    case_name         = names[index];
    case_start_failed = failed;
    for (int a = 0; a < 256; a++) begin
      u_win_even.u_macro.mem[a] = even_all[256*index + a];
      u_win_odd.u_macro.mem[a]  = odd_all[256*index + a];
      u_src.u_macro.mem[a]      = src_all[256*index + a];
      expected[a]               = fld_all[256*index + a];
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int      writes = 0;
  int      dones = 0;
  longint  cycle = 0;
  bit      written [256];
  int      source_reads [256];
  bit      in_run = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if ($isunknown({done, fld_wr_en, win_rd_en_even, win_rd_en_odd, src_rd_en})) begin
        fail("control output unknown");
      end
      if (win_rd_en_even && (win_rd_addr_even >= 8'd240 || $isunknown(win_rd_addr_even))) begin
        fail($sformatf("even window address %0h", win_rd_addr_even));
      end
      if (win_rd_en_odd && (win_rd_addr_odd >= 8'd240 || $isunknown(win_rd_addr_odd))) begin
        fail($sformatf("odd window address %0h", win_rd_addr_odd));
      end
      if (src_rd_en && $isunknown(src_rd_addr)) begin
        fail("source address unknown");
      end
      if (src_rd_en === 1'b1) begin
        if (!in_run) begin
          fail($sformatf("source read at %0h outside a search", src_rd_addr));
        end else if (!$isunknown(src_rd_addr)) begin
          source_reads[src_rd_addr]++;
        end
      end
      if (fld_wr_en === 1'b1) begin
        writes++;
        if (!in_run) begin
          fail($sformatf("field write to %0h outside a search", fld_wr_addr));
        end else if ($isunknown(fld_wr_addr)) begin
          fail("field address unknown");
        end else if (written[fld_wr_addr]) begin
          fail($sformatf("field address %0h written twice", fld_wr_addr));
        end else if (fld_wr_data !== expected[fld_wr_addr]) begin
          fail($sformatf("%s: field %0h: got %08h, expected %08h", case_name, fld_wr_addr, fld_wr_data,
                         expected[fld_wr_addr]));
        end else begin
          written[fld_wr_addr] = 1'b1;
          passed++;
        end
      end
      if (done === 1'b1) begin
        dones++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window read plan
  // --------------------------------------------------------------------------

  // A search's first window read is the read ahead of pass 0's second rows,
  // in slot 12 of the partial pass (phase 5 at 16 lanes), and every later
  // read stands at a fixed slot from it.
  localparam int PERIOD     = (LANES == 12) ? 22 : 16;
  localparam int FIRST_SLOT = (LANES == 12) ? 12 : 5;

  // reads of one macro by slot at 12 lanes: row (0 first, 1 second) and
  // stored word, -1 where the slot has no read
  int plan_row  [22] = '{1, -1, -1, -1, 0, -1, 1, -1, -1, -1, 0, 1,
                         1,  0,  1,  0, 1, -1, 0, -1, -1,  0};
  int plan_word [22] = '{3, -1, -1, -1, 4, -1, 4, -1, -1, -1, 5, 5,
                         1,  1,  2,  0, 0, -1, 2, -1, -1,  3};

  bit     plan_armed = 0;
  bit     plan_on = 0;
  longint plan_anchor;
  int     plan_reads [2];
  int     hits [2][256];
  int     expected_hits [2][256];

  // Rows 4 by + dy + 8 to + 3 of pass 16 by + dy + 8; the macro of parity
  // odd holds two of them, the lower one first.
  function automatic int pass_row(input int pass, input int odd, input int row);
    int top;
    top = 4 * (pass / 16) + pass % 16;
    return top + ((top % 2 == odd) ? 0 : 1) + 2 * row;
  endfunction

  function automatic int row_address(input int row, input int word);
    return 6 * (row / 2) + word;
  endfunction

  // Each pass reads every stored word of its four rows once.
  task automatic count_plan();
    for (int odd = 0; odd < 2; odd++) begin
      for (int a = 0; a < 256; a++) begin
        expected_hits[odd][a] = 0;
      end
    end
    for (int pass = 0; pass < 256; pass++) begin
      for (int odd = 0; odd < 2; odd++) begin
        for (int row = 0; row < 2; row++) begin
          for (int word = 0; word < 6; word++) begin
            expected_hits[odd][row_address(pass_row(pass, odd, row), word)]++;
          end
        end
      end
    end
  endtask

  task automatic check_read(input longint position, input bit even_read, input bit odd_read);
    int  pass;
    int  slot;
    int  target;
    bit  due;
    bit  found;
    slot = int'(position % PERIOD);
    pass = int'(position / PERIOD) - 1;

    if (LANES == 12) begin
      target = pass + ((slot >= 12) ? 1 : 0);
      due    = plan_row[slot] >= 0 && target >= 0 && target < 256;
      if (even_read !== due || odd_read !== due) begin
        fail($sformatf("%s: slot %0d of pass %0d: reads %b%b, the plan has %0d", case_name, slot, pass,
                       even_read, odd_read, due));
      end else if (due) begin
        if (win_rd_addr_even != row_address(pass_row(target, 0, plan_row[slot]), plan_word[slot])) begin
          fail($sformatf("%s: slot %0d of pass %0d: even address %0d, the plan has row %0d word %0d",
                         case_name, slot, pass, win_rd_addr_even, pass_row(target, 0, plan_row[slot]),
                         plan_word[slot]));
        end
        if (win_rd_addr_odd != row_address(pass_row(target, 1, plan_row[slot]), plan_word[slot])) begin
          fail($sformatf("%s: slot %0d of pass %0d: odd address %0d, the plan has row %0d word %0d",
                         case_name, slot, pass, win_rd_addr_odd, pass_row(target, 1, plan_row[slot]),
                         plan_word[slot]));
        end
      end
    end else if (even_read || odd_read) begin
      // The specification gives no slot table at 16 lanes: the pair must
      // read one stored word of the same row of the current or next pass.
      found = 1'b0;
      for (int next = 0; next < 2; next++) begin
        target = pass + next;
        for (int row = 0; row < 2; row++) begin
          for (int word = 0; word < 6; word++) begin
            if (target >= 0 && target < 256 && even_read && odd_read &&
                win_rd_addr_even == row_address(pass_row(target, 0, row), word) &&
                win_rd_addr_odd == row_address(pass_row(target, 1, row), word)) begin
              found = 1'b1;
            end
          end
        end
      end
      if (!found) begin
        fail($sformatf("%s: phase %0d of pass %0d: reads %b%b at %0d and %0d, no word of its rows",
                       case_name, slot, pass, even_read, odd_read, win_rd_addr_even, win_rd_addr_odd));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && in_run) begin
      if (plan_armed && !plan_on && (win_rd_en_even === 1'b1 || win_rd_en_odd === 1'b1)) begin
        plan_on     = 1'b1;
        plan_anchor = cycle;
      end
      if (plan_on) begin
        check_read(FIRST_SLOT + cycle - plan_anchor, win_rd_en_even === 1'b1, win_rd_en_odd === 1'b1);
      end
      if (win_rd_en_even === 1'b1 && !$isunknown(win_rd_addr_even)) begin
        plan_reads[0]++;
        hits[0][win_rd_addr_even]++;
      end
      if (win_rd_en_odd === 1'b1 && !$isunknown(win_rd_addr_odd)) begin
        plan_reads[1]++;
        hits[1][win_rd_addr_odd]++;
      end
    end
  end

  // Twelve reads of each macro a pass, and each address as often as the
  // passes that hold its row.
  task automatic check_plan(input int index);
    int wrong;
    int first_odd;
    int first_address;
    wrong = 0;
    for (int odd = 1; odd >= 0; odd--) begin
      for (int a = 255; a >= 0; a--) begin
        if (hits[odd][a] != expected_hits[odd][a]) begin
          wrong++;
          first_odd     = odd;
          first_address = a;
        end
      end
    end
    if (plan_reads[0] == 12 * 256 && plan_reads[1] == 12 * 256 && wrong == 0) begin
      passed++;
    end else if (wrong == 0) begin
      fail($sformatf("%s: %0d even and %0d odd window reads, expected %0d each", names[index],
                     plan_reads[0], plan_reads[1], 12 * 256));
    end else begin
      fail($sformatf("%s: %0d window addresses read a wrong number of times, the first %s %0d read %0d times, expected %0d",
                     names[index], wrong, first_odd ? "odd" : "even", first_address,
                     hits[first_odd][first_address], expected_hits[first_odd][first_address]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic begin_run();
    for (int a = 0; a < 256; a++) begin
      written[a]      = 1'b0;
      source_reads[a] = 0;
      hits[0][a]      = 0;
      hits[1][a]      = 0;
    end
    writes        = 0;
    dones         = 0;
    plan_reads[0] = 0;
    plan_reads[1] = 0;
    plan_armed    = 1'b1;
    plan_on       = 1'b0;
    in_run        = 1'b1;
  endtask

  // Start at the next edge, and return after it.
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    begin_run();
  endtask

  // Wait for done and check the run. The figure counts the edges from the
  // one that takes start to the one that takes done.
  task automatic finish_case(input int index, input bit report);
    longint start_cycle;
    int     count;

    start_cycle = cycle;
    count = 0;
    while (done !== 1'b1 && count < TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    if (done !== 1'b1) begin
      fail($sformatf("%s: no done within %0d cycles", names[index], TIMEOUT));
    end else if (cycle - start_cycle + 1 != CYCLES) begin
      fail($sformatf("%s: %0d cycles from start to done, the specification gives %0d", names[index],
                     cycle - start_cycle + 1, CYCLES));
    end else begin
      passed++;
    end
    if (report) begin
      $display("case %0d (%s): %0d cycles from start to done", index, names[index], cycle - start_cycle + 1);
      if (index == 0) begin
        $display("FIGURE search_cycles %0d", cycle - start_cycle + 1);
      end
    end
  endtask

  // Every source word is read once in each of the 16 passes of its
  // subblock row, so a read that no lane takes shows here.
  task automatic check_case(input int index, input string run = "");
    int misread;
    int first_misread;

    repeat (4) @(negedge clk);
    in_run = 1'b0;
    if (writes == 256 && dones == 1) begin
      passed++;
    end else begin
      fail($sformatf("%s: %0d writes and %0d done pulses", names[index], writes, dones));
    end
    check_plan(index);

    misread = 0;
    first_misread = 0;
    for (int a = 255; a >= 0; a--) begin
      if (source_reads[a] != 16) begin
        misread++;
        first_misread = a;
      end
    end
    if (misread == 0) begin
      passed++;
    end else begin
      fail($sformatf("%s: %0d source words not read 16 times, the first %0h read %0d times",
                     names[index], misread, first_misread, source_reads[first_misread]));
    end
    $display("%s %s%s at %0d lanes", (failed == case_start_failed) ? "PASS" : "FAIL", names[index], run, LANES);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_search/vectors";
    end
    $readmemh({vectors, "/meta.hex"}, meta);
    cases = int'(meta[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("FAIL: %0d cases in %s", cases, vectors);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $readmemh({vectors, "/win_even.hex"}, even_all);
    $readmemh({vectors, "/win_odd.hex"}, odd_all);
    $readmemh({vectors, "/src.hex"}, src_all);
    $readmemh({vectors, "/fld.hex"}, fld_all);
    read_names();
    count_plan();

    $display("search bench at %0d lanes", LANES);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // every case, with idle cycles between
    for (int index = 0; index < cases; index++) begin
      load_case(index);
      pulse_start();
      finish_case(index, 1'b1);
      check_case(index);
      repeat (index % 3) @(negedge clk);
    end

    // start in the cycle of done
    load_case(1);
    pulse_start();
    while (!(fld_wr_en === 1'b1 && fld_wr_addr == 8'hff)) @(negedge clk);
    @(negedge clk);
    if (done !== 1'b1) begin
      fail("no done after the last field write");
    end
    if (writes == 256) begin
      passed++;
    end else begin
      fail($sformatf("back-to-back first case: %0d writes", writes));
    end
    load_case(2);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    begin_run();
    finish_case(2, 1'b0);
    check_case(2, ", started in the cycle of done");

    // reset in mid-search, then a whole search
    load_case(3);
    pulse_start();
    repeat (1500) @(negedge clk);
    rst = 1'b1;
    in_run = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    load_case(0);
    pulse_start();
    finish_case(0, 1'b0);
    check_case(0, ", after a reset in mid-search");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "search bench failed");
    end
    $finish;
  end

endmodule
