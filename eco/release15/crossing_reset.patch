diff -ruN a/rtl/ame_cfg.sv b/rtl/ame_cfg.sv
--- a/rtl/ame_cfg.sv
+++ b/rtl/ame_cfg.sv
@@ -18,10 +18,13 @@
   logic req_sync;
   logic capture;
 
-  // request from the ring domain
+  // The request's synchronizer is not reset, so that a request is seen and
+  // acknowledged while clk is in reset. A transfer launched before the end
+  // of a reset then completes unused, and the first value taken after it
+  // comes from a transfer launched at most a few cycles before it.
   ame_sync #(.WIDTH(1)) u_sync_req (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (cfg_req),
     .q   (req_sync)
   );
@@ -30,25 +33,22 @@
   assign capture = req_sync & ~cfg_ack;
 
   always_ff @(posedge clk) begin
+    cfg_ack <= req_sync;
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
-      cfg_ack  <= 1'b0;
       cfg_need <= 1'b1;
-    end else begin
-      if (capture) begin
-        cfg_ack <= 1'b1;
-      end else if (!req_sync) begin
-        cfg_ack <= 1'b0;
-      end
-      if (capture) begin
-        cfg_need <= 1'b0;
-      end
+    end else if (capture) begin
+      cfg_need <= 1'b0;
     end
   end
 
   assign cfg_present = ~cfg_need;
 
   // The holding register is quasi-static here: it has been stable for two
-  // clk cycles when the synchronized request is seen.
+  // clk cycles when the synchronized request is seen. A value taken in
+  // reset is replaced by the capture that ends the need.
   always_ff @(posedge clk) begin
     if (capture) begin
       {sad_mul, res_thr} <= cfg_hold;
diff -ruN a/tb/ame_tb.sv b/tb/ame_tb.sv
--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -19,6 +19,8 @@
   real clk_period  = 0.909;
   real ring_period = 4.0;
   real ring_phase  = 1.337;
+  real clk_start   = -1.0;
+  logic ring_run   = 1'b1;
 
   initial begin
     int period_ps;
@@ -26,6 +28,10 @@
     clk_period = real_plusarg("period_ns", 0.909);
     period_ps  = int'(clk_period * 1000.0);
     high_ps    = period_ps / 2;
+
+    // idle until the test sets the start
+    wait (clk_start >= 0.0);
+    #(clk_start);
     forever begin
       #(real'(period_ps - high_ps) / 1000.0);
       clk = 1'b1;
@@ -43,6 +49,8 @@
     high_ps     = period_ps / 2;
     #(ring_phase);
     forever begin
+      // a stopped ring_clk rests low and restarts with a rising edge
+      wait (ring_run);
       ring_clk = 1'b1;
       #(real'(high_ps) / 1000.0);
       ring_clk = 1'b0;
@@ -233,10 +241,25 @@
   logic   rst_last2        = 1'b0;
   logic   reset_acted      = 1'b0;
   int     clk_resets       = 0;
+  longint rst_release      = 0;
   int     offer_delay      = 0;
   longint offer_from       = 0;
   logic   expect_cmd_ready_low = 1'b0;
 
+  // cmd_ready after a clk reset, counted in ring_clk edges
+  localparam int READY_RING_CYCLES = 16;
+  longint ring_edges        = 0;
+  longint ring_edges_at_clk = 0;
+  longint ring_release_edge = 0;
+  real    ring_release_time = 0.0;
+  logic   ring_rst_sampled  = 1'b0;
+  logic   ready_wait        = 1'b0;
+  longint ready_from_edge   = 0;
+  real    ready_from_time   = 0.0;
+  int     ready_checked     = 0;
+  int     ready_cut         = 0;
+  longint ready_latest      = 0;
+
   // streams
   int     win_slot = 0, win_word = 0, win_gap = 0;
   int     src_slot = 0, src_word = 0, src_gap = 0;
@@ -260,6 +283,7 @@
   int     coincide_hits    = 0;
   int     cfg_writes       = 0;
   longint cmd_accept_cycle [MAX_CTUS * 4];
+  real    cmd_accept_time  [MAX_CTUS * 4];
   int     phase_table [8]  = '{0, 700, 1900, 3300, 4700, 6100, 7500, 150};
   logic   phase_mode       = 1'b0;
 
