// ==========================================================================
// ame_fit_port_assert.sv
// Fit read-port priority, lock and count assertions
// ==========================================================================

module ame_fit_port_assert (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0][2:0] state,
  input  logic [3:0][1:0] width,
  input  logic [3:0][1:0] height,
  input  logic [3:0][1:0] origin_x,
  input  logic [3:0][1:0] origin_y,
  input  logic            iss_valid,
  input  logic [1:0]      iss_pass,
  input  logic [1:0]      iss_ctx,
  input  logic [4:0]      iss_step,
  input  logic            iss_last,
  input  logic [7:0]      iss_lane_en,
  input  logic [7:0][5:0] rd_addr
);

  // --------------------------------------------------------------------------
  // Terms of the hand bound
  // --------------------------------------------------------------------------

  localparam int MODEL_WAIT = 9;
  localparam int MARK_WAIT  = 5;

  // context states of the scheduler
  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] PASS1 = 3'd1;
  localparam logic [2:0] WAIT1 = 3'd2;
  localparam logic [2:0] PASS2 = 3'd3;
  localparam logic [2:0] WAIT2 = 3'd4;
  localparam logic [2:0] PASS3 = 3'd5;

  // chunks of passes 1 and 3 and pairs of pass 2, from the shape
  function automatic int chunks(logic [1:0] w, logic [1:0] h);
    int size;
    size = int'(w) + int'(h);
    return (size <= 3) ? 1 : (1 << (size - 3));
  endfunction

  function automatic int pairs(logic [1:0] w, logic [1:0] h);
    return 1 << (int'(w) + int'(h) - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Grant history
  // --------------------------------------------------------------------------

  // Every grant leaves the scheduler one cycle after it is made, so the
  // checks of a sample compare the grant on iss_* with the context states,
  // lock and pass counts of the cycle before, which are kept here.
  logic [3:0][2:0] previous;
  logic [3:0][4:0] made;
  logic [3:0]      allocated;
  int              serial [4];
  int              next_serial;
  logic            open_valid;
  logic [1:0]      open_ctx;
  logic            ended;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      allocated[c] = (previous[c] == FREE) && (state[c] == PASS1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous    <= '0;
      made        <= '0;
      next_serial <= 0;
      open_valid  <= 1'b0;
      open_ctx    <= '0;
      ended       <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        serial[c] <= 0;
      end
    end else begin
      previous <= state;
      ended    <= iss_valid && (iss_pass != 2'd2) && iss_last;
      if (iss_valid) begin
        made[iss_ctx] <= iss_last ? 5'd0 : made[iss_ctx] + 5'd1;
      end
      if (iss_valid && (iss_pass != 2'd2)) begin
        open_valid <= !iss_last;
        open_ctx   <= iss_ctx;
      end
      for (int c = 0; c < 4; c++) begin
        if (allocated[c]) begin
          made[c]     <= '0;
          serial[c]   <= next_serial;
          next_serial <= next_serial + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates of the cycle before
  // --------------------------------------------------------------------------

  logic [3:0] readable;
  logic [3:0] pending;
  logic [3:0] fresh;
  logic [3:0] second;
  logic [3:0] stream;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      second[c]   = previous[c] == PASS2;
      fresh[c]    = second[c] && (made[c] == 5'd0);
      stream[c]   = (previous[c] == PASS1) || (previous[c] == PASS3);
      readable[c] = second[c] || stream[c];
      pending[c]  = (previous[c] >= PASS1) && (previous[c] <= PASS3);
    end
  end

  // oldest context of a set, bit 2 set for an empty set
  function automatic logic [2:0] oldest(logic [3:0] set, int ages [4]);
    logic [2:0] pick;
    pick = 3'b100;
    for (int c = 0; c < 4; c++) begin
      if (set[c] && (pick[2] || (ages[c] < ages[pick[1:0]]))) begin
        pick = {1'b0, 2'(c)};
      end
    end
    return pick;
  endfunction

  logic [2:0] oldest_fresh;
  logic [2:0] oldest_second;
  logic [2:0] oldest_stream;
  logic [1:0] next_stream;
  logic       next_is_last;
  logic       bubble;

  always_comb begin
    oldest_fresh  = oldest(fresh, serial);
    oldest_second = oldest(second, serial);
    oldest_stream = oldest(stream, serial);
    next_stream   = open_valid ? open_ctx : oldest_stream[1:0];
    next_is_last  = int'(made[next_stream]) == chunks(width[next_stream], height[next_stream]) - 1;
    bubble        = ended && (second == '0) && (stream != '0) && next_is_last;
  end

  // --------------------------------------------------------------------------
  // One CU a cycle
  // --------------------------------------------------------------------------

  logic one_cu;

  always_comb begin
    logic [3:0] x0;
    logic [3:0] y0;
    x0 = {1'b0, origin_x[iss_ctx], 1'b0};
    y0 = {1'b0, origin_y[iss_ctx], 1'b0};
    one_cu = readable[iss_ctx] &&
             (iss_pass == ((previous[iss_ctx] == PASS1) ? 2'd1 : (previous[iss_ctx] == PASS2) ? 2'd2 : 2'd3));
    for (int l = 0; l < 8; l++) begin
      if (iss_lane_en[l] &&
          (({1'b0, rd_addr[l][2:0]} < x0) || ({1'b0, rd_addr[l][2:0]} >= x0 + (4'd1 << width[iss_ctx])) ||
           ({1'b0, rd_addr[l][5:3]} < y0) || ({1'b0, rd_addr[l][5:3]} >= y0 + (4'd1 << height[iss_ctx])))) begin
        one_cu = 1'b0;
      end
    end
  end

  port_one_cu: assert property (@(posedge clk) disable iff (rst)
    iss_valid |-> one_cu)
    else $error("port_one_cu: the read of context %0d is not one pass of one CU in a read state",
                iss_ctx);

  // Each pass makes exactly C (passes 1 and 3) or P (pass 2) reads, in order.
  logic pass_reads;

  always_comb begin
    int count;
    count = (iss_pass == 2'd2) ? pairs(width[iss_ctx], height[iss_ctx])
                               : chunks(width[iss_ctx], height[iss_ctx]);
    pass_reads = (iss_step == made[iss_ctx]) && (iss_last == (int'(made[iss_ctx]) == count - 1));
  end

  port_pass_reads: assert property (@(posedge clk) disable iff (rst)
    iss_valid |-> pass_reads)
    else $error("port_pass_reads: read %0d of pass %0d of context %0d is out of the pass's count",
                iss_step, iss_pass, iss_ctx);

  // --------------------------------------------------------------------------
  // Priority
  // --------------------------------------------------------------------------

  port_fresh_first: assert property (@(posedge clk) disable iff (rst)
    !oldest_fresh[2] |-> iss_valid && (iss_ctx == oldest_fresh[1:0]))
    else $error("port_fresh_first: rule 1, the oldest CU fresh for pass 2 (context %0d) did not get the read",
                oldest_fresh[1:0]);

  port_pass2_oldest: assert property (@(posedge clk) disable iff (rst)
    oldest_fresh[2] && !oldest_second[2] |-> iss_valid && (iss_ctx == oldest_second[1:0]))
    else $error("port_pass2_oldest: rule 2, the oldest CU in pass 2 (context %0d) did not get the read",
                oldest_second[1:0]);

  port_lock_first: assert property (@(posedge clk) disable iff (rst)
    oldest_second[2] && open_valid |-> (iss_valid && (iss_ctx == open_ctx)) || (!iss_valid && bubble))
    else $error("port_lock_first: rule 3, the stream that holds the sum lanes (context %0d) did not get the read",
                open_ctx);

  port_stream_oldest: assert property (@(posedge clk) disable iff (rst)
    oldest_second[2] && !open_valid && !oldest_stream[2] |->
      (iss_valid && (iss_ctx == oldest_stream[1:0])) || (!iss_valid && bubble))
    else $error("port_stream_oldest: rule 4, the oldest CU with a pass-1 or pass-3 read (context %0d) did not get the read",
                oldest_stream[1:0]);

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  // Once a stream has read a chunk other than its last, it keeps the sum
  // lanes. Only pass-2 reads come between its chunks, never an idle cycle.
  port_lock_hold: assert property (@(posedge clk) disable iff (rst)
    open_valid |-> stream[open_ctx] && !(iss_valid && (iss_pass != 2'd2) && (iss_ctx != open_ctx)))
    else $error("port_lock_hold: context %0d read pass %0d while context %0d held the sum lanes",
                iss_ctx, iss_pass, open_ctx);

  port_lock_interrupt: assert property (@(posedge clk) disable iff (rst)
    open_valid |-> iss_valid && ((iss_ctx == open_ctx) || (iss_pass == 2'd2)))
    else $error("port_lock_interrupt: the stream of context %0d was broken by other than a pass-2 read",
                open_ctx);

  // --------------------------------------------------------------------------
  // Spacing
  // --------------------------------------------------------------------------

  // The port is idle while a CU has a read to make only for the solver's
  // spacing, and two stream ends never follow each other.
  port_idle_bubble: assert property (@(posedge clk) disable iff (rst)
    !iss_valid && (readable != '0) |-> bubble)
    else $error("port_idle_bubble: the port was idle with a read to make and no stream end before");

  port_solver_spacing: assert property (@(posedge clk) disable iff (rst)
    iss_valid && (iss_pass != 2'd2) && iss_last |-> !ended)
    else $error("port_solver_spacing: context %0d ended its stream right after another stream ended",
                iss_ctx);

  // --------------------------------------------------------------------------
  // Class rule
  // --------------------------------------------------------------------------

  // Every CU with a read left belongs to one shape class, so the older CUs
  // that a CU waits on have its own count of reads.
  logic one_class;

  always_comb begin
    one_class = 1'b1;
    for (int c = 0; c < 4; c++) begin
      for (int d = c + 1; d < 4; d++) begin
        if (pending[c] && pending[d] && ((width[c] != width[d]) || (height[c] != height[d]))) begin
          one_class = 1'b0;
        end
      end
    end
  end

  port_class_shape: assert property (@(posedge clk) disable iff (rst) one_class)
    else $error("port_class_shape: CUs of two shape classes have reads left");

  // --------------------------------------------------------------------------
  // Reads and waits of each CU
  // --------------------------------------------------------------------------

  // Counted from the CU's allocation: the CUs allocated after it while it has
  // reads left, the reads that they take while it could read, the idle
  // cycles while it could read, the CUs with reads left at its allocation,
  // and its cycles in each wait.
  for (genvar c = 0; c < 4; c++) begin : g_ctx
    logic seen;
    int   younger;
    int   younger_reads;
    int   older;
    int   idle;
    int   waited;
    int   younger_limit;
    int   idle_limit;
    logic younger_kind;

    always_ff @(posedge clk) begin
      if (rst) begin
        seen          <= 1'b0;
        younger       <= 0;
        younger_reads <= 0;
        older         <= 0;
        idle          <= 0;
        waited        <= 0;
      end else begin
        if (allocated[c]) begin
          int count;
          count = 0;
          for (int d = 0; d < 4; d++) begin
            count += int'((d != c) && pending[d]);
          end
          seen          <= 1'b1;
          younger       <= 0;
          younger_reads <= 0;
          older         <= count;
          idle          <= 0;
        end else if (pending[c] && (allocated != '0)) begin
          younger <= younger + 1;
        end
        if (readable[c] && iss_valid && (iss_ctx != 2'(c)) && (serial[iss_ctx] > serial[c])) begin
          younger_reads <= younger_reads + 1;
        end
        if (readable[c] && !iss_valid) begin
          idle <= idle + 1;
        end
        if ((state[c] == WAIT1) || (state[c] == WAIT2)) begin
          waited <= (state[c] == previous[c]) ? waited + 1 : 1;
        end else begin
          waited <= 0;
        end
      end
    end

    // A younger CU reads ahead of this one only with its first pass-2 pair
    // while this one is in pass 2, and with any pass-2 pair or the rest of
    // a pass-1 stream that already holds the sum lanes while this one is in
    // pass 3.
    always_comb begin
      younger_kind = 1'b1;
      if (readable[c] && iss_valid && (iss_ctx != 2'(c)) && (serial[iss_ctx] > serial[c])) begin
        case (previous[c])
          PASS2:   younger_kind = (iss_pass == 2'd2) && (made[iss_ctx] == 5'd0);
          PASS3:   younger_kind = (iss_pass == 2'd2) ||
                                  ((iss_pass == 2'd1) && open_valid && (open_ctx == iss_ctx));
          default: younger_kind = 1'b0;
        endcase
      end
    end

    always_comb begin
      younger_limit = ((younger < 3) ? younger : 3) * pairs(width[c], height[c]);
      if ((younger > 0) && (chunks(width[c], height[c]) > 1)) begin
        younger_limit += chunks(width[c], height[c]) - 1;
      end
      idle_limit = (chunks(width[c], height[c]) == 1) ? 2 * older + 1 : 0;
    end

    port_younger_reads: assert property (@(posedge clk) disable iff (rst) younger_kind)
      else $error("port_younger_reads: younger context %0d read pass %0d ahead of context %0d",
                  iss_ctx, iss_pass, c);

    port_younger_count: assert property (@(posedge clk) disable iff (rst)
      seen && !allocated[c] |-> younger_reads <= younger_limit)
      else $error("port_younger_count: CUs younger than context %0d took %0d reads ahead of it, above %0d",
                  c, younger_reads, younger_limit);

    port_bubble_count: assert property (@(posedge clk) disable iff (rst)
      seen && !allocated[c] |-> idle <= idle_limit)
      else $error("port_bubble_count: the port was idle %0d cycles while context %0d could read, above %0d",
                  idle, c, idle_limit);

    port_model_wait: assert property (@(posedge clk) disable iff (rst)
      !((state[c] == WAIT1) && (previous[c] == WAIT1) && (waited == MODEL_WAIT)))
      else $error("port_model_wait: context %0d waited more than %0d cycles for its model",
                  c, MODEL_WAIT);

    port_mark_wait: assert property (@(posedge clk) disable iff (rst)
      !((state[c] == WAIT2) && (previous[c] == WAIT2) && (waited == MARK_WAIT)))
      else $error("port_mark_wait: context %0d waited more than %0d cycles for its marks",
                  c, MARK_WAIT);
  end

endmodule
