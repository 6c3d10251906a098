// ==========================================================================
// ame_search.sv
// Integer search of every subblock of the CTU
// ==========================================================================

module ame_search #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          start,
  output logic          done,
  output logic          win_rd_en_even,
  output logic [7:0]    win_rd_addr_even,
  output logic          win_rd_en_odd,
  output logic [7:0]    win_rd_addr_odd,
  output logic          src_rd_en,
  output logic [7:0]    src_rd_addr,
  input  logic [127:0]  win_rdata_even,
  input  logic [127:0]  win_rdata_odd,
  input  logic [127:0]  src_rdata,
  output logic          fld_wr_en,
  output logic [7:0]    fld_wr_addr,
  output logic [31:0]   fld_wr_data
);

  localparam int QUADS = LANES / 4;

  // Offset of a read from the row pair's first stored word. Aligned word j
  // of a row comes with stored word j + 1 (word 0 with word 0), and a read
  // ahead takes stored word 1. The second row of a bank starts six words on.
  function automatic logic [3:0] stored_offset(input logic [3:0] offset, input logic ahead);
    logic [3:0] row_start;
    logic [3:0] word;
    row_start = (offset >= 4'd5) ? 4'd6 : 4'd0;
    word      = (offset >= 4'd5) ? offset - 4'd5 : offset;
    if (ahead) begin
      stored_offset = row_start + 4'd1;
    end else if (word == 4'd0) begin
      stored_offset = row_start;
    end else begin
      stored_offset = row_start + word + 4'd1;
    end
  endfunction

  if (LANES != 12 && LANES != 16) begin : g_lanes_check
    $error("ame_search: LANES = %0d is not implemented, only 12 and 16 are", LANES);
  end

  logic                busy;
  logic                fld_last;
  logic                row_step;
  logic                boundary;
  logic                load_first;
  logic                load_second;
  logic                load_hold;
  logic                lane_valid;
  logic [1:0]          lane_phase;
  logic [1:0]          sum_valid;
  logic [1:0]          sum_phase [2];

  logic [151:0]        row_even_first;
  logic [151:0]        row_even_second;
  logic [151:0]        row_odd_first;
  logic [151:0]        row_odd_second;
  logic                read_second;
  logic [2:0]          read_word;
  logic                read_ahead;
  logic [127:0]        aligned_even;
  logic [127:0]        aligned_odd;
  logic [127:0]        lane_window [LANES];
  logic [127:0]        quad_source [QUADS];
  logic [12*LANES-1:0] lane_sad;
  logic [QUADS-1:0]    gclk_quad;

  // --------------------------------------------------------------------------
  // Sequencer, read plan and source
  // --------------------------------------------------------------------------

  if (QUADS == 4) begin : g_sixteen

    logic          seq_run;
    logic          seq_warm;
    logic [7:0]    seq_pass;
    logic [3:0]    seq_phase;
    logic          seq_end;

    logic [7:0]    next_pass;
    logic [7:0]    read_pass;
    logic [3:0]    read_half_even;
    logic          current_real;
    logic          next_real;
    logic          window_read;
    logic [3:0]    window_offset;
    logic          window_ahead;
    logic [7:0]    window_pass;
    logic          source_read;
    logic [3:0]    source_row;

    logic          plan_window_read;
    logic [5:0]    plan_half_even;
    logic [5:0]    plan_half_odd;
    logic [3:0]    plan_offset;
    logic          plan_second;
    logic [2:0]    plan_word;
    logic          plan_ahead;
    logic          plan_source_read;
    logic [7:0]    plan_source_addr;
    logic [3:0]    plan_phase;
    logic          plan_parity;
    logic          plan_valid;

    logic [127:0]  source_word;
    logic [127:0]  lane_source;
    logic          gclk_source;

    // sequencer

    // A pass is one subblock row and dy, and its phase is the subblock column
    // that the lanes take two cycles later. A partial pass from phase 5 reads
    // ahead and fills the row buffer before the first one.
    assign seq_end = seq_run & ~seq_warm & (seq_pass == 8'hff) & (seq_phase == 4'd15);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy      <= 1'b0;
        seq_run   <= 1'b0;
        seq_warm  <= 1'b0;
        seq_pass  <= '0;
        seq_phase <= '0;
      end else begin
        if (start & ~busy) begin
          busy      <= 1'b1;
          seq_run   <= 1'b1;
          seq_warm  <= 1'b1;
          seq_pass  <= 8'hff;
          seq_phase <= 4'd5;
        end else begin
          if (fld_last) begin
            busy <= 1'b0;
          end
          if (seq_run) begin
            seq_phase <= seq_phase + 4'd1;
            if (seq_phase == 4'd15) begin
              seq_pass <= seq_pass + 8'd1;
              seq_warm <= 1'b0;
            end
            if (seq_end) begin
              seq_run <= 1'b0;
            end
          end
        end
      end
    end

    // read plan

    // Window reads of a pass, by phase: the third to fifth words of the
    // current rows, then the first two and the third words of the next pass's
    // rows. The offset is 5 for the second row of a bank, plus the word.
    assign next_pass      = seq_pass + 8'd1;
    assign current_real   = seq_run & ~seq_warm;
    assign next_real      = seq_run & (seq_warm | (seq_pass != 8'hff));
    assign read_pass      = seq_phase[3] ? next_pass : seq_pass;
    assign window_pass    = window_ahead ? next_pass : read_pass;
    assign read_half_even = {1'b0, window_pass[3:1]} + {3'b000, window_pass[0]};

    always_comb begin
      window_read   = 1'b0;
      window_offset = 4'd0;
      case (seq_phase)
        4'd2: begin
          window_read   = current_real;
          window_offset = 4'd3;
        end
        4'd3: begin
          window_read   = current_real;
          window_offset = 4'd8;
        end
        4'd6: begin
          window_read   = current_real;
          window_offset = 4'd4;
        end
        4'd7: begin
          window_read   = current_real;
          window_offset = 4'd9;
        end
        4'd9: begin
          window_read   = next_real;
          window_offset = 4'd6;
        end
        4'd10: begin
          window_read   = next_real;
          window_offset = 4'd0;
        end
        4'd11: begin
          window_read   = next_real;
          window_offset = 4'd5;
        end
        4'd12: begin
          window_read   = next_real;
          window_offset = 4'd1;
        end
        4'd14: begin
          window_read   = next_real;
          window_offset = 4'd2;
        end
        4'd15: begin
          window_read   = next_real;
          window_offset = 4'd7;
        end
        4'd5: begin
          window_read   = 1'b0;
          window_offset = 4'd5;
        end
        default: begin
          window_read   = 1'b0;
          window_offset = 4'd0;
        end
      endcase
    end

    // Stored word 1 of the next pass's rows is read ahead in idle phases:
    // the second row's in phase 5, after its early register's last use in
    // phase 9, and the first row's in phase 8, after word 4 in phase 6.
    always_comb begin
      window_ahead = 1'b0;
      case (seq_phase)
        4'd5: window_ahead = 1'b1;
        4'd8: window_ahead = 1'b1;
        default: window_ahead = 1'b0;
      endcase
    end

    // source read four subblocks ahead of the lanes
    assign source_read = (seq_phase >= 4'd12) ? next_real : current_real;
    assign source_row  = (seq_phase >= 4'd12) ? next_pass[7:4] : seq_pass[7:4];

    // Rows 4 by + dy + 8 to + 3 hold two even and two odd rows. The first
    // even row is at half-row 2 by + ceil(dyi / 2), the first odd row at
    // 2 by + floor(dyi / 2), with dyi = dy + 8.
    always_ff @(posedge clk) begin
      if (rst) begin
        plan_window_read <= 1'b0;
        plan_source_read <= 1'b0;
        plan_valid       <= 1'b0;
      end else begin
        plan_window_read <= window_read | (window_ahead & next_real);
        plan_source_read <= source_read;
        plan_valid       <= current_real;
      end
    end

    always_ff @(posedge clk) begin
      plan_half_even   <= {1'b0, window_pass[7:4], 1'b0} + {2'b00, read_half_even};
      plan_half_odd    <= {1'b0, window_pass[7:4], 1'b0} + {3'b000, window_pass[3:1]};
      plan_offset      <= stored_offset(window_offset, window_ahead);
      plan_second      <= window_offset >= 4'd5;
      plan_word        <= window_ahead ? 3'd0 : 3'((window_offset >= 4'd5) ? window_offset - 4'd5 : window_offset);
      plan_ahead       <= window_ahead;
      plan_source_addr <= {source_row, seq_phase + 4'd4};
      plan_phase       <= seq_phase;
      plan_parity      <= seq_pass[0];
    end

    // memory ports and lane controls

    always_ff @(posedge clk) begin
      if (rst) begin
        win_rd_en_even <= 1'b0;
        win_rd_en_odd  <= 1'b0;
        src_rd_en      <= 1'b0;
        lane_valid     <= 1'b0;
      end else begin
        win_rd_en_even <= plan_window_read;
        win_rd_en_odd  <= plan_window_read;
        src_rd_en      <= plan_source_read;
        lane_valid     <= plan_valid;
      end
    end

    always_ff @(posedge clk) begin
      win_rd_addr_even <= {plan_half_even, 2'b00} + {1'b0, plan_half_even, 1'b0} + {4'd0, plan_offset};
      win_rd_addr_odd  <= {plan_half_odd, 2'b00} + {1'b0, plan_half_odd, 1'b0} + {4'd0, plan_offset};
      read_second      <= plan_second;
      read_word        <= plan_word;
      read_ahead       <= plan_ahead;
      src_rd_addr      <= plan_source_addr;
      boundary         <= plan_phase == 4'd15;
      load_first       <= plan_phase[1:0] == 2'd1;
      load_second      <= plan_phase[1:0] == 2'd2;
      load_hold        <= plan_phase == 4'd12;
    end

    ame_clock_gate u_cg_source (
      .clk         (clk),
      .enable      (busy | rst),
      .test_enable (scan_en),
      .gclk        (gclk_source)
    );

    // Lane rows are the even and odd bank's first rows, then their second
    // rows. When the pass starts on an odd row, the odd row comes first, so
    // the source rows are swapped in pairs instead.
    always_ff @(posedge gclk_source) begin
      source_word <= src_rdata;
      if (plan_parity) begin
        lane_source <= {source_word[95:64], source_word[127:96], source_word[31:0], source_word[63:32]};
      end else begin
        lane_source <= source_word;
      end
    end


    // lane inputs
    assign row_step   = 1'b1;
    assign lane_phase = 2'd0;

    for (genvar l = 0; l < 16; l++) begin : g_window
      assign lane_window[l] = {row_odd_second[8*l +: 32], row_even_second[8*l +: 32],
                               row_odd_first[8*l +: 32], row_even_first[8*l +: 32]};
    end

    for (genvar q = 0; q < 4; q++) begin : g_source
      assign quad_source[q] = lane_source;
    end

  end else begin : g_twelve

    // A pass takes 22 slots. In slot c the lanes take quarters 3c to
    // 3c + 2 of the pass, a quarter being four dx of one subblock. Quads A, B
    // and C stand 4, 8 and 12 columns into the row buffer, which stands one
    // subblock left of the pass's first quarter in slot 0. It holds in the
    // slots with c mod 4 = 3 and moves by 16 columns at the end of the pass,
    // so that its other steps match the 16 phases of a pass at 16 lanes,
    // whose loads it keeps.

    logic          seq_run;
    logic          seq_warm;
    logic [7:0]    seq_pass;
    logic [4:0]    seq_slot;
    logic          seq_end;

    logic          ahead_wrap;
    logic [4:0]    ahead_slot;
    logic [3:0]    ahead_base;
    logic          ahead_step;
    logic [3:0]    read_phase;
    logic          read_later;
    logic [7:0]    read_pass;
    logic [3:0]    read_half_even;
    logic          current_real;
    logic          next_real;
    logic          window_read;
    logic [3:0]    window_offset;
    logic          window_ahead;
    logic          source_take;
    logic [4:0]    source_block;
    logic          source_later;
    logic [7:0]    source_pass;
    logic          source_read;

    logic          plan_window_read;
    logic [5:0]    plan_half_even;
    logic [5:0]    plan_half_odd;
    logic [3:0]    plan_offset;
    logic          plan_second;
    logic [2:0]    plan_word;
    logic          plan_ahead;
    logic          plan_source_read;
    logic [7:0]    plan_source_addr;
    logic [4:0]    plan_slot;
    logic [3:0]    plan_base;
    logic [1:0]    plan_next_phase;
    logic          plan_parity;
    logic          plan_valid;

    logic [1:0]    source_phase;
    logic          source_parity;
    logic [127:0]  source_new;
    logic [127:0]  source_a;
    logic [127:0]  source_b;
    logic [127:0]  source_c;
    logic          gclk_source_a;
    logic          gclk_source_b;
    logic          gclk_source_c;

    function automatic logic [3:0] slot_base(input logic [4:0] slot);
      return 4'(7'd3 * 7'(slot[4:2]) + 7'(slot[1:0]) - 7'd1);
    endfunction

    // sequencer
    // The partial pass from slot 12 reads ahead and fills the row buffer and
    // the sources before the first pass.
    assign seq_end = seq_run & ~seq_warm & (seq_pass == 8'hff) & (seq_slot == 5'd21);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy     <= 1'b0;
        seq_run  <= 1'b0;
        seq_warm <= 1'b0;
        seq_pass <= '0;
        seq_slot <= '0;
      end else begin
        if (start & ~busy) begin
          busy     <= 1'b1;
          seq_run  <= 1'b1;
          seq_warm <= 1'b1;
          seq_pass <= 8'hff;
          seq_slot <= 5'd12;
        end else begin
          if (fld_last) begin
            busy <= 1'b0;
          end
          if (seq_run) begin
            if (seq_slot == 5'd21) begin
              seq_slot <= '0;
              seq_pass <= seq_pass + 8'd1;
              seq_warm <= 1'b0;
            end else begin
              seq_slot <= seq_slot + 5'd1;
            end
            if (seq_end) begin
              seq_run <= 1'b0;
            end
          end
        end
      end
    end

    // read plan
    // A word is read two slots ahead of the edge that takes it from the
    // memory's output, because a later read would replace it there. The
    // window word is the one that the 16-lane plan reads two phases before
    // that step.
    assign ahead_wrap   = seq_slot >= 5'd20;
    assign ahead_slot   = ahead_wrap ? seq_slot - 5'd20 : seq_slot + 5'd2;
    assign ahead_base   = slot_base(ahead_slot);
    assign ahead_step   = ahead_slot[1:0] != 2'd3;
    assign read_phase   = ahead_base - 4'd2;
    assign read_later   = read_phase[3] & (ahead_wrap | (ahead_slot >= 5'd3));
    assign read_pass    = seq_pass + {7'd0, read_later};
    assign current_real = seq_run & ~seq_warm;
    assign next_real    = seq_run & (seq_warm | (seq_pass != 8'hff));

    assign read_half_even = {1'b0, read_pass[3:1]} + {3'b000, read_pass[0]};

    always_comb begin
      window_read   = 1'b0;
      window_offset = 4'd0;
      case (read_phase)
        4'd2:    window_offset = 4'd3;
        4'd3:    window_offset = 4'd8;
        4'd6:    window_offset = 4'd4;
        4'd7:    window_offset = 4'd9;
        4'd9:    window_offset = 4'd6;
        4'd10:   window_offset = 4'd0;
        4'd11:   window_offset = 4'd5;
        4'd12:   window_offset = 4'd1;
        4'd14:   window_offset = 4'd2;
        4'd15:   window_offset = 4'd7;
        default: window_offset = 4'd0;
      endcase
      case (read_phase)
        4'd2, 4'd3, 4'd6, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd14, 4'd15: begin
          window_read = ahead_step & (read_later ? next_real : current_real);
        end
        default: begin
          window_read = 1'b0;
        end
      endcase

      // Stored word 1 of the next pass's rows is read ahead in two idle
      // slots: the second row's in slot 12, after word 4 in slot 11, and the
      // first row's in slot 13. Both come before the first reads of the
      // next pass in slot 14.
      window_ahead = 1'b0;
      if (seq_slot == 5'd12) begin
        window_ahead  = 1'b1;
        window_offset = 4'd5;
      end
      if (seq_slot == 5'd13) begin
        window_ahead  = 1'b1;
        window_offset = 4'd0;
      end
    end

    // The source word taken at the end of slot a is the subblock that first
    // appears in slot a + 1. Slot 21 takes the next pass's subblock 0, and
    // slot 20 takes none, because quads A and B idle in slot 21.
    always_comb begin
      source_take  = 1'b1;
      source_block = 5'd0;
      case (ahead_slot[1:0])
        2'd0: source_block = 5'(7'd3 * 7'(ahead_slot[4:2]) + 7'd1);
        2'd1: source_block = 5'(7'd3 * 7'(ahead_slot[4:2]) + 7'd2);
        2'd3: source_block = 5'(7'd3 * 7'(ahead_slot[4:2]) + 7'd3);
        default: source_take = 1'b0;
      endcase
      if (ahead_slot == 5'd20) begin
        source_take = 1'b0;
      end
      if (ahead_slot == 5'd21) begin
        source_block = 5'd16;
      end
    end

    assign source_later = ahead_wrap | source_block[4];
    assign source_pass  = seq_pass + {7'd0, source_later};
    assign source_read  = source_take & (source_later ? next_real : current_real);

    always_ff @(posedge clk) begin
      if (rst) begin
        plan_window_read <= 1'b0;
        plan_source_read <= 1'b0;
        plan_valid       <= 1'b0;
      end else begin
        plan_window_read <= window_read | (window_ahead & next_real);
        plan_source_read <= source_read;
        plan_valid       <= current_real;
      end
    end

    always_ff @(posedge clk) begin
      plan_half_even   <= {1'b0, read_pass[7:4], 1'b0} + {2'b00, read_half_even};
      plan_half_odd    <= {1'b0, read_pass[7:4], 1'b0} + {3'b000, read_pass[3:1]};
      plan_offset      <= stored_offset(window_offset, window_ahead);
      plan_second      <= window_offset >= 4'd5;
      plan_word        <= window_ahead ? 3'd0 : 3'((window_offset >= 4'd5) ? window_offset - 4'd5 : window_offset);
      plan_ahead       <= window_ahead;
      plan_source_addr <= {source_pass[7:4], source_block[3:0]};
      plan_slot        <= seq_slot;
      plan_base        <= slot_base(seq_slot);
      plan_next_phase  <= (seq_slot == 5'd21) ? 2'd0 : seq_slot[1:0] + 2'd1;
      plan_parity      <= seq_pass[0] ^ (seq_slot == 5'd21);
    end

    // memory ports and lane controls
    always_ff @(posedge clk) begin
      if (rst) begin
        win_rd_en_even <= 1'b0;
        win_rd_en_odd  <= 1'b0;
        src_rd_en      <= 1'b0;
        lane_valid     <= 1'b0;
      end else begin
        win_rd_en_even <= plan_window_read;
        win_rd_en_odd  <= plan_window_read;
        src_rd_en      <= plan_source_read;
        lane_valid     <= plan_valid;
      end
    end

    always_ff @(posedge clk) begin
      win_rd_addr_even <= {plan_half_even, 2'b00} + {1'b0, plan_half_even, 1'b0} + {4'd0, plan_offset};
      win_rd_addr_odd  <= {plan_half_odd, 2'b00} + {1'b0, plan_half_odd, 1'b0} + {4'd0, plan_offset};
      read_second      <= plan_second;
      read_word        <= plan_word;
      read_ahead       <= plan_ahead;
      src_rd_addr      <= plan_source_addr;
      row_step         <= plan_slot[1:0] != 2'd3;
      boundary         <= plan_slot == 5'd21;
      load_first       <= plan_base[1:0] == 2'd1;
      load_second      <= plan_base[1:0] == 2'd2;
      load_hold        <= (plan_base == 4'd12) & (plan_slot[1:0] != 2'd3);
      lane_phase       <= plan_slot[1:0];
      source_phase     <= plan_next_phase;
      source_parity    <= plan_parity;
    end

    // sources of the quads
    // Each quad keeps its own source, so that no select stands in front of
    // the lanes. By the phase of the coming slot, A takes the new subblock
    // unless the phase is 3, B takes A's in phase 3 and holds in phase 2,
    // and C takes the new one in phase 0, holds in phase 1 and takes A's
    // otherwise. The new subblock's rows are swapped in pairs when its pass
    // starts on an odd row.
    assign source_new = source_parity ?
                        {src_rdata[95:64], src_rdata[127:96], src_rdata[31:0], src_rdata[63:32]} :
                        src_rdata;

    ame_clock_gate u_cg_source_a (
      .clk         (clk),
      .enable      ((busy & (source_phase != 2'd3)) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_source_a)
    );

    ame_clock_gate u_cg_source_b (
      .clk         (clk),
      .enable      ((busy & (source_phase != 2'd2)) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_source_b)
    );

    ame_clock_gate u_cg_source_c (
      .clk         (clk),
      .enable      ((busy & (source_phase != 2'd1)) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_source_c)
    );

    always_ff @(posedge gclk_source_a) begin
      source_a <= source_new;
    end

    always_ff @(posedge gclk_source_b) begin
      source_b <= (source_phase == 2'd3) ? source_a : source_new;
    end

    always_ff @(posedge gclk_source_c) begin
      source_c <= (source_phase == 2'd0) ? source_new : source_a;
    end

    // lane inputs
    for (genvar m = 0; m < 4; m++) begin : g_window
      assign lane_window[m]     = {row_odd_second[8*(m+4) +: 32], row_even_second[8*(m+4) +: 32],
                                   row_odd_first[8*(m+4) +: 32], row_even_first[8*(m+4) +: 32]};
      assign lane_window[m + 4] = {row_odd_second[8*(m+8) +: 32], row_even_second[8*(m+8) +: 32],
                                   row_odd_first[8*(m+8) +: 32], row_even_first[8*(m+8) +: 32]};
      assign lane_window[m + 8] = {row_odd_second[8*(m+12) +: 32], row_even_second[8*(m+12) +: 32],
                                   row_odd_first[8*(m+12) +: 32], row_even_first[8*(m+12) +: 32]};
    end

    assign quad_source[0] = source_a;
    assign quad_source[1] = source_b;
    assign quad_source[2] = source_c;

  end

  // --------------------------------------------------------------------------
  // Realigners and row buffer
  // --------------------------------------------------------------------------

  ame_search_align #(
    .EARLY     (QUADS == 4)
  ) u_align_even (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_en     (win_rd_en_even),
    .rd_second (read_second),
    .rd_word   (read_word),
    .rd_ahead  (read_ahead),
    .rdata     (win_rdata_even),
    .aligned   (aligned_even)
  );

  ame_search_align #(
    .EARLY     (QUADS == 4)
  ) u_align_odd (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_en     (win_rd_en_odd),
    .rd_second (read_second),
    .rd_word   (read_word),
    .rd_ahead  (read_ahead),
    .rdata     (win_rdata_odd),
    .aligned   (aligned_odd)
  );

  ame_search_rowbank #(
    .BOUNDARY    ((QUADS == 3) ? 16 : 20)
  ) u_rowbank_even (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .step        (row_step),
    .boundary    (boundary),
    .load_first  (load_first),
    .load_second (load_second),
    .load_hold   (load_hold),
    .rdata       (aligned_even),
    .row_first   (row_even_first),
    .row_second  (row_even_second)
  );

  ame_search_rowbank #(
    .BOUNDARY    ((QUADS == 3) ? 16 : 20)
  ) u_rowbank_odd (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .step        (row_step),
    .boundary    (boundary),
    .load_first  (load_first),
    .load_second (load_second),
    .load_hold   (load_hold),
    .rdata       (aligned_odd),
    .row_first   (row_odd_first),
    .row_second  (row_odd_second)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    ame_clock_gate u_cg_quad (
      .clk         (clk),
      .enable      (busy | rst),
      .test_enable (scan_en),
      .gclk        (gclk_quad[q])
    );

    for (genvar l = 4 * q; l < 4 * q + 4; l++) begin : g_lane
      ame_search_lane u_lane (
        .clk    (gclk_quad[q]),
        .window (lane_window[l]),
        .source (quad_source[q]),
        .sad    (lane_sad[12*l +: 12])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    sum_phase[0] <= lane_phase;
    sum_phase[1] <= sum_phase[0];
  end

  // --------------------------------------------------------------------------
  // Minimum and field write
  // --------------------------------------------------------------------------

  ame_search_min #(
    .QUADS       (QUADS)
  ) u_min (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .valid       (sum_valid[1]),
    .phase       (sum_phase[1]),
    .sad         (lane_sad),
    .fld_wr_en   (fld_wr_en),
    .fld_wr_addr (fld_wr_addr),
    .fld_wr_data (fld_wr_data),
    .fld_last    (fld_last)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= fld_last;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy))
        else $error("ame_search: start while busy");
    end
  end

endmodule
