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

  if (LANES != 16) begin : g_lanes_check
    $error("ame_search: LANES = %0d is not implemented, only 16 is", LANES);
  end

  logic          busy;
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
  logic          source_read;
  logic [3:0]    source_row;

  logic          plan_window_read;
  logic [5:0]    plan_half_even;
  logic [5:0]    plan_half_odd;
  logic [3:0]    plan_offset;
  logic          plan_source_read;
  logic [7:0]    plan_source_addr;
  logic [3:0]    plan_phase;
  logic          plan_parity;
  logic          plan_valid;

  logic          boundary;
  logic          load_first;
  logic          load_second;
  logic          load_hold;
  logic          lane_valid;
  logic [1:0]    sum_valid;

  logic [127:0]  source_word;
  logic [127:0]  lane_source;
  logic [151:0]  row_even_first;
  logic [151:0]  row_even_second;
  logic [151:0]  row_odd_first;
  logic [151:0]  row_odd_second;
  logic [191:0]  lane_sad;
  logic          fld_last;
  logic          gclk_source;
  logic [3:0]    gclk_quad;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // A pass is one subblock row and dy, and its phase is the subblock column
  // that the lanes take two cycles later. A partial pass from phase 9 fills
  // the row buffer before the first one.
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
        seq_phase <= 4'd9;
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

  // --------------------------------------------------------------------------
  // Read plan
  // --------------------------------------------------------------------------

  // Window reads of a pass, by phase: the third to fifth words of the
  // current rows, then the first two and the third words of the next pass's
  // rows. The offset is 5 for the second row of a bank, plus the word.
  assign next_pass      = seq_pass + 8'd1;
  assign current_real   = seq_run & ~seq_warm;
  assign next_real      = seq_run & (seq_warm | (seq_pass != 8'hff));
  assign read_pass      = seq_phase[3] ? next_pass : seq_pass;
  assign read_half_even = {1'b0, read_pass[3:1]} + {3'b000, read_pass[0]};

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
      default: begin
        window_read   = 1'b0;
        window_offset = 4'd0;
      end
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
      plan_window_read <= window_read;
      plan_source_read <= source_read;
      plan_valid       <= current_real;
    end
  end

  always_ff @(posedge clk) begin
    plan_half_even   <= {1'b0, read_pass[7:4], 1'b0} + {2'b00, read_half_even};
    plan_half_odd    <= {1'b0, read_pass[7:4], 1'b0} + {3'b000, read_pass[3:1]};
    plan_offset      <= window_offset;
    plan_source_addr <= {source_row, seq_phase + 4'd4};
    plan_phase       <= seq_phase;
    plan_parity      <= seq_pass[0];
  end

  // --------------------------------------------------------------------------
  // Memory ports and lane controls
  // --------------------------------------------------------------------------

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
    win_rd_addr_even <= {plan_half_even, 2'b00} + {2'b00, plan_half_even} + {4'd0, plan_offset};
    win_rd_addr_odd  <= {plan_half_odd, 2'b00} + {2'b00, plan_half_odd} + {4'd0, plan_offset};
    src_rd_addr      <= plan_source_addr;
    boundary         <= plan_phase == 4'd15;
    load_first       <= plan_phase[1:0] == 2'd1;
    load_second      <= plan_phase[1:0] == 2'd2;
    load_hold        <= plan_phase == 4'd12;
  end

  // --------------------------------------------------------------------------
  // Row buffer and source
  // --------------------------------------------------------------------------

  ame_search_rowbank u_rowbank_even (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .boundary    (boundary),
    .load_first  (load_first),
    .load_second (load_second),
    .load_hold   (load_hold),
    .rdata       (win_rdata_even),
    .row_first   (row_even_first),
    .row_second  (row_even_second)
  );

  ame_search_rowbank u_rowbank_odd (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .boundary    (boundary),
    .load_first  (load_first),
    .load_second (load_second),
    .load_hold   (load_hold),
    .rdata       (win_rdata_odd),
    .row_first   (row_odd_first),
    .row_second  (row_odd_second)
  );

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

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < 4; q++) begin : g_quad
    ame_clock_gate u_cg_quad (
      .clk         (clk),
      .enable      (busy | rst),
      .test_enable (scan_en),
      .gclk        (gclk_quad[q])
    );

    for (genvar l = 4 * q; l < 4 * q + 4; l++) begin : g_lane
      ame_search_lane u_lane (
        .clk    (gclk_quad[q]),
        .window ({row_odd_second[8*l +: 32], row_even_second[8*l +: 32],
                  row_odd_first[8*l +: 32], row_even_first[8*l +: 32]}),
        .source (lane_source),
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

  // --------------------------------------------------------------------------
  // Minimum and field write
  // --------------------------------------------------------------------------

  ame_search_min u_min (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (busy),
    .valid       (sum_valid[1]),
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
