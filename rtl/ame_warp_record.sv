// ==========================================================================
// ame_warp_record.sv
// Warp CU table, SAD check and record output
// ==========================================================================

module ame_warp_record #(
  parameter int DEPTH      = 4,
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [7:0]            ctx_tag,

  // CU queue from the fit
  input  logic                  cu_valid,
  output logic                  cu_ready,
  input  logic                  cu_last,
  input  logic [2:0]            cu_x,
  input  logic [2:0]            cu_y,
  input  logic [1:0]            cu_size_w,
  input  logic [1:0]            cu_size_h,
  input  logic [17:0]           cu_cpv0_x,
  input  logic [17:0]           cu_cpv0_y,
  input  logic [17:0]           cu_cpv1_x,
  input  logic [17:0]           cu_cpv1_y,
  input  logic [17:0]           cu_best_sad,

  // setup port
  output logic                  setup_fresh,
  output logic                  setup_last,
  output logic [INDEX_BITS-1:0] setup_index,
  output logic [2:0]            setup_x,
  output logic [2:0]            setup_y,
  output logic [1:0]            setup_size_w,
  output logic [1:0]            setup_size_h,
  output logic [17:0]           setup_cpv0_x,
  output logic [17:0]           setup_cpv0_y,
  output logic [17:0]           setup_cpv1_x,
  output logic [17:0]           setup_cpv1_y,
  output logic [17:0]           setup_best_sad,
  input  logic                  setup_next,
  input  logic                  limit_wr_en,
  input  logic [21:0]           limit_wr_data,

  // warped SAD of a CU
  input  logic                  done_valid,
  input  logic [INDEX_BITS-1:0] done_index,
  input  logic [17:0]           done_sad,

  // records
  output logic                  rec_valid,
  output logic [108:0]          rec_data,
  input  logic                  rec_ready,
  output logic                  ctu_done
);

  // ------------------------------------------------------------------------
  // CU table
  // ------------------------------------------------------------------------

  // cu_x, cu_y, size_w, size_h, cpv0_x, cpv0_y, cpv1_x, cpv1_y as in the record
  localparam int FIELD_BITS = 82;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_fresh;
  logic [DEPTH-1:0]      entry_done;
  logic [DEPTH-1:0]      entry_pass;
  logic [DEPTH-1:0]      entry_last;
  logic [FIELD_BITS-1:0] entry_fields [DEPTH];
  logic [21:0]           entry_limit [DEPTH];
  logic [17:0]           entry_sad [DEPTH];

  logic [INDEX_BITS-1:0] write_ptr;
  logic [INDEX_BITS-1:0] setup_ptr;
  logic [INDEX_BITS-1:0] head_ptr;
  logic [INDEX_BITS:0]   occupancy;
  logic                  blocked;
  logic [7:0]            record_count;

  logic                  take;
  logic                  pop;
  logic                  load;
  logic                  done_pass;

  assign take = cu_valid & cu_ready;

  // The limit holds the best SAD sum until the setup replaces it with
  // SAD_MUL times that sum over 16.
  assign done_pass = ({4'b0, done_sad} <= entry_limit[done_index]);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take_here;
    logic limit_here;
    logic done_here;
    logic gclk_fields;
    logic gclk_limit;
    logic gclk_sad;
    logic [FIELD_BITS-1:0] fields;
    logic [21:0]           limit;
    logic [17:0]           sad;

    assign take_here  = take & (write_ptr == INDEX_BITS'(e));
    assign limit_here = limit_wr_en & (setup_ptr == INDEX_BITS'(e));
    assign done_here  = done_valid & (done_index == INDEX_BITS'(e));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_fresh[e] <= 1'b0;
        entry_done[e]  <= 1'b0;
        entry_pass[e]  <= 1'b0;
        entry_last[e]  <= 1'b0;
      end else if (take_here) begin
        entry_valid[e] <= 1'b1;
        entry_fresh[e] <= 1'b1;
        entry_done[e]  <= cu_last;
        entry_pass[e]  <= 1'b0;
        entry_last[e]  <= cu_last;
      end else begin
        if (pop & (head_ptr == INDEX_BITS'(e))) begin
          entry_valid[e] <= 1'b0;
        end
        if (setup_next & (setup_ptr == INDEX_BITS'(e))) begin
          entry_fresh[e] <= 1'b0;
        end
        if (done_here) begin
          entry_done[e] <= 1'b1;
          entry_pass[e] <= done_pass;
        end
      end
    end

    ame_clock_gate u_cg_fields (
      .clk         (clk),
      .enable      (take_here | rst),
      .test_enable (scan_en),
      .gclk        (gclk_fields)
    );

    always_ff @(posedge gclk_fields) begin
      fields <= {cu_x, cu_y, cu_size_w, cu_size_h, cu_cpv0_x, cu_cpv0_y, cu_cpv1_x, cu_cpv1_y};
    end

    ame_clock_gate u_cg_limit (
      .clk         (clk),
      .enable      (take_here | limit_here | rst),
      .test_enable (scan_en),
      .gclk        (gclk_limit)
    );

    always_ff @(posedge gclk_limit) begin
      limit <= take_here ? {4'b0, cu_best_sad} : limit_wr_data;
    end

    ame_clock_gate u_cg_sad (
      .clk         (clk),
      .enable      (done_here | rst),
      .test_enable (scan_en),
      .gclk        (gclk_sad)
    );

    always_ff @(posedge gclk_sad) begin
      sad <= done_sad;
    end

    assign entry_fields[e] = fields;
    assign entry_limit[e]  = limit;
    assign entry_sad[e]    = sad;
  end

  // setup port
  assign setup_fresh    = entry_fresh[setup_ptr];
  assign setup_last     = entry_last[setup_ptr];
  assign setup_index    = setup_ptr;
  assign {setup_x, setup_y, setup_size_w, setup_size_h,
          setup_cpv0_x, setup_cpv0_y, setup_cpv1_x, setup_cpv1_y} = entry_fields[setup_ptr];
  assign setup_best_sad = entry_limit[setup_ptr][17:0];

  // ------------------------------------------------------------------------
  // Head: failing CUs leave the table without a record
  // ------------------------------------------------------------------------

  logic head_done;
  logic head_emit;

  assign head_done = entry_valid[head_ptr] & entry_done[head_ptr];
  assign head_emit = entry_last[head_ptr] | entry_pass[head_ptr];
  assign pop       = head_done & (~head_emit | ~rec_valid | rec_ready);
  assign load      = pop & head_emit;

  // Intake stops after an end marker until its end record is taken, so the
  // context never changes under a CU in the table.
  logic [INDEX_BITS:0] occupancy_next;
  logic                blocked_next;

  assign occupancy_next = occupancy + {{INDEX_BITS{1'b0}}, take} - {{INDEX_BITS{1'b0}}, pop};
  assign blocked_next   = (blocked | (take & cu_last)) & ~ctu_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      setup_ptr    <= '0;
      head_ptr     <= '0;
      occupancy    <= '0;
      blocked      <= 1'b0;
      cu_ready     <= 1'b0;
      record_count <= 8'd0;
    end else begin
      if (take) begin
        write_ptr <= next_index(write_ptr);
      end
      if (setup_next) begin
        setup_ptr <= next_index(setup_ptr);
      end
      if (pop) begin
        head_ptr <= next_index(head_ptr);
      end
      if (load) begin
        record_count <= entry_last[head_ptr] ? 8'd0 : record_count + 8'd1;
      end
      occupancy <= occupancy_next;
      blocked   <= blocked_next;
      cu_ready  <= (occupancy_next < (INDEX_BITS + 1)'(DEPTH)) & ~blocked_next;
    end
  end

  // ------------------------------------------------------------------------
  // Record output
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      ctu_done  <= 1'b0;
    end else begin
      rec_valid <= load | (rec_valid & ~rec_ready);
      ctu_done  <= rec_valid & rec_ready & rec_data[108];
    end
  end

  logic gclk_record;

  ame_clock_gate u_cg_record (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gclk        (gclk_record)
  );

  always_ff @(posedge gclk_record) begin
    if (entry_last[head_ptr]) begin
      rec_data <= {1'b1, ctx_tag, 92'b0, record_count};
    end else begin
      rec_data <= {1'b0, ctx_tag, entry_fields[head_ptr], entry_sad[head_ptr]};
    end
  end

  // ------------------------------------------------------------------------
  // Table invariants
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (take) begin
        assert (!entry_valid[write_ptr])
          else $error("warp table: CU written over a live entry");
      end
      if (setup_next) begin
        assert (entry_valid[setup_ptr] && entry_fresh[setup_ptr])
          else $error("warp table: setup of an entry that is not waiting");
      end
      if (done_valid) begin
        assert (entry_valid[done_index] && !entry_fresh[done_index] && !entry_done[done_index])
          else $error("warp table: SAD for an entry that is not in flight");
      end
      assert (occupancy <= (INDEX_BITS + 1)'(DEPTH))
        else $error("warp table: occupancy above depth");
    end
  end

endmodule
