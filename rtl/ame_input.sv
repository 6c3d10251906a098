// ==========================================================================
// ame_input.sv
// Input unit: streams, command queue, buffer sets, scheduler
// ==========================================================================

module ame_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // ports
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [45:0]  cmd_data,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  // configuration in the clk domain
  input  logic         cfg_present,
  input  logic [11:0]  cfg_res_thr,
  input  logic [7:0]   cfg_sad_mul,

  // writes into the loading set
  output logic         win_wr_en,
  output logic         win_wr_set,
  output logic         win_wr_odd,
  output logic [7:0]   win_wr_addr,
  output logic [127:0] win_wr_data,
  output logic         src_wr_en,
  output logic         src_wr_set,
  output logic [7:0]   src_wr_addr,
  output logic [127:0] src_wr_data,

  // SRAM port owners per set
  output logic [1:0]   own_input,
  output logic [1:0]   own_search,
  output logic [1:0]   own_fit,
  output logic [1:0]   own_warp,
  output logic         search_set,
  output logic         fit_set,
  output logic         warp_set,

  // search
  output logic         search_start,
  input  logic         search_done,

  // fit
  output logic         fit_start,
  input  logic         fit_busy,
  output logic [7:0]   fit_ctx_tag,
  output logic [13:0]  fit_ctx_pred_x,
  output logic [13:0]  fit_ctx_pred_y,
  output logic [4:0]   fit_ctx_valid_w,
  output logic [4:0]   fit_ctx_valid_h,
  output logic [11:0]  fit_ctx_thr,

  // warp
  output logic [13:0]  warp_ctx_pred_x,
  output logic [13:0]  warp_ctx_pred_y,
  output logic [7:0]   warp_ctx_mul,
  output logic [7:0]   warp_ctx_tag,
  input  logic         warp_ctu_done
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] LOADED = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;
  localparam logic [1:0] POST   = 2'd3;

  // context fields: tag, pred_x, pred_y, valid_w, valid_h, thr, mul
  localparam int CTX_BITS = 66;

  logic [1:0]          state [2];
  logic [CTX_BITS-1:0] set_context [2];
  logic [1:0]          gclk_set_context;
  logic [1:0]          fit_started;
  logic                load_set;
  logic                search_next;
  logic                fit_next;
  logic                search_busy;
  logic                fit_start_delayed;

  logic                set_free;
  logic                win_complete;
  logic                src_complete;
  logic                loaded;
  logic                head_valid;
  logic [45:0]         head_cmd;
  logic [11:0]         head_res_thr;
  logic [7:0]          head_sad_mul;
  logic                search_go;
  logic                fit_idle;
  logic                fit_go;
  logic [4:0]          head_valid_w;
  logic [4:0]          head_valid_h;
  logic [CTX_BITS-1:0] head_context;

  // command queue
  ame_input_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cfg_present  (cfg_present),
    .cfg_res_thr  (cfg_res_thr),
    .cfg_sad_mul  (cfg_sad_mul),
    .head_valid   (head_valid),
    .head_cmd     (head_cmd),
    .head_res_thr (head_res_thr),
    .head_sad_mul (head_sad_mul),
    .pop          (search_go)
  );

  // stream writers
  assign set_free = (state[load_set] == FREE);
  assign loaded   = win_complete & src_complete;

  ame_input_window u_window (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .set_free  (set_free),
    .load_set  (load_set),
    .restart   (loaded),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_data  (win_data),
    .complete  (win_complete),
    .wr_en     (win_wr_en),
    .wr_set    (win_wr_set),
    .wr_odd    (win_wr_odd),
    .wr_addr   (win_wr_addr),
    .wr_data   (win_wr_data)
  );

  ame_input_source u_source (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .set_free  (set_free),
    .load_set  (load_set),
    .restart   (loaded),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .complete  (src_complete),
    .wr_en     (src_wr_en),
    .wr_set    (src_wr_set),
    .wr_addr   (src_wr_addr),
    .wr_data   (src_wr_data)
  );

  // scheduling
  assign search_go = ~search_busy & head_valid & (state[search_next] == LOADED);

  // The fit's busy may rise with start or a cycle later, so it is read only
  // from the second cycle after start on.
  assign fit_idle = ~fit_busy & ~fit_start & ~fit_start_delayed;
  assign fit_go   = fit_idle & (state[fit_next] == POST) & ~fit_started[fit_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_set          <= 1'b0;
      search_next       <= 1'b0;
      search_set        <= 1'b0;
      fit_next          <= 1'b0;
      fit_set           <= 1'b0;
      warp_set          <= 1'b0;
      search_busy       <= 1'b0;
      search_start      <= 1'b0;
      fit_start         <= 1'b0;
      fit_start_delayed <= 1'b0;
    end else begin
      if (loaded) begin
        load_set <= ~load_set;
      end
      if (search_go) begin
        search_next <= ~search_next;
        search_set  <= search_next;
      end
      if (fit_go) begin
        fit_next <= ~fit_next;
        fit_set  <= fit_next;
      end
      if (warp_ctu_done) begin
        warp_set <= ~warp_set;
      end
      if (search_go) begin
        search_busy <= 1'b1;
      end else if (search_done) begin
        search_busy <= 1'b0;
      end
      search_start      <= search_go;
      fit_start         <= fit_go;
      fit_start_delayed <= fit_start;
    end
  end

  // set states: free, loaded, search, post
  for (genvar k = 0; k < 2; k++) begin : g_set
    always_ff @(posedge clk) begin
      if (rst) begin
        state[k]       <= FREE;
        fit_started[k] <= 1'b0;
      end else begin
        if (loaded && load_set == 1'(k)) begin
          state[k] <= LOADED;
        end
        if (search_go && search_next == 1'(k)) begin
          state[k] <= SEARCH;
        end
        if (search_done && search_set == 1'(k)) begin
          state[k] <= POST;
        end
        if (warp_ctu_done && warp_set == 1'(k)) begin
          state[k] <= FREE;
        end
        if (fit_go && fit_next == 1'(k)) begin
          fit_started[k] <= 1'b1;
        end else if (warp_ctu_done && warp_set == 1'(k)) begin
          fit_started[k] <= 1'b0;
        end
      end
    end

    assign own_input[k]  = (state[k] == FREE) | (state[k] == LOADED);
    assign own_search[k] = (state[k] == SEARCH);
    assign own_fit[k]    = (state[k] == POST) & (fit_set == 1'(k));
    assign own_warp[k]   = (state[k] == POST) & (warp_set == 1'(k));

    // context, written when the set's CTU starts its search
    ame_clock_gate u_cg_context (
      .clk         (clk),
      .enable      ((search_go & (search_next == 1'(k))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_set_context[k])
    );

    logic [CTX_BITS-1:0] stored;

    always_ff @(posedge gclk_set_context[k]) begin
      stored <= head_context;
    end

    assign set_context[k] = stored;
  end

  // valid sizes above 16 read as 16
  assign head_valid_w = (head_cmd[40:36] > 5'd16) ? 5'd16 : head_cmd[40:36];
  assign head_valid_h = (head_cmd[45:41] > 5'd16) ? 5'd16 : head_cmd[45:41];
  assign head_context = {head_cmd[7:0], head_cmd[21:8], head_cmd[35:22],
                         head_valid_w, head_valid_h, head_res_thr, head_sad_mul};

  // contexts of the fit and the warp
  assign {fit_ctx_tag, fit_ctx_pred_x, fit_ctx_pred_y,
          fit_ctx_valid_w, fit_ctx_valid_h, fit_ctx_thr} = set_context[fit_set][65:8];

  assign warp_ctx_tag    = set_context[warp_set][65:58];
  assign warp_ctx_pred_x = set_context[warp_set][57:44];
  assign warp_ctx_pred_y = set_context[warp_set][43:30];
  assign warp_ctx_mul    = set_context[warp_set][7:0];

  // unit events in their states
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(search_done && !search_busy))
        else $error("search done while no search runs");
      assert (!(warp_ctu_done && state[warp_set] != POST))
        else $error("CTU done for a set not in post");
      assert (!(warp_ctu_done && fit_set == warp_set && !fit_idle && fit_started[warp_set]))
        else $error("CTU done while its fit is busy");
    end
  end

endmodule