@@ -346,8 +370,10 @@
     end
     if (!rst_n && !was_low)
       clk_resets++;
-    if (rst_n && was_low)
+    if (rst_n && was_low) begin
+      rst_release = cycle + 1;
       restart_traffic();
+    end
   endtask
 
   function automatic logic loads_allowed(int slot);
@@ -572,6 +598,23 @@
     end
     if (cmd_ready)
       cfg_absent = 1'b0;
+
+    // cmd_ready bound after each rst_n release
+    if (!rst_last && ready_wait) begin
+      ready_wait = 1'b0;
+      ready_cut++;
+    end
+    if (rst_last && !rst_last2) begin
+      ready_wait      = 1'b1;
+      ready_from_edge = ring_edges_at_clk;
+      ready_from_time = clk_edge_time;
+    end
+    if (ready_wait && cmd_ready) begin
+      ready_wait = 1'b0;
+      ready_checked++;
+      if (ring_edges_at_clk - ready_reference() > ready_latest)
+        ready_latest = ring_edges_at_clk - ready_reference();
+    end
     if (expect_cmd_ready_low && cmd_ready)
       fail($sformatf("%s: cmd_ready high after a clk reset while the ring domain is held in reset", where()));
 
@@ -629,6 +672,7 @@
       cmd_taken = 1'b1;
       cmd_wait  = 0;
       cmd_accept_cycle[cmd_slot] = cycle + 1;
