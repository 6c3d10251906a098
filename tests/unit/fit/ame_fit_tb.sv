// ==========================================================================
// ame_fit_tb.sv
// Fit unit bench against reference-model vectors
// ==========================================================================

module ame_fit_tb;

  localparam int MAX_CTUS   = 64;
  localparam int QUEUE_BITS = 101;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0]           meta [2];
  logic [15:0]           count_mem [MAX_CTUS];
  logic [49:0]           context_mem [MAX_CTUS];
  logic [31:0]           field_mem [MAX_CTUS * 256];
  logic [QUEUE_BITS-1:0] expected_mem [MAX_CTUS * 197];
  string                 dir;
  int                    ctus;
  int                    ready_percent;
  int                    max_ctu_cycles;
  bit                    limit_given;

  // --------------------------------------------------------------------------
  // Clock, reset and unit
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [13:0] ctx_pred_x = '0;
  logic [13:0] ctx_pred_y = '0;
  logic [4:0]  ctx_valid_w = '0;
  logic [4:0]  ctx_valid_h = '0;
  logic [11:0] ctx_thr = '0;
  logic        busy;
  logic        fld_rd_en;
  logic [7:0]  fld_rd_addr;
  logic [31:0] fld_rdata;
  logic        cu_valid;
  logic        cu_ready = 1'b0;
  logic        cu_last;
  logic [2:0]  cu_x;
  logic [2:0]  cu_y;
  logic [1:0]  cu_size_w;
  logic [1:0]  cu_size_h;
  logic [17:0] cu_cpv0_x;
  logic [17:0] cu_cpv0_y;
  logic [17:0] cu_cpv1_x;
  logic [17:0] cu_cpv1_y;
  logic [17:0] cu_best_sad;

  always #5 clk = ~clk;

  ame_fit dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .start       (start),
    .ctx_tag     (8'h00),
    .ctx_pred_x  (ctx_pred_x),
    .ctx_pred_y  (ctx_pred_y),
    .ctx_valid_w (ctx_valid_w),
    .ctx_valid_h (ctx_valid_h),
    .ctx_thr     (ctx_thr),
    .busy        (busy),
    .fld_rd_en   (fld_rd_en),
    .fld_rd_addr (fld_rd_addr),
    .fld_rdata   (fld_rdata),
    .cu_valid    (cu_valid),
    .cu_ready    (cu_ready),
    .cu_last     (cu_last),
    .cu_x        (cu_x),
    .cu_y        (cu_y),
    .cu_size_w   (cu_size_w),
    .cu_size_h   (cu_size_h),
    .cu_cpv0_x   (cu_cpv0_x),
    .cu_cpv0_y   (cu_cpv0_y),
    .cu_cpv1_x   (cu_cpv1_x),
    .cu_cpv1_y   (cu_cpv1_y),
    .cu_best_sad (cu_best_sad)
  );

  // --------------------------------------------------------------------------
  // Field SRAMs, one a buffer set
  // --------------------------------------------------------------------------

  logic [1:0]       set_en;
  logic [1:0]       set_we;
  logic [1:0][7:0]  set_addr;
  logic [1:0][31:0] set_rdata;
  logic             fit_set = 1'b0;
  logic             write_active = 1'b0;
  logic             write_set = 1'b0;
  logic [7:0]       write_addr = '0;
  logic [31:0]      write_data = '0;

  for (genvar s = 0; s < 2; s++) begin : g_set
    assign set_en[s]   = (write_active && (write_set == 1'(s))) ||
                         (fld_rd_en && (fit_set == 1'(s)));
    assign set_we[s]   = write_active && (write_set == 1'(s));
    assign set_addr[s] = set_we[s] ? write_addr : fld_rd_addr;

    ame_sram_256x32 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (1'b0),
      .en      (set_en[s]),
      .we      (set_we[s]),
      .addr    (set_addr[s]),
      .wdata   (write_data),
      .rdata   (set_rdata[s])
    );

    always @(posedge clk) begin
      if (!rst && fld_rd_en && (fit_set == 1'(s)) && set_we[s]) begin
        $error("field set %0d written while the unit reads it", s);
      end
    end
  end

  assign fld_rdata = set_rdata[fit_set];

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int   cycle = 0;
  int   written = 0;
  int   started = 0;
  int   finished = 0;
  int   start_cycle [MAX_CTUS];
  int   ctu_cycles [MAX_CTUS];
  logic busy_q = 1'b0;
  int   end_pushed = 0;
  int   busy_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", dir) && !$value$plusargs("dir=%s", dir)) begin
      dir = "build/unit_fit/vectors";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    limit_given = $value$plusargs("max_ctu_cycles=%d", max_ctu_cycles);
    $readmemh({dir, "/meta.hex"}, meta);
    $readmemh({dir, "/count.hex"}, count_mem);
    $readmemh({dir, "/context.hex"}, context_mem);
    $readmemh({dir, "/field.hex"}, field_mem);
    $readmemh({dir, "/expected.hex"}, expected_mem);
    ctus = int'(meta[0]);
    if (ctus < 1 || ctus > MAX_CTUS) begin
      $fatal(1, "bad CTU count %0d in %s", ctus, dir);
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;
  end

  // field writer: CTU k goes to set k mod 2 once CTU k - 2 has finished
  initial begin
    @(negedge rst);
    for (int k = 0; k < ctus; k++) begin
      while (k >= 2 && finished < k - 1) begin
        @(posedge clk);
      end
      for (int a = 0; a < 256; a++) begin
        @(negedge clk);
        write_active <= 1'b1;
        write_set    <= 1'(k % 2);
        write_addr   <= 8'(a);
        write_data   <= field_mem[256 * k + a];
      end
      @(negedge clk);
      write_active <= 1'b0;
      written = k + 1;
    end
  end

  // starts, back to back as soon as the field is in place and busy is low
  initial begin
    @(negedge rst);
    for (int k = 0; k < ctus; k++) begin
      @(negedge clk);
      while (written <= k || finished < k || busy) begin
        @(negedge clk);
      end
      fit_set     <= 1'(k % 2);
      start       <= 1'b1;
      ctx_pred_x  <= context_mem[k][13:0];
      ctx_pred_y  <= context_mem[k][27:14];
      ctx_valid_w <= context_mem[k][32:28];
      ctx_valid_h <= context_mem[k][37:33];
      ctx_thr     <= context_mem[k][49:38];
      start_cycle[k] = cycle;
      started = k + 1;
      @(negedge clk);
      start <= 1'b0;
      if (!busy) begin
        $display("BUSY did not rise with the start of CTU %0d", k);
        busy_errors = busy_errors + 1;
      end
    end
  end

  // busy falls once per CTU, right after its end marker enters the queue
  always @(posedge clk) begin
    busy_q <= busy;
    if (!rst && dut.end_push) begin
      end_pushed = end_pushed + 1;
    end
    if (busy_q && !busy) begin
      if (end_pushed != finished + 1) begin
        $display("BUSY fell with %0d end markers queued for CTU %0d", end_pushed, finished);
        busy_errors = busy_errors + 1;
      end
      ctu_cycles[finished] = cycle - start_cycle[finished];
      finished = finished + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Forced pass/fail pattern
  // --------------------------------------------------------------------------

  // +pattern=FILE holds one code per CU in record order, 196 a CTU: 0 pass,
  // 1 fail after pass 1, 3 fail after pass 3. The code replaces the model's
  // result, so that the timing of any outcome can be measured on the RTL.
  // The queue words then no longer follow the vectors and are not checked.
  localparam int CTU_CUS = 196;

  logic [1:0] pattern_mem [MAX_CTUS * CTU_CUS];
  string      pattern_file;
  bit         forcing = 1'b0;
  int         unchecked = 0;
  int         pattern_errors = 0;
  int         ctu_serial = -1;
  int         cu_serial = 0;
  int         ctx_cu [4] = '{default: 0};
  logic [1:0] ctx_code;
  logic       forced_fail;

  initial begin
    if ($value$plusargs("pattern=%s", pattern_file)) begin
      forcing = 1'b1;
      $readmemh(pattern_file, pattern_mem);
      @(negedge rst);
      for (int i = 0; i < CTU_CUS * ctus; i++) begin
        if ($isunknown(pattern_mem[i]) || (pattern_mem[i] == 2'd2)) begin
          $fatal(1, "pattern %s: bad or missing code at CU %0d", pattern_file, i);
        end
      end
      $display("PATTERN %s forces the pass/fail result, queue entries are not checked",
               pattern_file);
    end
  end

  // CU serial number of each context, counted from the accept
  always @(posedge clk) begin
    if (!rst && dut.accept) begin
      if (forcing && (ctu_serial >= 0) && (cu_serial != CTU_CUS)) begin
        $display("PATTERN CTU %0d allocated %0d CUs", ctu_serial, cu_serial);
        pattern_errors = pattern_errors + 1;
      end
      ctu_serial = ctu_serial + 1;
      cu_serial  = 0;
    end
    if (!rst && dut.u_sched.alloc_fire) begin
      ctx_cu[dut.u_sched.alloc_ptr] = CTU_CUS * ctu_serial + cu_serial;
      cu_serial = cu_serial + 1;
    end
  end

  // Context states 2 and 6 are the waits for the model after pass 1 and
  // pass 3 (CTX_WAIT1, CTX_WAIT3 of the scheduler).
  assign ctx_code    = pattern_mem[ctx_cu[dut.u_sched.mdl_ctx]];
  assign forced_fail = ((ctx_code == 2'd1) && (dut.u_sched.ctx_state[dut.u_sched.mdl_ctx] == 3'd2)) ||
                       ((ctx_code == 2'd3) && (dut.u_sched.ctx_state[dut.u_sched.mdl_ctx] == 3'd6));

  initial begin
    #1;
    if (forcing) begin
      force dut.mdl_fail = forced_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Queue check
  // --------------------------------------------------------------------------

  int                    taken = 0;
  int                    passed = 0;
  int                    failed = 0;
  int                    ctu_index = 0;
  logic [QUEUE_BITS-1:0] observed;

  assign observed = {cu_last, cu_x, cu_y, cu_size_w, cu_size_h,
                     cu_cpv0_x, cu_cpv0_y, cu_cpv1_x, cu_cpv1_y, cu_best_sad};

  // Stimulus changes at the falling edge, so that gated registers in a
  // two-state simulator never see it at the rising edge.
  always @(negedge clk) begin
    cu_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst && cu_valid && cu_ready) begin
      if (forcing) begin
        unchecked <= unchecked + 1;
      end else if (taken >= int'(meta[1])) begin
        failed <= failed + 1;
        $display("MISMATCH entry %0d beyond the expected %0d", taken, meta[1]);
      end else if (observed !== expected_mem[taken]) begin
        failed <= failed + 1;
        $display("MISMATCH CTU %0d entry %0d: got %h expected %h", ctu_index, taken,
                 observed, expected_mem[taken]);
      end else begin
        passed <= passed + 1;
      end
      if (cu_last) begin
        ctu_index <= ctu_index + 1;
      end
      taken <= taken + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Refit loop: last pass-1 address register to the residual lanes
  // --------------------------------------------------------------------------

  int loop_start [4];
  int loop_max = 0;
  int loop_count = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_sched.iss_valid) begin
      if ((dut.u_sched.iss_pass == 2'd1) && dut.u_sched.iss_last) begin
        loop_start[dut.u_sched.iss_ctx] = cycle;
      end
      if ((dut.u_sched.iss_pass == 2'd2) && (dut.u_sched.iss_step == 5'd0)) begin
        loop_count = loop_count + 1;
        if (cycle - loop_start[dut.u_sched.iss_ctx] + 1 > loop_max) begin
          loop_max = cycle - loop_start[dut.u_sched.iss_ctx] + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of test
  // --------------------------------------------------------------------------

  initial begin
    int limit;
    int worst;
    longint total;
    @(negedge rst);
    limit = 12000 * ctus + 2000;
    while ((finished < ctus || (!forcing && (taken < int'(meta[1])))) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      $display("TIMEOUT after %0d cycles: %0d of %0d CTUs, %0d of %0d entries",
               cycle, finished, ctus, taken, meta[1]);
      failed = failed + 1;
    end
    if (cu_valid) begin
      $display("UNEXPECTED entry left in the queue");
      failed = failed + 1;
    end
    failed = failed + busy_errors + pattern_errors;
    worst = 0;
    total = 0;
    for (int k = 0; k < finished; k++) begin
      $display("CTU %0d cycles %0d", k, ctu_cycles[k]);
      total = total + longint'(ctu_cycles[k]);
      if (ctu_cycles[k] > worst) begin
        worst = ctu_cycles[k];
      end
      if (limit_given && (ctu_cycles[k] > max_ctu_cycles)) begin
        $display("LIMIT CTU %0d took %0d cycles, above +max_ctu_cycles=%0d", k, ctu_cycles[k],
                 max_ctu_cycles);
        failed = failed + 1;
      end
    end
    $display("FIGURE cycles_per_ctu_max %0d", worst);
    $display("FIGURE cycles_per_ctu_mean %0d", (finished > 0) ? int'(total / longint'(finished)) : 0);
    $display("FIGURE refit_loop_cycles %0d", loop_max);
    $display("FIGURE refit_loops %0d", loop_count);
    if (forcing && (cu_serial != CTU_CUS)) begin
      $display("PATTERN CTU %0d allocated %0d CUs", ctu_serial, cu_serial);
      failed = failed + 1;
    end
    if (forcing) begin
      $display("PATTERN %0d CTUs timed, %0d entries not checked", finished, unchecked);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || (!forcing && (passed == 0)) || (forcing && (finished == 0))) begin
      $fatal(1, "fit unit bench failed");
    end
    $finish;
  end

endmodule
