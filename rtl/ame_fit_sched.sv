// ==========================================================================
// ame_fit_sched.sv
// Fit scheduler: quadrants, CU contexts and lane reads
// ==========================================================================

module ame_fit_sched (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  output logic                    load_start,
  output logic [1:0]              load_quadrant,
  input  logic                    load_done,
  output logic                    drained,
  input  logic                    end_push,

  // lane reads
  output logic                    iss_valid,
  output logic [1:0]              iss_pass,
  output logic [1:0]              iss_ctx,
  output logic [4:0]              iss_step,
  output logic                    iss_first,
  output logic                    iss_last,
  output logic [7:0]              iss_lane_en,
  output logic [1:0]              iss_lw,
  output logic [3:0][2:0]         iss_j,
  output logic [1:0]              iss_pair_column,
  output logic [7:0][5:0]         rd_addr,
  output logic [1:0][3:0]         iss_block,
  output logic [1:0]              iss_block_en,

  // model of the CU being read, for the residual lanes
  output logic signed [22:0]      sel_nd,
  output logic signed [24:0]      sel_nna,
  output logic signed [24:0]      sel_nnb,
  output logic signed [27:0]      sel_kx,
  output logic signed [27:0]      sel_ky,

  // pass results
  input  logic                    sad_valid,
  input  logic [1:0]              sad_ctx,
  input  logic [17:0]             sad_value,
  input  logic                    mdl_valid,
  input  logic [1:0]              mdl_ctx,
  input  logic                    mdl_fail,
  input  logic signed [22:0]      mdl_nd,
  input  logic signed [24:0]      mdl_nna,
  input  logic signed [24:0]      mdl_nnb,
  input  logic signed [27:0]      mdl_kx,
  input  logic signed [27:0]      mdl_ky,
  input  logic                    inl_valid,
  input  logic [1:0]              inl_ctx,
  input  logic [4:0]              inl_pair,
  input  logic                    inl_last,

  // finished CUs, oldest first
  output logic                    ret_valid,
  input  logic                    ret_ready,
  output logic signed [22:0]      ret_nd,
  output logic signed [24:0]      ret_nna,
  output logic signed [24:0]      ret_nnb,
  output logic signed [27:0]      ret_kx,
  output logic signed [27:0]      ret_ky,
  output logic [1:0]              ret_lw,
  output logic [2:0]              ret_cu_x,
  output logic [2:0]              ret_cu_y,
  output logic [1:0]              ret_size_w,
  output logic [1:0]              ret_size_h,
  output logic [17:0]             ret_sad
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_PASS1,
    CTX_WAIT1,
    CTX_PASS2,
    CTX_WAIT2,
    CTX_PASS3,
    CTX_WAIT3,
    CTX_DONE
  } ctx_state_t;

  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_LOAD,
    UNIT_RUN,
    UNIT_DRAIN
  } unit_state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  unit_state_t     unit_state;
  logic [1:0]      quadrant;
  logic [3:0]      shape_class;
  logic [1:0]      next_x;
  logic [1:0]      next_y;
  logic            exhausted;

  ctx_state_t      ctx_state [4];
  logic [3:0]      ctx_fail;
  logic [4:0]      ctx_step [4];
  logic [1:0]      alloc_ptr;
  logic [1:0]      retire_ptr;
  logic            lock_valid;
  logic [1:0]      lock_ctx;

  // context storage
  logic [1:0]              ctx_lw [4];
  logic [1:0]              ctx_lh [4];
  logic [1:0]              ctx_x [4];
  logic [1:0]              ctx_y [4];
  logic [1:0]              ctx_quadrant [4];
  logic signed [22:0]      ctx_nd [4];
  logic signed [24:0]      ctx_nna [4];
  logic signed [24:0]      ctx_nnb [4];
  logic signed [27:0]      ctx_kx [4];
  logic signed [27:0]      ctx_ky [4];
  logic [17:0]             ctx_sad [4];

  // --------------------------------------------------------------------------
  // Shape classes in record order
  // --------------------------------------------------------------------------

  logic [1:0] class_lw;
  logic [1:0] class_lh;

  always_comb begin
    case (shape_class)
      4'd0:    begin class_lw = 2'd1; class_lh = 2'd1; end
      4'd1:    begin class_lw = 2'd2; class_lh = 2'd1; end
      4'd2:    begin class_lw = 2'd1; class_lh = 2'd2; end
      4'd3:    begin class_lw = 2'd2; class_lh = 2'd2; end
      4'd4:    begin class_lw = 2'd3; class_lh = 2'd1; end
      4'd5:    begin class_lw = 2'd1; class_lh = 2'd3; end
      4'd6:    begin class_lw = 2'd3; class_lh = 2'd2; end
      4'd7:    begin class_lw = 2'd2; class_lh = 2'd3; end
      default: begin class_lw = 2'd3; class_lh = 2'd3; end
    endcase
  end

  // --------------------------------------------------------------------------
  // Allocation and retirement
  // --------------------------------------------------------------------------

  logic       alloc_fire;
  logic       retire_fire;
  logic [2:0] step_x;
  logic [2:0] step_y;
  logic       row_end;
  logic       class_end;
  logic       reads_pending;

  // CUs with reads to make all belong to one shape class, which tiles the
  // quadrant, so no two of them share a register-file entry or its mark.
  // The first CU of a class waits until the last class has no read left.
  logic       class_start;

  assign class_start = (next_x == 2'd0) && (next_y == 2'd0);
  assign alloc_fire  = (unit_state == UNIT_RUN) && !exhausted &&
                       (ctx_state[alloc_ptr] == CTX_FREE) &&
                       !(class_start && reads_pending);

  assign step_x    = {1'b0, next_x} + (3'd1 << (class_lw - 2'd1));
  assign step_y    = {1'b0, next_y} + (3'd1 << (class_lh - 2'd1));
  assign row_end   = step_x[2];
  assign class_end = row_end && step_y[2];

  assign ret_valid   = (ctx_state[retire_ptr] == CTX_DONE) && !ctx_fail[retire_ptr];
  assign retire_fire = (ctx_state[retire_ptr] == CTX_DONE) &&
                       (ctx_fail[retire_ptr] || ret_ready);

  always_comb begin
    reads_pending = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if ((ctx_state[c] != CTX_FREE) && (ctx_state[c] != CTX_WAIT3) &&
          (ctx_state[c] != CTX_DONE)) begin
        reads_pending = 1'b1;
      end
    end
  end

  always_comb begin
    drained = unit_state == UNIT_DRAIN;
    for (int c = 0; c < 4; c++) begin
      if (ctx_state[c] != CTX_FREE) begin
        drained = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_state  <= UNIT_IDLE;
      quadrant    <= '0;
      shape_class <= '0;
      next_x      <= '0;
      next_y      <= '0;
      exhausted   <= 1'b0;
      load_start  <= 1'b0;
    end else begin
      load_start <= 1'b0;
      case (unit_state)
        UNIT_IDLE: begin
          if (start) begin
            quadrant   <= '0;
            load_start <= 1'b1;
            unit_state <= UNIT_LOAD;
          end
        end
        UNIT_LOAD: begin
          if (load_done) begin
            shape_class <= '0;
            next_x      <= '0;
            next_y      <= '0;
            exhausted   <= 1'b0;
            unit_state  <= UNIT_RUN;
          end
        end
        UNIT_RUN: begin
          if (alloc_fire) begin
            if (class_end) begin
              next_x <= '0;
              next_y <= '0;
              if (shape_class == 4'd8) begin
                exhausted <= 1'b1;
              end else begin
                shape_class <= shape_class + 4'd1;
              end
            end else if (row_end) begin
              next_x <= '0;
              next_y <= step_y[1:0];
            end else begin
              next_x <= step_x[1:0];
            end
          end
          // The next quadrant may overwrite the register file once no CU
          // still has a read to make.
          if (exhausted && !reads_pending) begin
            if (quadrant == 2'd3) begin
              unit_state <= UNIT_DRAIN;
            end else begin
              quadrant   <= quadrant + 2'd1;
              load_start <= 1'b1;
              unit_state <= UNIT_LOAD;
            end
          end
        end
        default: begin
          if (end_push) begin
            unit_state <= UNIT_IDLE;
          end
        end
      endcase
    end
  end

  assign load_quadrant = quadrant;

  // --------------------------------------------------------------------------
  // Read selection
  // --------------------------------------------------------------------------

  // Pass-2 reads go first, because they feed no accumulator and lie on the
  // refit loop. Among them a CU that has not yet started pass 2 goes ahead
  // of one under way, so that a long pass 2 never holds a new model back
  // from the lanes. A pass-1 or pass-3 stream keeps the accumulator until
  // its last chunk.
  logic       pass2_found;
  logic [1:0] pass2_ctx;
  logic       fresh_found;
  logic [1:0] fresh_ctx;
  logic       stream_found;
  logic [1:0] stream_ctx;
  logic       pick_found;
  logic       pick_valid;
  logic [1:0] pick;
  logic       stream_end;

  always_comb begin
    pass2_found  = 1'b0;
    pass2_ctx    = '0;
    fresh_found  = 1'b0;
    fresh_ctx    = '0;
    stream_found = 1'b0;
    stream_ctx   = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (ctx_state[retire_ptr + 2'(offset)] == CTX_PASS2) begin
        pass2_found = 1'b1;
        pass2_ctx   = retire_ptr + 2'(offset);
        if (ctx_step[retire_ptr + 2'(offset)] == 5'd0) begin
          fresh_found = 1'b1;
          fresh_ctx   = retire_ptr + 2'(offset);
        end
      end
      if ((ctx_state[retire_ptr + 2'(offset)] == CTX_PASS1) ||
          (ctx_state[retire_ptr + 2'(offset)] == CTX_PASS3)) begin
        stream_found = 1'b1;
        stream_ctx   = retire_ptr + 2'(offset);
      end
    end
    if (fresh_found) begin
      pick_found = 1'b1;
      pick       = fresh_ctx;
    end else if (pass2_found) begin
      pick_found = 1'b1;
      pick       = pass2_ctx;
    end else if (lock_valid) begin
      pick_found = 1'b1;
      pick       = lock_ctx;
    end else begin
      pick_found = stream_found;
      pick       = stream_ctx;
    end
  end

  // chunk geometry
  // Passes 1 and 3 read a chunk of eight subblocks a cycle, pass 2 one
  // even-odd pair on lanes 0 and 1. A CU starts on an even column and every
  // width is even, so a pair is always two entries of one row.
  logic [1:0]      pick_lw;
  logic [1:0]      pick_lh;
  logic [2:0]      pick_x0;
  logic [2:0]      pick_y0;
  logic [4:0]      pick_step;
  logic [2:0]      pick_size;
  logic [4:0]      pick_last_step;
  logic            pick_last;
  logic [1:0]      pick_pass;
  logic [7:0][2:0] lane_i;
  logic [7:0][2:0] lane_j;
  logic [7:0]      lane_en;
  logic [7:0][5:0] lane_addr;
  logic [1:0][3:0] block;
  logic [1:0]      block_en;

  assign pick_lw    = ctx_lw[pick];
  assign pick_lh    = ctx_lh[pick];
  assign pick_x0    = {ctx_x[pick], 1'b0};
  assign pick_y0    = {ctx_y[pick], 1'b0};
  assign pick_step  = ctx_step[pick];
  assign pick_size  = {1'b0, pick_lw} + {1'b0, pick_lh};

  always_comb begin
    case (ctx_state[pick])
      CTX_PASS2: pick_pass = 2'd2;
      CTX_PASS3: pick_pass = 2'd3;
      default:   pick_pass = 2'd1;
    endcase
  end

  always_comb begin
    if (pick_pass == 2'd2) begin
      case (pick_size)
        3'd3:    pick_last_step = 5'd3;
        3'd4:    pick_last_step = 5'd7;
        3'd5:    pick_last_step = 5'd15;
        3'd6:    pick_last_step = 5'd31;
        default: pick_last_step = 5'd1;
      endcase
    end else begin
      case (pick_size)
        3'd4:    pick_last_step = 5'd1;
        3'd5:    pick_last_step = 5'd3;
        3'd6:    pick_last_step = 5'd7;
        default: pick_last_step = 5'd0;
      endcase
    end
  end

  assign pick_last = pick_step == pick_last_step;

  // The solver takes sums at most every other cycle, so the last chunk of a
  // stream waits a cycle when another stream ended in the cycle before.
  assign pick_valid = pick_found &&
                      !(stream_end && (pick_pass != 2'd2) && pick_last);

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [5:0] index;
      index = (pick_pass == 2'd2) ? {pick_step, 1'(l)} : {pick_step[2:0], 3'(l)};
      case (pick_lw)
        2'd1:    begin lane_i[l] = {2'b00, index[0]}; lane_j[l] = index[3:1]; end
        2'd2:    begin lane_i[l] = {1'b0, index[1:0]}; lane_j[l] = index[4:2]; end
        default: begin lane_i[l] = index[2:0]; lane_j[l] = index[5:3]; end
      endcase
      lane_addr[l] = {pick_y0 + lane_j[l], pick_x0 + lane_i[l]};
      lane_en[l]   = (pick_size != 3'd2) || (l < 4);
    end
  end

  // 8x8 blocks summed during pass 1, two a chunk (one for an 8x8 CU)
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [3:0] index;
      logic [1:0] block_x;
      logic [1:0] block_y;
      index = {pick_step[2:0], 1'(b)};
      case (pick_lw)
        2'd1:    begin block_x = 2'd0; block_y = index[1:0]; end
        2'd2:    begin block_x = {1'b0, index[0]}; block_y = index[2:1]; end
        default: begin block_x = index[1:0]; block_y = index[3:2]; end
      endcase
      block[b]    = {pick_y0[2:1] + block_y, pick_x0[2:1] + block_x};
      block_en[b] = (pick_pass == 2'd1) && ((b == 0) || (pick_size != 3'd2));
    end
  end

  // address and control registers of the read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid  <= 1'b0;
      lock_valid <= 1'b0;
      lock_ctx   <= '0;
      stream_end <= 1'b0;
    end else begin
      iss_valid  <= pick_valid;
      stream_end <= pick_valid && (pick_pass != 2'd2) && pick_last;
      if (pick_valid && (pick_pass != 2'd2)) begin
        lock_valid <= !pick_last;
        lock_ctx   <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    iss_pass     <= pick_pass;
    iss_ctx      <= pick;
    iss_step     <= pick_step;
    iss_first    <= pick_step == 5'd0;
    iss_last     <= pick_last;
    iss_lane_en  <= lane_en;
    iss_lw       <= pick_lw;
    for (int p = 0; p < 4; p++) begin
      iss_j[p] <= lane_j[2 * p];
    end
    iss_pair_column <= lane_i[0][2:1];
    rd_addr      <= lane_addr;
    iss_block    <= block;
    iss_block_en <= block_en;
  end

  assign sel_nd    = ctx_nd[iss_ctx];
  assign sel_nna   = ctx_nna[iss_ctx];
  assign sel_nnb   = ctx_nnb[iss_ctx];
  assign sel_kx    = ctx_kx[iss_ctx];
  assign sel_ky    = ctx_ky[iss_ctx];

  // --------------------------------------------------------------------------
  // Context states
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        ctx_state[c] <= CTX_FREE;
        ctx_fail[c]  <= 1'b0;
        ctx_step[c]  <= '0;
      end
      alloc_ptr  <= '0;
      retire_ptr <= '0;
    end else begin
      if (alloc_fire) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (retire_fire) begin
        retire_ptr <= retire_ptr + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (alloc_fire && (alloc_ptr == 2'(c))) begin
          ctx_state[c] <= CTX_PASS1;
          ctx_fail[c]  <= 1'b0;
          ctx_step[c]  <= '0;
        end
        if (pick_valid && (pick == 2'(c))) begin
          ctx_step[c]  <= pick_last ? 5'd0 : ctx_step[c] + 5'd1;
          if (pick_last) begin
            case (ctx_state[c])
              CTX_PASS1: ctx_state[c] <= CTX_WAIT1;
              CTX_PASS2: ctx_state[c] <= CTX_WAIT2;
              default:   ctx_state[c] <= CTX_WAIT3;
            endcase
          end
        end
        if (mdl_valid && (mdl_ctx == 2'(c))) begin
          ctx_fail[c] <= mdl_fail;
          if ((ctx_state[c] == CTX_WAIT1) && !mdl_fail) begin
            ctx_state[c] <= CTX_PASS2;
          end else begin
            ctx_state[c] <= CTX_DONE;
          end
        end
        if (inl_valid && inl_last && (inl_ctx == 2'(c))) begin
          ctx_state[c] <= CTX_PASS3;
        end
        if (retire_fire && (retire_ptr == 2'(c))) begin
          ctx_state[c] <= CTX_FREE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context storage
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_ctx
    ame_fit_context u_ctx (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .alloc_en       (alloc_fire && (alloc_ptr == 2'(c))),
      .alloc_lw       (class_lw),
      .alloc_lh       (class_lh),
      .alloc_x        (next_x),
      .alloc_y        (next_y),
      .alloc_quadrant (quadrant),
      .model_en       (mdl_valid && (mdl_ctx == 2'(c))),
      .model_nd       (mdl_nd),
      .model_nna      (mdl_nna),
      .model_nnb      (mdl_nnb),
      .model_kx       (mdl_kx),
      .model_ky       (mdl_ky),
      .sad_en         (sad_valid && (sad_ctx == 2'(c))),
      .sad_value      (sad_value),
      .lw             (ctx_lw[c]),
      .lh             (ctx_lh[c]),
      .origin_x       (ctx_x[c]),
      .origin_y       (ctx_y[c]),
      .quadrant       (ctx_quadrant[c]),
      .nd             (ctx_nd[c]),
      .nna            (ctx_nna[c]),
      .nnb            (ctx_nnb[c]),
      .kx             (ctx_kx[c]),
      .ky             (ctx_ky[c]),
      .sad            (ctx_sad[c])
    );
  end

  assign ret_nd     = ctx_nd[retire_ptr];
  assign ret_nna    = ctx_nna[retire_ptr];
  assign ret_nnb    = ctx_nnb[retire_ptr];
  assign ret_kx     = ctx_kx[retire_ptr];
  assign ret_ky     = ctx_ky[retire_ptr];
  assign ret_lw     = ctx_lw[retire_ptr];
  assign ret_cu_x   = {ctx_quadrant[retire_ptr][0], ctx_x[retire_ptr]};
  assign ret_cu_y   = {ctx_quadrant[retire_ptr][1], ctx_y[retire_ptr]};
  assign ret_size_w = ctx_lw[retire_ptr] - 2'd1;
  assign ret_size_h = ctx_lh[retire_ptr] - 2'd1;
  assign ret_sad    = ctx_sad[retire_ptr];

  // --------------------------------------------------------------------------
  // Refit loop limit
  // --------------------------------------------------------------------------

  // Counts from the address register of a CU's last pass-1 read to the cycle
  // its model reaches the residual lanes (the register after the first
  // pass-2 read), or to its failing model for a CU outside the valid area.
  always @(posedge clk) begin : refit_loop_check
    int   age [4];
    logic armed [4];
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        armed[c] = 1'b0;
        age[c]   = 0;
      end else begin
        if (armed[c]) begin
          age[c] = age[c] + 1;
        end
        if (armed[c] && iss_valid && (iss_pass == 2'd2) && (iss_step == 5'd0) &&
            (iss_ctx == 2'(c))) begin
          assert (age[c] + 1 <= 20)
            else $error("refit loop of context %0d took %0d cycles", c, age[c] + 1);
          armed[c] = 1'b0;
        end
        if (armed[c] && mdl_valid && mdl_fail && (mdl_ctx == 2'(c))) begin
          assert (age[c] <= 20)
            else $error("failing model of context %0d took %0d cycles", c, age[c]);
          armed[c] = 1'b0;
        end
        if (iss_valid && (iss_pass == 2'd1) && iss_last && (iss_ctx == 2'(c))) begin
          armed[c] = 1'b1;
          age[c]   = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mark ownership
  // --------------------------------------------------------------------------

  // Every pass-3 read of a CU must find the mark that its own pass 2 wrote.
  // Each CU gets a serial number at allocation, and a shadow table holds
  // the serial number of the CU that wrote each entry's mark last.
  always @(posedge clk) begin : mark_owner_check
    int serial;
    int ctx_serial [4];
    int owner [64];
    if (rst || load_start) begin
      for (int e = 0; e < 64; e++) begin
        owner[e] = -1;
      end
      if (rst) begin
        serial = 0;
      end
    end else begin
      if (iss_valid && (iss_pass == 2'd3)) begin
        for (int l = 0; l < 8; l++) begin
          if (iss_lane_en[l]) begin
            assert (owner[rd_addr[l]] == ctx_serial[iss_ctx])
              else $error("pass-3 read of context %0d finds entry %0d marked by another CU",
                          iss_ctx, rd_addr[l]);
          end
        end
      end
      if (inl_valid) begin
        owner[{inl_pair, 1'b0}] = ctx_serial[inl_ctx];
        owner[{inl_pair, 1'b1}] = ctx_serial[inl_ctx];
      end
      if (alloc_fire) begin
        ctx_serial[alloc_ptr] = serial;
        serial = serial + 1;
      end
    end
  end

endmodule