+      cmd_accept_time[cmd_slot]  = clk_edge_time + clk_period;
       if (phase_mode)
         $display("%s: command of slot %0d taken with RES_THR %03h SAD_MUL %02h, slots %0d to %0d not yet complete",
                  where(), cmd_slot, cfg_mem[ctu_of(cmd_slot)][11:0], cfg_mem[ctu_of(cmd_slot)][19:12],
@@ -726,7 +770,8 @@
     forever begin
       @(posedge clk);
       cycle++;
-      clk_edge_time = $realtime;
+      clk_edge_time     = $realtime;
+      ring_edges_at_clk = ring_edges;
       #(0.05 * clk_period);
       win_ready_early = win_ready;
       src_ready_early = src_ready;
@@ -1032,6 +1077,302 @@
     finish_run();
   endtask
 
+  // ------------------------------------------------------------------------
+  // Configuration written around a clk reset
+  // ------------------------------------------------------------------------
+  logic [11:0] new_thr;
+  logic [7:0]  new_mul;
+
+  task automatic crossing_values();
+    new_thr = cfg_mem[0][11:0];
+    new_mul = cfg_mem[0][19:12];
+    for (int k = 1; k < case_ctus; k++)
+      if (cfg_mem[k] != cfg_mem[0])
+        fail($sformatf("case %s: CTU %0d has another configuration than CTU 0", case_name, k));
+    if (new_thr == RES_THR_DEFAULT || new_mul == SAD_MUL_DEFAULT)
+      fail($sformatf("case %s: RES_THR %03h and SAD_MUL %02h must both differ from the defaults",
+                     case_name, new_thr, new_mul));
+  endtask
+
+  task automatic write_crossing(logic [7:0] first);
+    if (first == ADDR_RES_THR)
+      ring.write_reg(ADDR_RES_THR, 16'(new_thr) | (16'($urandom) & 16'hF000));
+    ring.write_reg(ADDR_SAD_MUL, 16'(new_mul) | (16'($urandom) & 16'hFF00));
+    if (first != ADDR_RES_THR)
+      ring.write_reg(ADDR_RES_THR, 16'(new_thr) | (16'($urandom) & 16'hF000));
+    ring.read_reg(ADDR_RES_THR);
+    ring.read_reg(ADDR_SAD_MUL);
+  endtask
+
+  // The ring model must hold the new values once the writes have left
+  task automatic check_written();
+    if (ring.reg_thr != new_thr || ring.reg_mul != new_mul)
+      fail($sformatf("%s: bench: ring registers RES_THR %03h SAD_MUL %02h after the writes, %03h %02h intended",
+                     where(), ring.reg_thr, ring.reg_mul, new_thr, new_mul));
+  endtask
+
+  // The new values are due only for a command taken 16 ring_clk cycles
+  // after the last data word, so an earlier one is a fault of the test.
+  task automatic check_taken(int slot);
+    real after;
+    while (cmd_slot <= slot)
+      @(cycle_done);
+    after = (cmd_accept_time[slot] - ring.data_edge) / ring.period;
+    $display("%s: command of slot %0d taken %0d cycles after rst_n release, %0.1f ring cycles after the last data word, RES_THR %03h SAD_MUL %02h due",
+             where(), slot, cmd_accept_cycle[slot] - rst_release, after, new_thr, new_mul);
+    if (after < real'(CFG_SETTLE_RING_CYCLES))
+      fail($sformatf("%s: bench: command of slot %0d taken only %0.1f ring cycles after the last data word",
+                     where(), slot, after));
+  endtask
+
+  // Both registers are written early in a long clk reset, with the command
+  // offered from the cycle that drives rst_n low.
+  task automatic test_reset_write();
+    crossing_values();
+    sched_len   = 2;
+    cmd_enable  = 1'b0;
+    load_enable = 1'b0;
+
+    // defaults in both domains, handshake idle
+    while (!cmd_ready)
+      @(cycle_done);
+    wait_ring_idle();
+    wait_ring_cycles(16);
+
+    $display("%s: rst_n low for 200 cycles, RES_THR and SAD_MUL written from its cycle 20", where());
+    cmd_force   = 1'b1;
+    load_enable = 1'b1;
+    fork
+      clk_reset(200, 0);
+      begin
+        wait_cycles(20);
+        write_crossing(ADDR_RES_THR);
+        wait_ring_idle();
+        check_written();
+      end
+    join
+    check_taken(0);
+    check_taken(1);
+    finish_run();
+  endtask
+
+  // A register is written just before or just after rst_n falls, so its
+  // transfer is under way, and the other one inside the reset. Each slot
+  // starts from the defaults and takes the next offset.
+  task automatic test_reset_transfer();
+    localparam int OFFSETS = 11;
+    logic [7:0] first;
+    int         offset;
+    int         length;
+    real        data_edge;
+    real        sample;
+    crossing_values();
+    sched_len  = 2 * OFFSETS;
+    cmd_enable = 1'b0;
+    while (!cmd_ready)
+      @(cycle_done);
+
+    for (int s = 0; s < sched_len; s++) begin
+      offset = s % OFFSETS - 3;
+      first  = (s < OFFSETS) ? ADDR_RES_THR : ADDR_SAD_MUL;
+      length = 80 + $urandom_range(80);
+
+      // defaults back in both domains, handshake idle
+      wait_slots_done(s);
+      ring.write_reg(ADDR_RES_THR, 16'(RES_THR_DEFAULT));
+      ring.write_reg(ADDR_SAD_MUL, 16'(SAD_MUL_DEFAULT));
+      wait_ring_idle();
+      wait_ring_cycles(8);
+
+      // The header leaves at this edge, so its data word is sampled two
+      // edges later and the second write's two after that.
+      @(posedge ring_clk);
+      data_edge = $realtime + 2.0 * ring.period;
+      write_crossing(first);
+      do
+        @(cycle_done);
+      while (clk_edge_time + 2.5 * clk_period < data_edge + real'(offset) * clk_period);
+      sample = clk_edge_time + 2.0 * clk_period;
+      $display("%s: slot %0d: rst_n sampled low %0.2f clk cycles from the data word of the %s write, held %0d cycles",
+               where(), s, (sample - data_edge) / clk_period, first == ADDR_RES_THR ? "RES_THR" : "SAD_MUL", length);
+      fork
+        clk_reset(length, 0);
+        begin
+          wait_ring_idle();
+          check_written();
+          cmd_force = 1'b1;
+        end
+      join
+      data_edge = data_edge + 2.0 * ring.period;
+      if (ring.data_edge < data_edge - 0.01 || ring.data_edge > data_edge + 0.01)
+        fail($sformatf("%s: bench: second data word sampled at %0.3f ns, %0.3f ns expected", where(),
+                       ring.data_edge, data_edge));
+      check_taken(s);
+      cmd_force = 1'b0;
+    end
+    finish_run();
+  endtask
+
+  // Both resets from power-up, the registers written as soon as ring_rst_n
+  // rises, and rst_n held well beyond their transfer.
+  task automatic test_powerup_write(int held);
+    crossing_values();
+    sched_len  = 2;
+    cmd_enable = 1'b0;
+    cmd_force  = 1'b1;
+    $display("%s: rst_n held %0d cycles, RES_THR and SAD_MUL written on the release of ring_rst_n", where(), held);
+
+    // the edge that samples ring_rst_n high still resets the node
+    ring.idle(1);
+    write_crossing($urandom_range(1) == 0 ? ADDR_RES_THR : ADDR_SAD_MUL);
+    wait_ring_idle();
+    check_written();
+    if (rst_n)
+      fail($sformatf("%s: bench: rst_n released before the writes were due", where()));
+    check_taken(0);
+    check_taken(1);
+    finish_run();
+  endtask
+
+  // clk stands still while the ring domain leaves its reset and is
+  // written; rst_n is then held 16 cycles and until the writes are due.
+  task automatic test_powerup_idle();
+    int extra;
+    crossing_values();
+    sched_len  = 2;
+    cmd_enable = 1'b0;
+    cmd_force  = 1'b1;
+    rst_left   = 1 << 30;
+    ring.idle(1);
+    write_crossing($urandom_range(1) == 0 ? ADDR_RES_THR : ADDR_SAD_MUL);
+    wait_ring_idle();
+    check_written();
+    while (cycle < 16)
+      @(cycle_done);
+    extra    = $urandom_range(40);
+    rst_left = extra;
+    $display("%s: clk started at %0.1f ns, rst_n released after %0d more cycles", where(), clk_start, extra);
+    check_taken(0);
+    check_taken(1);
+    finish_run();
+  endtask
+
+  // ring_clk stands still across a clk reset, between frames and with the
+  // configuration settled, so cmd_ready must wait for its restart.
+  task automatic test_ring_stop(int length, real hold);
+    longint stopped_at;
+    real    release_time;
+    crossing_values();
+    sched_len  = 1;
+    cmd_enable = 1'b0;
+    while (!cmd_ready)
+      @(cycle_done);
+    wait_ring_idle();
+
+    // new values in force, slot 0 on them
+    write_crossing($urandom_range(1) == 0 ? ADDR_RES_THR : ADDR_SAD_MUL);
+    wait_ring_idle();
+    check_written();
+    cmd_force = 1'b1;
+    check_taken(0);
+    cmd_force = 1'b0;
+    wait_slots_done(1);
+
+    // stop after an idle word, at least 16 edges past the last data word
+    wait_ring_idle();
+    repeat ($urandom_range(7)) @(posedge ring_clk);
+    @(posedge ring_clk);
+    if (ring.busy() || ring.cycle < ring.data_cycle + CFG_SETTLE_RING_CYCLES)
+      fail($sformatf("%s: bench: ring_clk due to stop %0d edges after the last data word, frames pending %b",
+                     where(), ring.cycle - ring.data_cycle, ring.busy()));
+    ring_run = 1'b0;
+    wait_cycles(8 + $urandom_range(40));
+    stopped_at = ring_edges;
+    $display("%s: ring_clk stopped, rst_n low for %0d cycles, ring_clk held %0.1f ns beyond its release",
+             where(), length, hold);
+
+    // commands offered from the cycle that drives rst_n low
+    sched_len = 3;
+    cmd_force = 1'b1;
+    clk_reset(length, 0);
+    release_time = ready_from_time;
+    while ($realtime < release_time + hold) begin
+      if (cmd_ready || cmd_slot != 1)
+        fail($sformatf("%s: cmd_ready=%b and %0d commands taken %0.1f ns after a clk reset of %0d cycles, with ring_clk stopped",
+                       where(), cmd_ready, cmd_slot - 1, $realtime - release_time, length));
+      @(cycle_done);
+    end
+    if (ring_edges != stopped_at)
+      fail($sformatf("%s: bench: %0d ring_clk edges while stopped", where(), ring_edges - stopped_at));
+
+    // restart, then the bound and the values
+    ring_run = 1'b1;
+    while (!cmd_ready)
+      @(cycle_done);
+    $display("%s: cmd_ready high %0d ring_clk edges after the restart", where(), ring_edges - stopped_at);
+    check_written();
+    check_taken(1);
+    check_taken(2);
+    finish_run();
+  endtask
+
+  // A write whose data word is sampled around the edge that launches the
+  // transfer of an earlier write. The earlier write waits behind the
+  // transfer of a rewrite of its own register, so its launch comes several
+  // edges after its data word and the sweep can land before, on and after
+  // it. Each slot starts from the defaults and takes the next gap.
+  task automatic test_write_launch();
+    localparam int GAPS = 12;
+    logic [7:0] first;
+    logic [7:0] second;
+    int         gap;
+    real        data_edge;
+    crossing_values();
+    sched_len  = 2 * GAPS;
+    cmd_enable = 1'b0;
+    while (!cmd_ready)
+      @(cycle_done);
+
+    for (int s = 0; s < sched_len; s++) begin
+      gap    = s % GAPS;
+      first  = (s < GAPS) ? ADDR_RES_THR : ADDR_SAD_MUL;
+      second = (s < GAPS) ? ADDR_SAD_MUL : ADDR_RES_THR;
+
+      // defaults back in both domains, handshake idle
+      wait_slots_done(s);
+      ring.write_reg(ADDR_RES_THR, 16'(RES_THR_DEFAULT));
+      ring.write_reg(ADDR_SAD_MUL, 16'(SAD_MUL_DEFAULT));
+      wait_ring_idle();
+      wait_ring_cycles(8);
+
+      // data words of the rewrite, the first write and the second write
+      // at 2, 4 and 6 + gap edges from here
+      @(posedge ring_clk);
+      data_edge = $realtime + real'(6 + gap) * ring.period;
+      ring.write_reg(first, first == ADDR_RES_THR ? 16'(RES_THR_DEFAULT) : 16'(SAD_MUL_DEFAULT));
+      ring.write_reg(first, first == ADDR_RES_THR ? 16'(new_thr) | (16'($urandom) & 16'hF000)
+                                                  : 16'(new_mul) | (16'($urandom) & 16'hFF00));
+      ring.idle(gap);
+      ring.write_reg(second, second == ADDR_RES_THR ? 16'(new_thr) | (16'($urandom) & 16'hF000)
+                                                    : 16'(new_mul) | (16'($urandom) & 16'hFF00));
+      ring.read_reg(ADDR_RES_THR);
+      ring.read_reg(ADDR_SAD_MUL);
+      $display("%s: slot %0d: %s data word %0d edges after the %s data word", where(), s,
+               second == ADDR_RES_THR ? "RES_THR" : "SAD_MUL", 2 + gap, first == ADDR_RES_THR ? "RES_THR" : "SAD_MUL");
+
+      // offered from 16 ring_clk cycles after the last data word
+      wait_ring_idle();
+      if (ring.data_edge < data_edge - 0.01 || ring.data_edge > data_edge + 0.01)
+        fail($sformatf("%s: bench: last data word sampled at %0.3f ns, %0.3f ns expected", where(),
+                       ring.data_edge, data_edge));
+      check_written();
+      cmd_force = 1'b1;
+      check_taken(s);
+      cmd_force = 1'b0;
+    end
+    finish_run();
+  endtask
+
   task automatic report_cycles_per_ctu(string figure);
     longint span;
     int     intervals;
@@ -1058,9 +1399,13 @@
     test_name = string_plusarg("test", "directed");
     seed      = int_plusarg("seed", 1);
     void'($urandom(seed));
+    clk_start = (test_name == "powerup_idle")
+                ? real_plusarg("clk_start_ns", 20.0 + real'($urandom_range(280))) : 0.0;
     case (test_name)
       "backpressure", "reset_clk", "reset_min", "passthru_ring": default_case = "short";
       "reset_ring": default_case = "config";
+      "reset_write", "reset_transfer", "powerup_write", "powerup_idle", "ring_stop", "write_launch":
+        default_case = "crossing";
       default: default_case = test_name;
     endcase
     case_name = string_plusarg("case", default_case);
@@ -1071,8 +1416,24 @@
              seed, real_plusarg("period_ns", 0.909), real_plusarg("ring_period_ns", 4.0));
 
     // power-up reset, both together
-    powerup_clk  = (test_name == "reset_min") ? 16 : 24;
-    powerup_ring = (test_name == "reset_min") ? 4 : 6;
+    case (test_name)
+      "reset_min": begin
+        powerup_clk  = 16;
+        powerup_ring = 4;
+      end
+      "powerup_write": begin
+        powerup_clk  = int_plusarg("powerup_cycles", 150 + $urandom_range(250));
+        powerup_ring = 4;
+      end
+      "powerup_idle": begin
+        powerup_clk  = 16;
+        powerup_ring = 4;
+      end
+      default: begin
+        powerup_clk  = 24;
+        powerup_ring = 6;
+      end
+    endcase
     rst_left     = powerup_clk - 1;
     ring.reset_cycles(powerup_ring - 1);
 
@@ -1153,6 +1514,13 @@
         test_reset_min();
       end
       "passthru_ring": test_passthru_ring();
+      "reset_write":    test_reset_write();
+      "reset_transfer": test_reset_transfer();
+      "powerup_write":  test_powerup_write(powerup_clk);
+      "powerup_idle":   test_powerup_idle();
+      "ring_stop":      test_ring_stop(int_plusarg("stop_reset_cycles", 16 + $urandom_range(184)),
+                                       real_plusarg("stop_hold_ns", 50.0 + real'($urandom_range(450))));
+      "write_launch":   test_write_launch();
       "hold": begin
         ring.background = 1;
         test_hold();
@@ -1170,6 +1538,11 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    if (ready_wait)
+      fail($sformatf("bench: run ended %0d ring_clk edges after the last rst_n release with cmd_ready still low",
+                     ring_edges - ready_reference()));
+    $display("cmd_ready after rst_n release: %0d rises within %0d ring_clk cycles, latest %0d edges after its reference, %0d releases cut short by another reset",
+             ready_checked, READY_RING_CYCLES, ready_latest, ready_cut);
     $display("SUMMARY test=%s case=%s slots=%0d records=%0d cycles=%0d window_words=%0d source_words=%0d cfg_writes=%0d coincident=%0d clk_resets=%0d ring_resets=%0d ring_words=%0d ring_reads=%0d ring_writes=%0d pt_beats=%0d pt_credits=%0d",
              test_name, case_name, sched_len, records_checked, cycle, win_words, src_words, cfg_writes,
              coincide_hits, clk_resets, ring.resets, ring.words_checked, ring.reads, ring.writes, passthru.beats,
@@ -1178,4 +1551,33 @@
     $finish;
   end
 
+  // ========================================================================
+  // cmd_ready bound after a clk reset
+  // ========================================================================
+  // The bound runs from the later of the clk edge that first samples rst_n
+  // high and the ring_clk edge that first samples ring_rst_n high. It is
+  // counted in ring_clk edges, so a stopped ring_clk extends it. The edge
+  // counter is the last process so that those above keep their random
+  // streams.
+  function automatic longint ready_reference();
+    return (ring_release_edge > ready_from_edge) ? ring_release_edge : ready_from_edge;
+  endfunction
+
+  initial begin
+    forever begin
+      @(posedge ring_clk);
+      ring_edges++;
+      if (ring_rst_n === 1'b1 && !ring_rst_sampled) begin
+        ring_release_edge = ring_edges;
+        ring_release_time = $realtime;
+      end
+      ring_rst_sampled = ring_rst_n === 1'b1;
+      if (ready_wait && ring_rst_sampled && cmd_ready !== 1'b1
+          && ring_edges - ready_reference() >= READY_RING_CYCLES)
+        fail($sformatf("%s: cmd_ready still low after a clk reset, %0d ring_clk edges after the later of the edges that first sampled rst_n high (%0.3f ns) and ring_rst_n high (%0.3f ns), bound %0d",
+                       where(), ring_edges - ready_reference(), ready_from_time, ring_release_time,
+                       READY_RING_CYCLES));
+    end
+  end
+
 endmodule
diff -ruN a/tb/ame_tb_ring.sv b/tb/ame_tb_ring.sv
--- a/tb/ame_tb_ring.sv
+++ b/tb/ame_tb_ring.sv
@@ -39,6 +39,8 @@
   real         period        = 4.0;
   real         edge_time     = 0.0;
   real         settle_time   = 0.0;
+  real         data_edge     = -1.0;
+  longint      data_cycle    = -1;
   longint      cycle         = 0;
   ring_item_t  items[$];
   logic        in_flight     = 1'b0;
@@ -257,6 +259,10 @@
     drv_data      = item.data;
 
     // A data word or a release is sampled at the edge ending this cycle.
+    if (item.cfg && item.rst_n) begin
+      data_edge  = edge_time + period;
+      data_cycle = cycle + 1;
+    end
     if ((item.cfg || was_reset) && item.rst_n
         && settle_time < edge_time + real'(1 + CFG_SETTLE_RING_CYCLES) * period + 0.01)
       settle_time = edge_time + real'(1 + CFG_SETTLE_RING_CYCLES) * period + 0.01;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -304,6 +304,18 @@
     return [ordinary_ctu(rng, 0xC0 + k, thr=thr, mul=mul) for k, (thr, mul) in enumerate(settings)]
 
 
+# Written over the ring while or just before rst_n is held. Every CTU's
+# records must differ under the defaults and under either register alone,
+# so that a command that took old values shows it in its records.
+CROSSING_THR = 0x004
+CROSSING_MUL = 0x30
+
+
+def crossing_ctus(rng):
+    return [ordinary_ctu(rng, 0xB0 + k, thr=CROSSING_THR, mul=CROSSING_MUL, occlusions=2, outlier_share=0.1)
+            for k in range(4)]
+
+
 def workload_ctus(rng):
     return [ordinary_ctu(rng, 0x50 + k) for k in range(6)]
 
@@ -620,6 +632,7 @@
     ("stress", 10, stress_ctus),
     ("flat", 11, flat_ctus),
     ("fallback", 12, fallback_ctus),
+    ("crossing", 13, crossing_ctus),
 )
 
 
@@ -853,6 +866,34 @@
     assert sorted(turned) == sorted(expected), f"CUs from fail to pass: {turned}"
 
 
+def crossing_checks(ctus):
+    """Records must differ from those of every older mix of the two registers."""
+    older = ((m.THR_DEFAULT, m.MUL_DEFAULT), (CROSSING_THR, m.MUL_DEFAULT), (m.THR_DEFAULT, CROSSING_MUL))
+    for ctu in ctus:
+        assert (ctu["thr"], ctu["mul"]) == (CROSSING_THR, CROSSING_MUL)
+        trace = trace_of(ctu)
+        counts = []
+        for thr, mul in older:
+            other = trace_of(dict(ctu, thr=thr, mul=mul))
+            pairs = list(zip(trace["cus"], other["cus"]))
+            name = f"CTU {ctu['tag']:02x} at RES_THR {thr:03x} SAD_MUL {mul:02x}"
+            assert len(other["records"]) != len(trace["records"]), f"{name}: same record count"
+            assert any(new["pass"] != old["pass"] for new, old in pairs), f"{name}: same pass results"
+            if thr != CROSSING_THR:
+                assert any(new["fit"]["inlier"] != old["fit"]["inlier"] for new, old in pairs), \
+                    f"{name}: same inlier sets"
+                assert any(new["pass"] and old["pass"] and cpv(new) != cpv(old) for new, old in pairs), \
+                    f"{name}: same control-point vectors"
+            counts.append(f"{thr:03x}/{mul:02x} {len(other['records']) - 1}")
+        print(f"crossing: CTU {ctu['tag']:02x} {len(trace['records']) - 1} results, older values give "
+              + ", ".join(counts))
+
+
+def cpv(cu):
+    fit = cu["fit"]
+    return fit["cpv0_x"], fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"]
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the case files from the model")
     parser.add_argument("cases", nargs="*", help="case names (default all)")
@@ -889,6 +930,8 @@
             flat_checks(ctus)
         if name == "fallback":
             fallback_checks(ctus)
+        if name == "crossing":
+            crossing_checks(ctus)
         rows = write_case(name, ctus)
         totals = {key: sum(row[key] for row in rows) for key in rows[0]}
         print(("{:<10}" + "{:>9}" * (len(header) - 1)).format(
diff -ruN a/tests/model/test_ctu.py b/tests/model/test_ctu.py
--- a/tests/model/test_ctu.py
+++ b/tests/model/test_ctu.py
@@ -11,7 +11,8 @@
 from model import ame_model as m
 
 CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
-CASE_NAMES = ("directed", "random", "edge", "outliers", "config", "workload", "short", "hold", "fallback")
+CASE_NAMES = ("directed", "random", "edge", "outliers", "config", "workload", "short", "hold", "fallback",
+              "crossing")
 
 
 # --------------------------------------------------------------------------
