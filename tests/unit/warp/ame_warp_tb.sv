// ==========================================================================
// ame_warp_tb.sv
// Unit testbench of the warp against the model
// ==========================================================================

module ame_warp_tb;

  localparam int MAX_CTUS    = 16;
  localparam int MAX_QUEUE   = MAX_CTUS * 200;
  localparam int MAX_RECORDS = MAX_CTUS * 200;
  localparam int MAX_READS   = MAX_CTUS * 4608;
  localparam int TIMEOUT     = 400000;

  // --------------------------------------------------------------------------
  // Clock, reset, device
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;

  logic          cu_valid;
  logic          cu_ready;
  logic [100:0]  cu_word;
  logic [13:0]   ctx_pred_x;
  logic [13:0]   ctx_pred_y;
  logic [7:0]    ctx_mul;
  logic [7:0]    ctx_tag;
  logic          win_rd_en_even;
  logic [7:0]    win_rd_addr_even;
  logic          win_rd_en_odd;
  logic [7:0]    win_rd_addr_odd;
  logic          src_rd_en;
  logic [7:0]    src_rd_addr;
  logic [127:0]  win_rdata_even;
  logic [127:0]  win_rdata_odd;
  logic [127:0]  src_rdata;
  logic          rec_valid;
  logic [108:0]  rec_data;
  logic          rec_ready;
  logic          ctu_done;

  always #1 clk = ~clk;

  ame_warp u_dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .cu_last          (cu_word[100]),
    .cu_x             (cu_word[99:97]),
    .cu_y             (cu_word[96:94]),
    .cu_size_w        (cu_word[93:92]),
    .cu_size_h        (cu_word[91:90]),
    .cu_cpv0_x        (cu_word[89:72]),
    .cu_cpv0_y        (cu_word[71:54]),
    .cu_cpv1_x        (cu_word[53:36]),
    .cu_cpv1_y        (cu_word[35:18]),
    .cu_best_sad      (cu_word[17:0]),
    .ctx_pred_x       (ctx_pred_x),
    .ctx_pred_y       (ctx_pred_y),
    .ctx_mul          (ctx_mul),
    .ctx_tag          (ctx_tag),
    .win_rd_en_even   (win_rd_en_even),
    .win_rd_addr_even (win_rd_addr_even),
    .win_rd_en_odd    (win_rd_en_odd),
    .win_rd_addr_odd  (win_rd_addr_odd),
    .src_rd_en        (src_rd_en),
    .src_rd_addr      (src_rd_addr),
    .win_rdata_even   (win_rdata_even),
    .win_rdata_odd    (win_rdata_odd),
    .src_rdata        (src_rdata),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .ctu_done         (ctu_done)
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
    .wdata   (128'b0),
    .rdata   (win_rdata_even)
  );

  ame_sram_256x128 u_win_odd (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (win_rd_en_odd),
    .we      (1'b0),
    .addr    (win_rd_addr_odd),
    .wdata   (128'b0),
    .rdata   (win_rdata_odd)
  );

  ame_sram_256x128 u_src (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (src_rd_en),
    .we      (1'b0),
    .addr    (src_rd_addr),
    .wdata   (128'b0),
    .rdata   (src_rdata)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [31:0]  meta     [4];
  logic [43:0]  ctx_mem  [MAX_CTUS];
  logic [100:0] cu_mem   [MAX_QUEUE];
  logic [127:0] even_mem [MAX_CTUS * 240];
  logic [127:0] odd_mem  [MAX_CTUS * 240];
  logic [127:0] src_mem  [MAX_CTUS * 256];
  logic [108:0] exp_mem  [MAX_RECORDS];
  logic [15:0]  read_mem [MAX_READS];

  int ctu_count;
  int queue_count;
  int record_count;
  int read_count;
  int expected_reads;
  int gap;
  int stall;

  // The window macros hold the stored words of the model's images;
  // addresses from 240 on hold unknowns, so that a read beyond the window
  // shows in the sums.
  task automatic load_set(input int ctu);
    for (int a = 0; a < 256; a++) begin
      if (a < 240) begin
        u_win_even.u_macro.mem[a] = even_mem[240 * ctu + a];
        u_win_odd.u_macro.mem[a]  = odd_mem[240 * ctu + a];
      end else begin
        u_win_even.u_macro.mem[a] = 'x;
        u_win_odd.u_macro.mem[a]  = 'x;
      end
      u_src.u_macro.mem[a] = src_mem[256 * ctu + a];
    end
  endtask

  // --------------------------------------------------------------------------
  // Context of the set in post: it moves to the next CTU when the end
  // record has been taken
  // --------------------------------------------------------------------------

  int   current = 0;
  logic reload = 1'b0;

  assign {ctx_tag, ctx_mul, ctx_pred_y, ctx_pred_x} = ctx_mem[(current < ctu_count) ? current : 0];

  always @(posedge clk) begin
    if (rst) begin
      current <= 0;
    end else if (ctu_done) begin
      current <= current + 1;
    end
    reload <= !rst && ctu_done;
  end

  always @(negedge clk) begin
    if (reload && current < ctu_count) begin
      load_set(current);
    end
  end

  // --------------------------------------------------------------------------
  // CU queue with random gaps; an offered CU holds until it is taken
  // --------------------------------------------------------------------------

  int queue_ptr = 0;
  int queue_next;
  int feed_ctu = 0;
  int cycle = 0;
  int first_take [MAX_CTUS];
  int done_cycle [MAX_CTUS];
  int ctu_blocks [MAX_CTUS];

  assign cu_word = cu_mem[(queue_ptr < queue_count) ? queue_ptr : 0];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      cu_valid  <= 1'b0;
      queue_ptr <= 0;
      feed_ctu  = 0;
    end else begin
      queue_next = queue_ptr;
      if (cu_valid && cu_ready) begin
        if (first_take[feed_ctu] < 0) begin
          first_take[feed_ctu] = cycle;
        end
        if (cu_word[100]) begin
          feed_ctu = feed_ctu + 1;
        end
        queue_next = queue_ptr + 1;
      end
      queue_ptr <= queue_next;
      if (cu_valid && !cu_ready) begin
        cu_valid <= 1'b1;
      end else begin
        cu_valid <= (queue_next < queue_count) && ($urandom_range(99) >= gap);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ($urandom_range(99) >= stall);
    end
  end

  // --------------------------------------------------------------------------
  // Record and protocol checks
  // --------------------------------------------------------------------------

  int           passed = 0;
  int           failed = 0;
  int           received = 0;
  int           done_count = 0;
  logic         held = 1'b0;
  logic [108:0] held_data;
  logic         end_taken = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      received   = 0;
      done_count = 0;
      held       = 1'b0;
      end_taken  = 1'b0;
    end else begin
      if (held && !(rec_valid === 1'b1 && rec_data === held_data)) begin
        $display("ERROR cycle %0d: record changed or withdrawn while not taken", cycle);
        failed = failed + 1;
      end
      if (ctu_done !== end_taken) begin
        $display("ERROR cycle %0d: ctu_done %b, expected %b", cycle, ctu_done, end_taken);
        failed = failed + 1;
      end
      if (ctu_done === 1'b1) begin
        if (done_count < MAX_CTUS) begin
          done_cycle[done_count] = cycle;
        end
        done_count = done_count + 1;
      end
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        if (received >= record_count) begin
          $display("ERROR cycle %0d: record beyond the expected %0d: %h", cycle, record_count, rec_data);
          failed = failed + 1;
        end else if (rec_data !== exp_mem[received]) begin
          $display("ERROR cycle %0d: record %0d is %h, expected %h", cycle, received, rec_data, exp_mem[received]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        received = received + 1;
      end
      held      = (rec_valid === 1'b1) && (rec_ready !== 1'b1);
      held_data = rec_data;
      end_taken = (rec_valid === 1'b1) && (rec_ready === 1'b1) && (rec_data[108] === 1'b1);
    end
  end

  // reads stay inside the window and carry no unknowns, and source reads
  // since reset are counted for the end of the case
  int source_reads = 0;

  always @(posedge clk) begin
    if (rst) begin
      source_reads = 0;
    end else begin
      if (src_rd_en === 1'b1) begin
        source_reads = source_reads + 1;
      end
      if ($isunknown({win_rd_en_even, win_rd_en_odd, src_rd_en, cu_ready, rec_valid, ctu_done})) begin
        $display("ERROR cycle %0d: unknown on a control output", cycle);
        failed = failed + 1;
      end
      if (win_rd_en_even !== win_rd_en_odd) begin
        $display("ERROR cycle %0d: window banks read apart", cycle);
        failed = failed + 1;
      end
      if (win_rd_en_even === 1'b1 && !(win_rd_addr_even < 8'd240 && win_rd_addr_odd < 8'd240)) begin
        $display("ERROR cycle %0d: window read at %0d, %0d", cycle, win_rd_addr_even, win_rd_addr_odd);
        failed = failed + 1;
      end
      if (src_rd_en === 1'b1 && $isunknown(src_rd_addr)) begin
        $display("ERROR cycle %0d: source read at an unknown address", cycle);
        failed = failed + 1;
      end
    end
  end

  // Each block takes two window reads: rows y and y + 1 of stored word
  // floor(x / 13), then rows y + 2 and y + 3, six addresses on in both
  // macros. Every read is counted off the model's list of the case.
  int   read_balance [65536];
  int   window_reads = 0;
  bit   second_due = 1'b0;
  logic [7:0] first_even;
  logic [7:0] first_odd;
  int   ctu_reads [MAX_CTUS];
  int   first_read [MAX_CTUS];
  int   last_read [MAX_CTUS];

  always @(posedge clk) begin
    if (rst) begin
      window_reads = 0;
      second_due   = 1'b0;
    end else if (win_rd_en_even === 1'b1 && !$isunknown({win_rd_addr_even, win_rd_addr_odd})) begin
      window_reads = window_reads + 1;
      read_balance[{win_rd_addr_even, win_rd_addr_odd}]--;
      if (current < MAX_CTUS) begin
        ctu_reads[current]++;
        if (first_read[current] < 0) begin
          first_read[current] = cycle;
        end
        last_read[current] = cycle;
      end
      if (second_due && !(win_rd_addr_even == first_even + 8'd6 && win_rd_addr_odd == first_odd + 8'd6)) begin
        $display("ERROR cycle %0d: second read of a block at %0d, %0d after %0d, %0d", cycle,
                 win_rd_addr_even, win_rd_addr_odd, first_even, first_odd);
        failed = failed + 1;
      end
      second_due = !second_due;
      first_even = win_rd_addr_even;
      first_odd  = win_rd_addr_odd;
    end
  end

  // --------------------------------------------------------------------------
  // One case at one setting of gaps and back-pressure
  // --------------------------------------------------------------------------

  task automatic run_case(input string folder, input int gap_percent, input int stall_percent,
                          input bit report_figure);
    int start_cycle;
    int failed_before;
    int passed_before;
    int ctu;
    int wrong;
    int first_wrong;

    rst <= 1'b1;
    repeat (2) @(posedge clk);
    $readmemh({folder, "/meta.hex"}, meta);
    ctu_count    = meta[0];
    queue_count  = meta[1];
    record_count = meta[2];
    read_count   = meta[3];
    if (ctu_count < 1 || ctu_count > MAX_CTUS || queue_count > MAX_QUEUE || record_count > MAX_RECORDS ||
        read_count > MAX_READS) begin
      $fatal(1, "case %s does not fit the bench: %0d CTUs, %0d CUs, %0d records, %0d reads",
             folder, ctu_count, queue_count, record_count, read_count);
    end
    $readmemh({folder, "/ctx.hex"}, ctx_mem, 0, ctu_count - 1);
    $readmemh({folder, "/cu.hex"}, cu_mem, 0, queue_count - 1);
    $readmemh({folder, "/win_even.hex"}, even_mem, 0, 240 * ctu_count - 1);
    $readmemh({folder, "/win_odd.hex"}, odd_mem, 0, 240 * ctu_count - 1);
    $readmemh({folder, "/src.hex"}, src_mem, 0, 256 * ctu_count - 1);
    $readmemh({folder, "/exp.hex"}, exp_mem, 0, record_count - 1);
    if (read_count > 0) begin
      $readmemh({folder, "/reads.hex"}, read_mem, 0, read_count - 1);
    end
    load_set(0);

    // one source read for each subblock of every CU, sizes 8, 16 and 32
    // being codes 0 to 2
    expected_reads = 0;
    for (int k = 0; k < MAX_CTUS; k++) begin
      first_take[k] = -1;
      done_cycle[k] = -1;
      ctu_blocks[k] = 0;
      ctu_reads[k]  = 0;
      first_read[k] = -1;
      last_read[k]  = -1;
    end
    ctu = 0;
    for (int k = 0; k < queue_count; k++) begin
      if (cu_mem[k][100]) begin
        ctu++;
      end else begin
        expected_reads += (2 << cu_mem[k][93:92]) * (2 << cu_mem[k][91:90]);
        ctu_blocks[ctu] += (2 << cu_mem[k][93:92]) * (2 << cu_mem[k][91:90]);
      end
    end
    for (int a = 0; a < 65536; a++) begin
      read_balance[a] = 0;
    end
    for (int k = 0; k < read_count; k++) begin
      read_balance[read_mem[k]]++;
    end
    gap           = gap_percent;
    stall         = stall_percent;
    failed_before = failed;
    passed_before = passed;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    start_cycle = cycle;

    while (!(received >= record_count && done_count >= ctu_count) && cycle - start_cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (received < record_count || done_count != ctu_count) begin
      $display("ERROR: %0d of %0d records, %0d of %0d end pulses after %0d cycles",
               received, record_count, done_count, ctu_count, cycle - start_cycle);
      failed = failed + 1;
    end
    if (source_reads != expected_reads) begin
      $display("ERROR: %0d source reads since reset, expected %0d for the subblocks of the CUs",
               source_reads, expected_reads);
      failed = failed + 1;
    end

    // window reads: two a block, at the model's addresses
    if (window_reads != 2 * expected_reads || read_count != 2 * expected_reads) begin
      $display("ERROR: %0d window reads since reset and %0d in the case's list, expected two for each of %0d blocks",
               window_reads, read_count, expected_reads);
      failed = failed + 1;
    end
    wrong = 0;
    for (int a = 65535; a >= 0; a--) begin
      if (read_balance[a] != 0) begin
        wrong++;
        first_wrong = a;
      end
    end
    if (wrong != 0) begin
      $display("ERROR: %0d window address pairs read other than the model reads them, the first %0d, %0d with %0d reads missing",
               wrong, first_wrong[15:8], first_wrong[7:0], read_balance[first_wrong]);
      failed = failed + 1;
    end
    for (int k = 0; k < ctu_count; k++) begin
      if (ctu_reads[k] != 2 * ctu_blocks[k]) begin
        $display("ERROR: CTU %0d took %0d window reads for %0d blocks", k, ctu_reads[k], ctu_blocks[k]);
        failed = failed + 1;
      end
    end

    // With CUs offered in every cycle and records taken at once, a CTU
    // takes two read cycles a block and 20 of pipeline, counted from the
    // edge that takes its first CU to the edge that takes its end record.
    if (gap_percent == 0 && stall_percent == 0) begin
      for (int k = 0; k < ctu_count; k++) begin
        if (done_cycle[k] - first_take[k] > 2 * ctu_blocks[k] + 20) begin
          $display("ERROR: CTU %0d took %0d cycles for %0d blocks, the specification gives at most %0d, with reads from %0d to %0d",
                   k, done_cycle[k] - first_take[k], ctu_blocks[k], 2 * ctu_blocks[k] + 20,
                   first_read[k], last_read[k]);
          failed = failed + 1;
        end
      end
    end

    $display("%s gap %0d%% stall %0d%%: %0d records matched, %0d errors, %0d cycles",
             folder, gap_percent, stall_percent, passed - passed_before, failed - failed_before,
             cycle - start_cycle);
    if (report_figure) begin
      for (int k = 0; k < ctu_count; k++) begin
        $display("  CTU %0d: first CU taken at %0d, end record taken at %0d, %0d cycles since the previous end",
                 k, first_take[k], done_cycle[k],
                 (k > 0) ? done_cycle[k] - done_cycle[k - 1] : done_cycle[k] - first_take[k]);
        $display("  CTU %0d: %0d blocks, window reads %0d to %0d, %0d reads",
                 k, ctu_blocks[k], first_read[k], last_read[k], ctu_reads[k]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence: every case at each setting, or one case and setting from the
  // plusargs (+case=NAME, +gap=N, +stall=N)
  // --------------------------------------------------------------------------

  localparam int SETTINGS = 4;

  string vectors;
  string only_case;
  string case_names [5] = '{"full", "workload", "directed", "random", "layout"};
  int    gap_setting [SETTINGS] = '{0, 30, 5, 70};
  int    stall_setting [SETTINGS] = '{0, 30, 80, 10};
  int    figure_cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_warp/vectors";
    end
    if ($value$plusargs("case=%s", only_case)) begin
      if (!$value$plusargs("gap=%d", gap_setting[0])) begin
        gap_setting[0] = 0;
      end
      if (!$value$plusargs("stall=%d", stall_setting[0])) begin
        stall_setting[0] = 0;
      end
      run_case({vectors, "/", only_case}, gap_setting[0], stall_setting[0], 1'b1);
    end else begin
      for (int c = 0; c < 5; c++) begin
        for (int s = 0; s < SETTINGS; s++) begin
          run_case({vectors, "/", case_names[c]}, gap_setting[s], stall_setting[s], s == 0);
          // back-to-back full CTUs without gaps give the steady period
          if (c == 0 && s == 0) begin
            figure_cycles = done_cycle[ctu_count - 1] - done_cycle[ctu_count - 2];
          end
        end
      end
      $display("FIGURE warp_cycles_per_ctu %0d", figure_cycles);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "warp bench failed");
    end
    $finish;
  end

endmodule
