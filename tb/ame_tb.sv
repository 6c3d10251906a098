// ==========================================================================
// ame_tb.sv
// Self-checking top-level testbench of the motion estimator
// ==========================================================================

module ame_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ame_tb_pkg::*;

  // ========================================================================
  // Clocks
  // ========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  real clk_period  = 0.909;
  real ring_period = 4.0;
  real ring_phase  = 1.337;

  initial begin
    int period_ps;
    int high_ps;
    clk_period = real_plusarg("period_ns", 0.909);
    period_ps  = int'(clk_period * 1000.0);
    high_ps    = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int period_ps;
    int high_ps;
    ring_period = real_plusarg("ring_period_ns", 4.0);
    ring_phase  = real_plusarg("ring_phase_ns", 1.337);
    period_ps   = int'(ring_period * 1000.0);
    high_ps     = period_ps / 2;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      ring_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // ========================================================================
  // Design
  // ========================================================================
  logic         rst_n     = 1'b0;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [127:0] win_data  = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data  = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [45:0]  cmd_data  = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [108:0] res_data;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;

  logic         pt_full_rate = 1'b0;
  logic         pt_in_valid;
  logic [15:0]  pt_in_tag;
  logic [255:0] pt_in_data;
  logic         pt_out_valid;
  logic [15:0]  pt_out_tag;
  logic [255:0] pt_out_data;
  logic         pt_credit_in;
  logic         pt_credit_out;

  ame dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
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

  ame_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  ame_tb_passthru passthru (
    .clk            (clk),
    .full_rate      (pt_full_rate),
    .pt_in_valid    (pt_in_valid),
    .pt_in_tag      (pt_in_tag),
    .pt_in_data     (pt_in_data),
    .pt_credit_in   (pt_credit_in),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag),
    .pt_out_data    (pt_out_data),
    .pt_credit_out  (pt_credit_out)
  );

  // ========================================================================
  // Case files
  // ========================================================================
  string        test_name;
  string        case_name;
  int           case_ctus    = 0;
  int           case_records = 0;
  logic [31:0]  meta_mem  [2];
  logic [45:0]  cmd_mem   [MAX_CTUS];
  logic [19:0]  cfg_mem   [MAX_CTUS];
  logic [127:0] win_mem   [MAX_CTUS * WIN_WORDS];
  logic [127:0] src_mem   [MAX_CTUS * SRC_WORDS];
  logic [108:0] exp_mem   [MAX_RECORDS];
  int           ctu_first [MAX_CTUS + 1];

  // Opens a case file and counts its data words, so that a short or long
  // file fails here rather than as a wrong record later.
  task automatic read_case_file(string name, int words, output string path);
    int    fd;
    int    count;
    string line;
    path  = {"tests/cases/", case_name, "/", name};
    fd    = $fopen(path, "r");
    count = 0;
    if (fd == 0)
      fail($sformatf("case file %s cannot be opened", path));
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n")
        count++;
    end
    $fclose(fd);
    if (words >= 0 && count != words)
      fail($sformatf("case file %s holds %0d words, %0d expected", path, count, words));
  endtask

  task automatic load_case();
    string path;
    int    ends;
    meta_mem[0] = '1;
    meta_mem[1] = '1;
    read_case_file("meta.hex", 2, path);
    $readmemh(path, meta_mem);
    case_ctus    = int'(meta_mem[0]);
    case_records = int'(meta_mem[1]);
    if (meta_mem[0] == '1 || case_ctus < 1 || case_ctus > MAX_CTUS)
      fail($sformatf("%s: CTU count %0d outside 1 to %0d", path, meta_mem[0], MAX_CTUS));
    if (meta_mem[1] == '1 || case_records < case_ctus || case_records > MAX_RECORDS)
      fail($sformatf("%s: record count %0d outside %0d to %0d", path, meta_mem[1], case_ctus, MAX_RECORDS));

    read_case_file("cmd.hex", case_ctus, path);
    $readmemh(path, cmd_mem);
    read_case_file("cfg.hex", case_ctus, path);
    $readmemh(path, cfg_mem);
    read_case_file("win.hex", case_ctus * WIN_WORDS, path);
    $readmemh(path, win_mem);
    read_case_file("src.hex", case_ctus * SRC_WORDS, path);
    $readmemh(path, src_mem);
    read_case_file("exp.hex", case_records, path);
    $readmemh(path, exp_mem);

    // Split the expected records into CTUs at the end records.
    ends         = 0;
    ctu_first[0] = 0;
    for (int r = 0; r < case_records; r++) begin
      if (exp_mem[r][108]) begin
        ends++;
        if (ends <= MAX_CTUS)
          ctu_first[ends] = r + 1;
      end
    end
    if (ends != case_ctus || !exp_mem[case_records - 1][108])
      fail($sformatf("case %s: exp.hex holds %0d end records for %0d CTUs", case_name, ends, case_ctus));
    $display("case %s: %0d CTUs, %0d records", case_name, case_ctus, case_records);
  endtask

  // ========================================================================
  // Run state
  // ========================================================================
  int     sched_len        = 0;
  longint cycle            = 0;
  longint max_cycles       = 0;
  real    clk_edge_time    = 0.0;
  event   cycle_done;

  // reset of the clk domain
  int     rst_left         = 0;
  logic   rst_last         = 1'b0;
  logic   rst_last2        = 1'b0;
  logic   reset_acted      = 1'b0;
  int     clk_resets       = 0;
  int     offer_delay      = 0;
  longint offer_from       = 0;
  logic   expect_cmd_ready_low = 1'b0;

  // streams
  int     win_slot = 0, win_word = 0, win_gap = 0;
  int     src_slot = 0, src_word = 0, src_gap = 0;
  logic   load_enable      = 1'b1;
  logic   win_taken        = 1'b0;
  logic   src_taken        = 1'b0;
  logic   cmd_taken        = 1'b0;
  logic   loads_after_cmd  = 1'b0;
  longint win_words = 0, src_words = 0;

  // commands and configuration
  int     cmd_slot         = 0;
  int     cmd_gap          = 0;
  logic   cmd_enable       = 1'b1;
  logic   cmd_force        = 1'b0;
  logic   cmd_pause        = 1'b0;
  logic   cfg_absent       = 1'b0;
  real    cfg_write_after  = 0.0;
  logic   coincide_mode    = 1'b0;
  int     coincide_state   = 0;
  int     coincide_hits    = 0;
  int     cfg_writes       = 0;
  longint cmd_accept_cycle [MAX_CTUS * 4];
  int     phase_table [8]  = '{0, 700, 1900, 3300, 4700, 6100, 7500, 150};
  logic   phase_mode       = 1'b0;

  // records
  int     rec_slot         = 0;
  int     rec_pos          = 0;
  int     rec_results      = 0;
  longint records_checked  = 0;
  longint end_cycle [MAX_CTUS * 4];
  int     res_mode         = 0;
  int     res_percent      = 100;
  longint res_stretch_end  = 0;
  logic   res_pending      = 1'b0;
  logic [108:0] res_held   = '0;
  logic   print_ctus       = 1'b0;

  // handshake outputs held low between the first and the last end record:
  // win, src and cmd ready while their word is offered, and res_valid
  localparam int PORTS = 4;
  string  port_low_name [PORTS] = '{"win_ready", "src_ready", "cmd_ready", "res_valid"};
  int     port_low_run  [PORTS] = '{default: 0};
  int     port_low_most [PORTS] = '{default: 0};
  longint port_low_all  [PORTS] = '{default: 0};

  // early samples and watchdogs
  logic   win_ready_early, src_ready_early, cmd_ready_early;
  longint last_progress    = 0;
  longint win_wait = 0, src_wait = 0, cmd_wait = 0;
  localparam longint WATCHDOG_CYCLES = 60000;

  function automatic int ctu_of(int slot);
    return slot % case_ctus;
  endfunction

  function automatic logic [7:0] tag_of(int slot);
    return cmd_mem[ctu_of(slot)][7:0];
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic string where();
    return $sformatf("cycle %0d (%0.3f ns)", cycle, $realtime);
  endfunction

  // ========================================================================
  // Restart after a clk reset
  // ========================================================================
  // Called in the cycle that drives rst_n high again: the CTU whose end record
  // was not seen and everything after it are sent again from their start.
  function automatic void restart_traffic();
    win_slot       = rec_slot;
    src_slot       = rec_slot;
    cmd_slot       = rec_slot;
    win_word       = 0;
    src_word       = 0;
    rec_pos        = 0;
    rec_results    = 0;
    win_valid      = 1'b0;
    src_valid      = 1'b0;
    cmd_valid      = 1'b0;
    coincide_state = 0;
    offer_from     = cycle + longint'(offer_delay);
    cfg_absent     = 1'b1;
    win_wait       = 0;
    src_wait       = 0;
    cmd_wait       = 0;
  endfunction

  // ========================================================================
  // Drive
  // ========================================================================
  task automatic drive_reset();
    logic was_low;
    was_low   = !rst_n;
    rst_last2 = rst_last;
    rst_last  = rst_n;
    if (rst_left > 0) begin
      rst_n = 1'b0;
      rst_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (!rst_n && !was_low)
      clk_resets++;
    if (rst_n && was_low)
      restart_traffic();
  endtask

  function automatic logic loads_allowed(int slot);
    if (!load_enable || slot >= sched_len || cycle < offer_from)
      return 1'b0;
    if (loads_after_cmd && slot >= cmd_slot)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_streams();
    if (!win_valid) begin
      if (loads_allowed(win_slot) && $urandom_range(99) >= win_gap) begin
        win_valid = 1'b1;
        win_data  = win_mem[ctu_of(win_slot) * WIN_WORDS + win_word];
      end else begin
        win_data  = random_word();
      end
    end
    if (!src_valid) begin
      if (loads_allowed(src_slot) && $urandom_range(99) >= src_gap) begin
        src_valid = 1'b1;
        src_data  = src_mem[ctu_of(src_slot) * SRC_WORDS + src_word];
      end else begin
        src_data  = random_word();
      end
    end
  endtask

  // Configuration for the next command: the ring registers must hold the
  // values of its CTU and the last write must be 16 ring_clk cycles old.
  task automatic drive_command();
    logic [11:0] need_thr;
    logic [7:0]  need_mul;
    real         next_edge;
    if (cmd_valid)
      return;
    cmd_data = 46'({$urandom, $urandom});
    if (cmd_force && cmd_slot < sched_len && cycle >= offer_from) begin
      cmd_valid = 1'b1;
      cmd_data  = cmd_mem[ctu_of(cmd_slot)];
      return;
    end
    if (!cmd_enable || cmd_pause || cmd_slot >= sched_len || cycle < offer_from)
      return;
    need_thr = cfg_mem[ctu_of(cmd_slot)][11:0];
    need_mul = cfg_mem[ctu_of(cmd_slot)][19:12];

    if (coincide_state == 2) begin
      // Offer so that the command is taken at the last clk edge before the
      // ring edge that samples the competing write.
      if (ring.coincide_edge < 0.0)
        return;
      next_edge = clk_edge_time + clk_period;
      if (next_edge >= ring.coincide_edge) begin
        $display("note: %s: command of slot %0d missed its coincident write, configuration rewritten", where(), cmd_slot);
        coincide_state = 3;
        return;
      end
      if (next_edge + clk_period < ring.coincide_edge)
        return;
      if (!cmd_ready_early) begin
        $display("note: %s: cmd_ready low at the coincident write of slot %0d, configuration rewritten", where(), cmd_slot);
        coincide_state = 3;
        return;
      end
      cmd_valid = 1'b1;
      cmd_data  = cmd_mem[ctu_of(cmd_slot)];
      coincide_hits++;
      return;
    end

    if (ring.busy() || $realtime < cfg_write_after)
      return;

    // A write is started only with no transfer pending, neither the resend
    // after a clk reset nor an earlier write, so that the bound of 16
    // ring_clk cycles applies to it.
    if (ring.reg_thr != need_thr || ring.reg_mul != need_mul) begin
      if (cfg_absent || $realtime < ring.settle_time)
        return;
      if ($urandom_range(1) == 0) begin
        if (ring.reg_thr != need_thr) ring.write_reg(ADDR_RES_THR, 16'(need_thr) | (16'($urandom) & 16'hF000));
        if (ring.reg_mul != need_mul) ring.write_reg(ADDR_SAD_MUL, 16'(need_mul) | (16'($urandom) & 16'hFF00));
      end else begin
        if (ring.reg_mul != need_mul) ring.write_reg(ADDR_SAD_MUL, 16'(need_mul));
        if (ring.reg_thr != need_thr) ring.write_reg(ADDR_RES_THR, 16'(need_thr));
      end
      cfg_writes++;
      return;
    end
    if ($realtime < ring.settle_time)
      return;

    // The queue must have room before the competing write is started, so
    // that the command is certain to be taken at the planned edge.
    if (coincide_mode && coincide_state == 0 && !cmd_ready_early)
      return;
    if (coincide_mode && coincide_state == 0) begin
      ring.coincide_edge    = -1.0;
      ring.coincide_addr    = ($urandom_range(1) == 0) ? ADDR_SAD_MUL : ADDR_RES_THR;
      ring.coincide_data    = ring.coincide_addr == ADDR_SAD_MUL ? 16'(~need_mul) : 16'(~need_thr);
      ring.coincide_request = 1'b1;
      coincide_state        = 2;
      return;
    end
    if ($urandom_range(99) < cmd_gap)
      return;
    cmd_valid = 1'b1;
    cmd_data  = cmd_mem[ctu_of(cmd_slot)];
  endtask

  task automatic drive_result_ready();
    case (res_mode)
      0: res_ready = 1'b1;
      1: res_ready = $urandom_range(99) < res_percent;
      3: res_ready = 1'b0;
      4: begin
        // short releases between holds long enough to stall the warp
        if (cycle >= res_stretch_end) begin
          res_percent     = (res_percent == 0) ? 100 : 0;
          res_stretch_end = cycle + ((res_percent == 0) ? 150 + longint'($urandom_range(350))
                                                       : 4 + longint'($urandom_range(36)));
        end
        res_ready = res_percent != 0;
      end
      default: begin
        // back-pressure: stretches of random, full and no acceptance
        if (cycle >= res_stretch_end) begin
          res_stretch_end = cycle + 50 + longint'($urandom_range(2500));
          res_percent     = ($urandom_range(2) == 0) ? 0 : ($urandom_range(1) == 0 ? 100 : 30);
        end
        res_ready = $urandom_range(99) < res_percent;
      end
    endcase
    if ((rst_n && !rst_last) || (rst_last && !rst_last2))
      res_ready = 1'b1;
  endtask

  // Transfers are counted at the sample point; the valids fall only here,
  // after the edge that took them.
  task automatic drive();
    if (win_taken)
      win_valid = 1'b0;
    if (src_taken)
      src_valid = 1'b0;
    if (cmd_taken)
      cmd_valid = 1'b0;
    win_taken = 1'b0;
    src_taken = 1'b0;
    cmd_taken = 1'b0;
    drive_reset();
    drive_streams();
    drive_command();
    drive_result_ready();
    scan_in = 16'($urandom);
  endtask

  // ========================================================================
  // Check and account
  // ========================================================================
  task automatic take_record();
    logic [108:0] expected;
    int           index;
    if (rec_slot >= sched_len)
      fail($sformatf("%s: record after the last expected one: %s", where(), record_text(res_data)));
    index    = ctu_first[ctu_of(rec_slot)] + rec_pos;
    expected = exp_mem[index];
    if (res_data !== expected)
      fail($sformatf("%s: record %0d of slot %0d (CTU %0d, case record %0d)\n  seen     %s\n  expected %s",
                     where(), rec_pos, rec_slot, ctu_of(rec_slot), index,
                     record_text(res_data), record_text(expected)));
    if (res_data[107:100] !== tag_of(rec_slot))
      fail($sformatf("%s: record tag %02h, command tag %02h", where(), res_data[107:100], tag_of(rec_slot)));
    records_checked++;
    rec_pos++;
    last_progress = cycle;
    if (!res_data[108]) begin
      rec_results++;
      return;
    end

    if (res_data[99:8] != '0 || int'(res_data[7:0]) != rec_results)
      fail($sformatf("%s: end record of slot %0d counts %0d after %0d result records", where(),
                     rec_slot, res_data[7:0], rec_results));
    end_cycle[rec_slot] = cycle + 1;
    if (print_ctus && rec_slot == 0)
      $display("CTU slot 0 tag %02h: %0d result records, end at cycle %0d, %0d cycles after its command",
               tag_of(0), rec_results, cycle + 1, cycle + 1 - cmd_accept_cycle[0]);
    else if (print_ctus)
      $display("CTU slot %0d tag %02h: %0d result records, end at cycle %0d, %0d cycles after the previous end",
               rec_slot, tag_of(rec_slot), rec_results, cycle + 1, cycle + 1 - end_cycle[rec_slot - 1]);
    rec_slot++;
    rec_pos     = 0;
    rec_results = 0;
  endtask

  task automatic check_outputs();
    logic ready_on;
    if (!rst_last)
      reset_acted = 1'b1;
    if (!reset_acted)
      return;

    if ($isunknown({win_ready, src_ready, cmd_ready, res_valid}))
      fail($sformatf("%s: unknown handshake output win_ready=%b src_ready=%b cmd_ready=%b res_valid=%b",
                     where(), win_ready, src_ready, cmd_ready, res_valid));
    if (res_valid && $isunknown(res_data))
      fail($sformatf("%s: res_data unknown while res_valid: %h", where(), res_data));

    // Readies and valids low from the cycle after the edge that samples
    // rst_n low until the cycle after the edge that samples it high.
    if (!rst_last && (win_ready || src_ready || cmd_ready || res_valid))
      fail($sformatf("%s: rst_n sampled low at the last edge, but win_ready=%b src_ready=%b cmd_ready=%b res_valid=%b",
                     where(), win_ready, src_ready, cmd_ready, res_valid));
    if (rst_last && !rst_last2) begin
      if (!win_ready || !src_ready)
        fail($sformatf("%s: first cycle after reset release, both sets free, but win_ready=%b src_ready=%b",
                       where(), win_ready, src_ready));
      if (cmd_ready)
        fail($sformatf("%s: cmd_ready high in the first cycle after reset, before configuration can arrive", where()));
    end
    if (cmd_ready)
      cfg_absent = 1'b0;
    if (expect_cmd_ready_low && cmd_ready)
      fail($sformatf("%s: cmd_ready high after a clk reset while the ring domain is held in reset", where()));

    // Ready never depends combinationally on valid.
    ready_on = rst_last && reset_acted;
    if (ready_on && (win_ready !== win_ready_early || src_ready !== src_ready_early
                     || cmd_ready !== cmd_ready_early))
      fail($sformatf("%s: a ready changed within the cycle after the inputs changed (win %b->%b, src %b->%b, cmd %b->%b)",
                     where(), win_ready_early, win_ready, src_ready_early, src_ready,
                     cmd_ready_early, cmd_ready));

    // A record offered and not taken stays offered, unchanged.
    if (res_pending && rst_last && rst_last2) begin
      if (!res_valid)
        fail($sformatf("%s: res_valid fell before the record was taken: %s", where(), record_text(res_held)));
      if (res_data !== res_held)
        fail($sformatf("%s: res_data changed before the record was taken\n  was %s\n  now %s",
                       where(), record_text(res_held), record_text(res_data)));
    end
    if (res_valid && rec_slot >= sched_len)
      fail($sformatf("%s: record offered after the last expected one: %s", where(), record_text(res_data)));
    res_pending = res_valid && !res_ready;
    res_held    = res_data;
  endtask

  task automatic account();
    // window
    if (win_valid && win_ready && reset_acted) begin
      win_words++;
      win_taken = 1'b1;
      win_wait  = 0;
      win_word++;
      if (win_word == WIN_WORDS) begin
        win_word = 0;
        win_slot++;
      end
    end else if (win_valid) begin
      win_wait++;
    end
    // source
    if (src_valid && src_ready && reset_acted) begin
      src_words++;
      src_taken = 1'b1;
      src_wait  = 0;
      src_word++;
      if (src_word == SRC_WORDS) begin
        src_word = 0;
        src_slot++;
      end
    end else if (src_valid) begin
      src_wait++;
    end
    // command
    if (cmd_valid && cmd_ready && reset_acted) begin
      cmd_taken = 1'b1;
      cmd_wait  = 0;
      cmd_accept_cycle[cmd_slot] = cycle + 1;
      if (phase_mode)
        $display("%s: command of slot %0d taken with RES_THR %03h SAD_MUL %02h, slots %0d to %0d not yet complete",
                 where(), cmd_slot, cfg_mem[ctu_of(cmd_slot)][11:0], cfg_mem[ctu_of(cmd_slot)][19:12],
                 rec_slot, cmd_slot - 1);
      if (phase_mode)
        cfg_write_after = $realtime + clk_period * real'(phase_table[(cmd_slot + 1) % 8] + $urandom_range(99));
      coincide_state = 0;
      cmd_slot++;
    end else if (cmd_valid) begin
      cmd_wait++;
    end
    // result
    if (res_valid && res_ready && reset_acted)
      take_record();

    // A CTU starts only once its set is loaded, so the commands beyond the
    // fully loaded slots are all in the two-entry queue.
    if (cmd_slot - (win_slot < src_slot ? win_slot : src_slot) > 2)
      fail($sformatf("%s: %0d commands accepted, but only %0d window and %0d source loads complete; the queue holds two",
                     where(), cmd_slot, win_slot, src_slot));
    if (cmd_slot - rec_slot > 4 + ends_queued())
      fail($sformatf("%s: %0d commands accepted beyond the last completed CTU with %0d end records possibly queued; the queue holds two and two sets are in use",
                     where(), cmd_slot - rec_slot, ends_queued()));
  endtask

  // A set is freed once its end record enters the result queue, so the CTUs
  // whose end records may wait there count as complete.
  function automatic int ends_queued();
    int slot;
    int pos;
    int ends;
    slot = rec_slot;
    pos  = rec_pos;
    ends = 0;
    for (int k = 0; k < RESULT_QUEUE_DEPTH && slot < sched_len; k++) begin
      if (exp_mem[ctu_first[ctu_of(slot)] + pos][108]) begin
        ends++;
        slot++;
        pos = 0;
      end else begin
        pos++;
      end
    end
    return ends;
  endfunction

  task automatic measure_low();
    logic low [PORTS];
    logic steady;
    steady = reset_acted && rst_last && rec_slot >= 1 && rec_slot < sched_len;
    low[0] = win_valid && !win_ready;
    low[1] = src_valid && !src_ready;
    low[2] = cmd_valid && !cmd_ready;
    low[3] = !res_valid;
    for (int p = 0; p < PORTS; p++) begin
      if (steady && low[p]) begin
        port_low_run[p]++;
        port_low_all[p]++;
      end else begin
        port_low_run[p] = 0;
      end
      if (port_low_run[p] > port_low_most[p])
        port_low_most[p] = port_low_run[p];
    end
  endtask

  function automatic string progress_text();
    return $sformatf("window slot %0d word %0d, source slot %0d word %0d, command slot %0d (valid %b ready %b), record slot %0d",
                     win_slot, win_word, src_slot, src_word, cmd_slot, cmd_valid, cmd_ready, rec_slot);
  endfunction

  task automatic watchdog();
    if (cmd_slot <= rec_slot)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %s: no record for %0d cycles, waiting for record %0d of slot %0d (CTU %0d); %s",
                     where(), WATCHDOG_CYCLES, rec_pos, rec_slot, ctu_of(rec_slot), progress_text()));
    if (win_wait > WATCHDOG_CYCLES || src_wait > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %s: %s word %0d of slot %0d offered for %0d cycles and not taken",
                     where(), win_wait > WATCHDOG_CYCLES ? "window" : "source",
                     win_wait > WATCHDOG_CYCLES ? win_word : src_word,
                     win_wait > WATCHDOG_CYCLES ? win_slot : src_slot, WATCHDOG_CYCLES));
    if (cmd_wait > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %s: command of slot %0d offered for %0d cycles and not taken",
                     where(), cmd_slot, WATCHDOG_CYCLES));
    if (max_cycles > 0 && cycle > max_cycles)
      fail($sformatf("watchdog: %s: run exceeded %0d cycles with %0d of %0d CTUs complete; %s",
                     where(), max_cycles, rec_slot, sched_len, progress_text()));
  endtask

  // ========================================================================
  // Cycle loop
  // ========================================================================
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      clk_edge_time = $realtime;
      #(0.05 * clk_period);
      win_ready_early = win_ready;
      src_ready_early = src_ready;
      cmd_ready_early = cmd_ready;
      #(0.05 * clk_period);
      drive();
      #(0.83 * clk_period);
      check_outputs();
      account();
      measure_low();
      watchdog();
      -> cycle_done;
    end
  end

  // ========================================================================
  // Test tasks
  // ========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_slots_done(int slots);
    while (rec_slot < slots)
      @(cycle_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    @(cycle_done);
  endtask

  task automatic wait_ring_idle();
    while (ring.busy() || $realtime < ring.settle_time)
      @(cycle_done);
  endtask

  // No command is offered while the ring changes under the test's control,
  // because its configuration would then be undefined.
  task automatic pause_commands();
    cmd_pause = 1'b1;
    @(cycle_done);
    while (cmd_valid)
      @(cycle_done);
  endtask

  // clk reset of the given length; the sequence resumes at the first cycle
  // after release
  task automatic clk_reset(int length, int delay_offer);
    offer_delay = delay_offer;
    rst_left    = length;
    @(cycle_done);
    while (rst_left > 0 || !rst_n)
      @(cycle_done);
    @(cycle_done);
  endtask

  task automatic finish_run();
    wait_slots_done(sched_len);
    wait_cycles(200);
  endtask

  // ========================================================================
  // Tests
  // ========================================================================
  task automatic test_plain();
    if (sched_len == 0)
      sched_len = case_ctus;
    finish_run();
  endtask

  task automatic test_reset_clk();
    sched_len = (case_ctus < 4) ? 4 : case_ctus;

    // mid-CTU, records of slot 1 under way
    wait_slots_done(1);
    for (int i = 0; i < 8000 && rec_pos < 2 && rec_slot == 1; i++)
      @(cycle_done);
    $display("%s: rst_n low for 5 cycles, slot %0d record %0d", where(), rec_slot, rec_pos);
    clk_reset(5, 0);

    // loads of the resent CTU under way
    wait_cycles(150);
    $display("%s: rst_n low for 16 cycles during loads of slot %0d", where(), win_slot);
    clk_reset(16, 1);

    // records blocked and queues full
    wait_slots_done(2);
    res_mode = 1;
    res_percent = 0;
    wait_cycles(3000);
    $display("%s: rst_n low for 2 cycles under back-pressure, slot %0d", where(), rec_slot);
    clk_reset(2, 1);
    res_mode = 0;

    // a configuration transfer under way
    wait_slots_done(3);
    wait_ring_idle();
    ring.write_reg(ADDR_SAD_MUL, 16'(ring.reg_mul));
    wait_ring_cycles(3);
    $display("%s: rst_n low for 3 cycles during a configuration transfer", where());
    clk_reset(3, 0);
    finish_run();
  endtask

  // Each CTU's configuration crosses while ring_rst_n cuts the transfer at
  // a different ring_clk cycle; the command is taken while the ring is
  // still in reset, so it must carry the transferred values.
  task automatic test_reset_ring();
    logic [11:0] thr;
    logic [7:0]  mul;
    logic        last_mul;
    int          offset;
    int          cut;
    int          defaults;
    defaults = 0;
    for (int k = 0; k < case_ctus; k++)
      if (cfg_mem[k] == {SAD_MUL_DEFAULT, RES_THR_DEFAULT})
        defaults++;
    if (defaults == case_ctus)
      fail($sformatf("case %s has no CTU with a configuration other than the defaults", case_name));

    // enough slots for a cut at each of 13 ring_clk cycles of a transfer
    sched_len = 0;
    for (int n = 0; n < 13; sched_len++)
      if (cfg_mem[ctu_of(sched_len)] != {SAD_MUL_DEFAULT, RES_THR_DEFAULT})
        n++;
    cut        = 0;
    cmd_enable = 1'b0;
    for (int s = 0; s < sched_len; s++) begin
      thr      = cfg_mem[ctu_of(s)][11:0];
      mul      = cfg_mem[ctu_of(s)][19:12];
      offset   = cut % 13;
      last_mul = 1'(s % 2);
      while (cmd_slot < s)
        @(cycle_done);
      wait_cycles(2);
      while (!cmd_ready)
        @(cycle_done);
      wait_ring_idle();

      if (thr == RES_THR_DEFAULT && mul == SAD_MUL_DEFAULT) begin
        // defaults must reach the clk domain after a ring reset alone
        ring.write_reg(ADDR_RES_THR, 16'(~thr));
        ring.write_reg(ADDR_SAD_MUL, 16'(~mul));
        wait_ring_idle();
        $display("%s: slot %0d runs on the defaults sent after a ring reset", where(), s);
        ring.reset_cycles(4 + offset);
        ring.read_reg(ADDR_RES_THR);
        ring.read_reg(ADDR_SAD_MUL);
        wait_ring_idle();
        cmd_enable = 1'b1;
        while (cmd_slot <= s)
          @(cycle_done);
        cmd_enable = 1'b0;
        continue;
      end

      // all but the last field in force, or everything for the earliest offsets
      if (offset <= 2 || last_mul)
        ring.write_reg(ADDR_RES_THR, 16'(thr));
      if (offset <= 2 || !last_mul)
        ring.write_reg(ADDR_SAD_MUL, 16'(mul));
      if (ring.busy())
        wait_ring_idle();

      $display("%s: slot %0d: ring_rst_n %0d ring cycles after the data word of its %s write",
               where(), s, offset, last_mul ? "SAD_MUL" : "RES_THR");
      cut++;
      ring.push(1'b1, ring.header(1'b0, RING_NODE, last_mul ? ADDR_SAD_MUL : ADDR_RES_THR), 1'b1, 1'b0);
      ring.push(1'b0, last_mul ? 16'(mul) : 16'(thr), offset == 0 ? 1'b0 : 1'b1, 1'b1);
      ring.idle(offset - 1);
      ring.reset_cycles(offset == 0 ? 29 : 30);

      // offer the command 17 ring cycles after the data word, inside the reset
      repeat (19) @(posedge ring_clk);
      cmd_force = 1'b1;
      while (cmd_slot <= s) begin
        @(cycle_done);
        if (ring_rst_n && cmd_slot <= s)
          fail($sformatf("%s: command of slot %0d not taken while ring_rst_n was held (cmd_ready=%b)",
                         where(), s, cmd_ready));
      end
      cmd_force = 1'b0;
      wait_ring_idle();
      ring.read_reg(ADDR_RES_THR);
      ring.read_reg(ADDR_SAD_MUL);
      ring.read_reg(ADDR_ID);
    end

    // clk reset while the ring domain is held in reset: no command is taken
    wait_slots_done(sched_len - 1);
    wait_ring_idle();
    ring.reset_cycles(60);
    wait_ring_cycles(6);
    clk_reset(4, 0);
    expect_cmd_ready_low = 1'b1;
    while (!ring_rst_n)
      @(cycle_done);
    wait_cycles(1);
    expect_cmd_ready_low = 1'b0;
    sched_len  = sched_len + 1;
    cmd_enable = 1'b1;
    finish_run();
  endtask

  task automatic test_reset_min();
    sched_len = 5;
    wait_slots_done(1);

    // rst_n alone during the search of slot 1
    while (cmd_slot < 2)
      @(cycle_done);
    wait_cycles(1500);
    $display("%s: rst_n alone for 16 cycles", where());
    clk_reset(16, 0);
    wait_slots_done(2);

    // ring_rst_n alone with a CTU in flight
    while (cmd_slot < 3)
      @(cycle_done);
    wait_ring_idle();
    wait_cycles(800);
    pause_commands();
    $display("%s: ring_rst_n alone for 4 cycles", where());
    ring.reset_cycles(4);
    wait_ring_idle();
    cmd_pause = 1'b0;
    wait_slots_done(3);

    // both together, starting in the same clk cycle
    while (cmd_slot < 4)
      @(cycle_done);
    wait_cycles(1200);
    wait_ring_idle();
    @(posedge ring_clk);
    #(0.85 * ring_period);
    $display("%s: both resets at their minimum lengths", where());
    ring.reset_cycles(4);
    clk_reset(16, 0);
    finish_run();
  endtask

  task automatic test_passthru_ring();
    int length;
    sched_len       = (case_ctus < 2) ? 2 : case_ctus;
    pt_full_rate    = 1'b1;
    cmd_enable      = 1'b0;
    ring.background = 2;
    wait_cycles(200);
    for (int i = 0; i < 24; i++) begin
      length = (i % 4 == 0) ? 2 : 2 + $urandom_range(20);
      clk_reset(length, i % 2);
      wait_cycles(3 + $urandom_range(i % 3 == 0 ? 8 : 200));
    end
    ring.background = 1;
    wait_ring_idle();
    for (int a = 0; a < 3; a++)
      ring.read_reg(8'(a));
    ring.write_reg(ADDR_RES_THR, 16'hFFFF);
    ring.write_reg(ADDR_SAD_MUL, 16'hFFFF);
    ring.write_reg(ADDR_ID, 16'h1234);
    ring.write_reg(8'h7F, 16'hBEEF);
    for (int a = 0; a < 4; a++)
      ring.read_reg(8'(a));
    wait_ring_idle();
    cmd_enable = 1'b1;
    finish_run();
  endtask

  // The case alternates CTUs that have CUs with CTUs that have no valid
  // subblock, so the fit of an empty CTU can end while the CTU before it
  // still owns its set. Each round holds the records of the first CTU, whose
  // CUs all pass, at another distance from its end: with 16 results left the
  // fit is drained behind a full CU queue (result queue 4, warp output 1,
  // warp table 3, CU queue 8), with fewer both end markers are queued.
  // Short releases between holds then stall the warp table with each entry
  // in turn at its head, over a CTU of mixed warp verdicts.
  task automatic test_hold();
    int rounds;
    int results;
    int left;
    int lefts [6] = '{18, 17, 16, 14, 10, 6};
    if (case_ctus != 4 || ctu_first[1] - ctu_first[0] < 20 || ctu_first[2] - ctu_first[1] != 1
        || ctu_first[4] - ctu_first[3] != 1)
      fail($sformatf("case %s must hold a CTU with at least 19 results, an empty CTU, any CTU, an empty CTU",
                     case_name));
    rounds    = $size(lefts);
    sched_len = 4 * rounds;
    results   = ctu_first[1] - ctu_first[0] - 1;
    for (int r = 0; r < rounds; r++) begin
      left = lefts[r];
      while (rec_slot < 4 * r)
        @(cycle_done);
      res_mode = 0;
      while (rec_slot == 4 * r && rec_pos < results - left)
        @(cycle_done);
      $display("%s: slot %0d: records held with %0d of %0d results left", where(), 4 * r, left, results);
      res_mode = 3;
      wait_cycles(3000);
      res_mode = 4;
    end
    finish_run();
  endtask

  task automatic report_cycles_per_ctu(string figure);
    longint span;
    int     intervals;
    intervals = sched_len - 1;
    if (sched_len < 2)
      fail($sformatf("%s: %0d CTUs, at least two needed for a steady-state figure", test_name, sched_len));
    span = end_cycle[intervals] - end_cycle[0];
    for (int p = 0; p < PORTS; p++)
      $display("%s low for %0d of %0d steady-state cycles, longest %0d", port_low_name[p],
               port_low_all[p], span, port_low_most[p]);
    span = span + longint'(intervals) / 2;
    $display("FIGURE %s %0d", figure, span / longint'(intervals));
  endtask

  // ========================================================================
  // Main
  // ========================================================================
  initial begin
    int    seed;
    string default_case;
    int    powerup_clk;
    int    powerup_ring;

    test_name = string_plusarg("test", "directed");
    seed      = int_plusarg("seed", 1);
    void'($urandom(seed));
    case (test_name)
      "backpressure", "reset_clk", "reset_min", "passthru_ring": default_case = "short";
      "reset_ring": default_case = "config";
      default: default_case = test_name;
    endcase
    case_name = string_plusarg("case", default_case);
    $display("test %s, case %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, seed,
             real_plusarg("period_ns", 0.909), real_plusarg("ring_period_ns", 4.0));

    // power-up reset, both together
    powerup_clk  = (test_name == "reset_min") ? 16 : 24;
    powerup_ring = (test_name == "reset_min") ? 4 : 6;
    rst_left     = powerup_clk - 1;
    ring.reset_cycles(powerup_ring - 1);

    load_case();
    for (int i = 0; i < MAX_CTUS * 4; i++) begin
      cmd_accept_cycle[i] = 0;
      end_cycle[i]        = 0;
    end
    max_cycles = 64'd40000 * longint'(case_ctus) + 64'd400000;

    case (test_name)
      "directed": begin
        ring.background = 1;
        test_plain();
      end
      "random": begin
        ring.background = 1;
        win_gap = 25;
        src_gap = 25;
        cmd_gap = 40;
        res_mode = 1;
        res_percent = 75;
        load_enable = 1'b0;
        sched_len   = case_ctus;
        fork
          begin
            wait_cycles(1200);
            if (cmd_slot != 2)
              fail($sformatf("%s: %0d commands taken with no window or source loaded, two expected",
                             where(), cmd_slot));
            loads_after_cmd = 1'b1;
            load_enable     = 1'b1;
            wait_slots_done(1);
            loads_after_cmd = 1'b0;
          end
        join_none
        test_plain();
      end
      "edge": begin
        ring.background = 1;
        win_gap = 5;
        src_gap = 5;
        res_mode = 1;
        res_percent = 90;
        test_plain();
      end
      "outliers": begin
        print_ctus = 1'b1;
        test_plain();
      end
      "backpressure": begin
        ring.background = 1;
        win_gap  = 10;
        src_gap  = 10;
        res_mode = 2;
        sched_len = (case_ctus < 3) ? 3 : case_ctus;
        finish_run();
      end
      "config": begin
        ring.background = 1;
        phase_mode = 1'b1;
        sched_len  = 2 * case_ctus;
        fork
          forever begin
            @(cycle_done);
            coincide_mode = (cmd_slot % 4) == 2;
          end
        join_none
        test_plain();
      end
      "reset_clk": begin
        ring.background = 1;
        test_reset_clk();
      end
      "reset_ring":    test_reset_ring();
      "reset_min": begin
        ring.background = 1;
        test_reset_min();
      end
      "passthru_ring": test_passthru_ring();
      "hold": begin
        ring.background = 1;
        test_hold();
      end
      "workload": begin
        print_ctus = 1'b1;
        test_plain();
        report_cycles_per_ctu("cycles_per_ctu");
      end
      "worst": begin
        print_ctus = 1'b1;
        test_plain();
        report_cycles_per_ctu("cycles_per_ctu_worst");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY test=%s case=%s slots=%0d records=%0d cycles=%0d window_words=%0d source_words=%0d cfg_writes=%0d coincident=%0d clk_resets=%0d ring_resets=%0d ring_words=%0d ring_reads=%0d ring_writes=%0d pt_beats=%0d pt_credits=%0d",
             test_name, case_name, sched_len, records_checked, cycle, win_words, src_words, cfg_writes,
             coincide_hits, clk_resets, ring.resets, ring.words_checked, ring.reads, ring.writes, passthru.beats,
             passthru.credits);
    $display("BENCH PASS");
    $finish;
  end

endmodule
