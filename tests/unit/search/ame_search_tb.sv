// ==========================================================================
// ame_search_tb.sv
// Unit testbench of the search against the model
// ==========================================================================

module ame_search_tb #(
  parameter int LANES = 16
);

  localparam int MAX_CASES = 16;
  localparam int TIMEOUT   = 10000;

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

  logic [15:0]   meta     [2];
  logic [127:0]  even_all [256*MAX_CASES];
  logic [127:0]  odd_all  [256*MAX_CASES];
  logic [127:0]  src_all  [256*MAX_CASES];
  logic [31:0]   fld_all  [256*MAX_CASES];
  logic [31:0]   expected [256];
  string         vectors;
  int            cases;

  task automatic load_case(input int index);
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

  int      passed = 0;
  int      failed = 0;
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
      if (win_rd_en_even && (win_rd_addr_even >= 8'd200 || $isunknown(win_rd_addr_even))) begin
        fail($sformatf("even window address %0h", win_rd_addr_even));
      end
      if (win_rd_en_odd && (win_rd_addr_odd >= 8'd200 || $isunknown(win_rd_addr_odd))) begin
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
          fail($sformatf("field %0h: got %08h, expected %08h", fld_wr_addr, fld_wr_data, expected[fld_wr_addr]));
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
  // Sequence
  // --------------------------------------------------------------------------

  task automatic begin_run();
    for (int a = 0; a < 256; a++) begin
      written[a]      = 1'b0;
      source_reads[a] = 0;
    end
    writes = 0;
    dones  = 0;
    in_run = 1'b1;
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
      fail($sformatf("case %0d: no done within %0d cycles", index, TIMEOUT));
    end
    if (report) begin
      $display("case %0d: %0d cycles from start to done", index, cycle - start_cycle + 1);
      if (index == 0) begin
        $display("FIGURE search_cycles %0d", cycle - start_cycle + 1);
      end
    end
  endtask

  // Every source word is read once in each of the 16 passes of its
  // subblock row, so a read that no lane takes shows here.
  task automatic check_case(input int index);
    int misread;
    int first_misread;

    repeat (4) @(negedge clk);
    in_run = 1'b0;
    if (writes == 256 && dones == 1) begin
      passed++;
    end else begin
      fail($sformatf("case %0d: %0d writes and %0d done pulses", index, writes, dones));
    end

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
      fail($sformatf("case %0d: %0d source words not read 16 times, the first %0h read %0d times",
                     index, misread, first_misread, source_reads[first_misread]));
    end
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
    check_case(2);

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
    check_case(0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "search bench failed");
    end
    $finish;
  end

endmodule
