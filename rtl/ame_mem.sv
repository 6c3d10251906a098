// ==========================================================================
// ame_mem.sv
// Buffer-set SRAMs and their port selection
// ==========================================================================

module ame_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // owners per set
  input  logic [1:0]   own_input,
  input  logic [1:0]   own_search,
  input  logic [1:0]   own_fit,
  input  logic [1:0]   own_warp,
  input  logic         search_set,
  input  logic         fit_set,
  input  logic         warp_set,

  // input writes
  input  logic         win_wr_en,
  input  logic         win_wr_set,
  input  logic         win_wr_odd,
  input  logic [7:0]   win_wr_addr,
  input  logic [127:0] win_wr_data,
  input  logic         src_wr_en,
  input  logic         src_wr_set,
  input  logic [7:0]   src_wr_addr,
  input  logic [127:0] src_wr_data,

  // search
  input  logic         search_win_rd_en_even,
  input  logic [7:0]   search_win_rd_addr_even,
  input  logic         search_win_rd_en_odd,
  input  logic [7:0]   search_win_rd_addr_odd,
  input  logic         search_src_rd_en,
  input  logic [7:0]   search_src_rd_addr,
  output logic [127:0] search_win_rdata_even,
  output logic [127:0] search_win_rdata_odd,
  output logic [127:0] search_src_rdata,
  input  logic         search_fld_wr_en,
  input  logic [7:0]   search_fld_wr_addr,
  input  logic [31:0]  search_fld_wr_data,

  // fit
  input  logic         fit_fld_rd_en,
  input  logic [7:0]   fit_fld_rd_addr,
  output logic [31:0]  fit_fld_rdata,

  // warp
  input  logic         warp_win_rd_en_even,
  input  logic [7:0]   warp_win_rd_addr_even,
  input  logic         warp_win_rd_en_odd,
  input  logic [7:0]   warp_win_rd_addr_odd,
  input  logic         warp_src_rd_en,
  input  logic [7:0]   warp_src_rd_addr,
  output logic [127:0] warp_win_rdata_even,
  output logic [127:0] warp_win_rdata_odd,
  output logic [127:0] warp_src_rdata
);

  logic [1:0]   even_en;
  logic [1:0]   even_we;
  logic [7:0]   even_addr [2];
  logic [127:0] even_rdata [2];
  logic [1:0]   odd_en;
  logic [1:0]   odd_we;
  logic [7:0]   odd_addr [2];
  logic [127:0] odd_rdata [2];
  logic [1:0]   src_en;
  logic [1:0]   src_we;
  logic [7:0]   src_addr [2];
  logic [127:0] src_rdata [2];
  logic [1:0]   fld_en;
  logic [1:0]   fld_we;
  logic [7:0]   fld_addr [2];
  logic [31:0]  fld_rdata [2];

  // port selection by set state
  for (genvar k = 0; k < 2; k++) begin : g_port
    always_comb begin
      even_en[k]   = 1'b0;
      even_we[k]   = 1'b0;
      even_addr[k] = win_wr_addr;
      odd_en[k]    = 1'b0;
      odd_we[k]    = 1'b0;
      odd_addr[k]  = win_wr_addr;
      src_en[k]    = 1'b0;
      src_we[k]    = 1'b0;
      src_addr[k]  = src_wr_addr;
      if (own_input[k]) begin
        even_en[k] = win_wr_en & (win_wr_set == 1'(k)) & ~win_wr_odd;
        even_we[k] = 1'b1;
        odd_en[k]  = win_wr_en & (win_wr_set == 1'(k)) & win_wr_odd;
        odd_we[k]  = 1'b1;
        src_en[k]  = src_wr_en & (src_wr_set == 1'(k));
        src_we[k]  = 1'b1;
      end else if (own_search[k]) begin
        even_en[k]   = search_win_rd_en_even;
        even_addr[k] = search_win_rd_addr_even;
        odd_en[k]    = search_win_rd_en_odd;
        odd_addr[k]  = search_win_rd_addr_odd;
        src_en[k]    = search_src_rd_en;
        src_addr[k]  = search_src_rd_addr;
      end else if (own_warp[k]) begin
        even_en[k]   = warp_win_rd_en_even;
        even_addr[k] = warp_win_rd_addr_even;
        odd_en[k]    = warp_win_rd_en_odd;
        odd_addr[k]  = warp_win_rd_addr_odd;
        src_en[k]    = warp_src_rd_en;
        src_addr[k]  = warp_src_rd_addr;
      end
    end

    always_comb begin
      fld_en[k]   = 1'b0;
      fld_we[k]   = 1'b0;
      fld_addr[k] = search_fld_wr_addr;
      if (own_search[k]) begin
        fld_en[k] = search_fld_wr_en;
        fld_we[k] = 1'b1;
      end else if (own_fit[k]) begin
        fld_en[k]   = fit_fld_rd_en;
        fld_addr[k] = fit_fld_rd_addr;
      end
    end
  end

  // set 0 window
  ame_sram_256x128 u_w0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (even_en[0]),
    .we      (even_we[0]),
    .addr    (even_addr[0]),
    .wdata   (win_wr_data),
    .rdata   (even_rdata[0])
  );

  ame_sram_256x128 u_w1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (odd_en[0]),
    .we      (odd_we[0]),
    .addr    (odd_addr[0]),
    .wdata   (win_wr_data),
    .rdata   (odd_rdata[0])
  );

  // set 1 window
  ame_sram_256x128 u_w2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (even_en[1]),
    .we      (even_we[1]),
    .addr    (even_addr[1]),
    .wdata   (win_wr_data),
    .rdata   (even_rdata[1])
  );

  ame_sram_256x128 u_w3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (odd_en[1]),
    .we      (odd_we[1]),
    .addr    (odd_addr[1]),
    .wdata   (win_wr_data),
    .rdata   (odd_rdata[1])
  );

  // source
  ame_sram_256x128 u_s0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (src_en[0]),
    .we      (src_we[0]),
    .addr    (src_addr[0]),
    .wdata   (src_wr_data),
    .rdata   (src_rdata[0])
  );

  ame_sram_256x128 u_s1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (src_en[1]),
    .we      (src_we[1]),
    .addr    (src_addr[1]),
    .wdata   (src_wr_data),
    .rdata   (src_rdata[1])
  );

  // motion field
  ame_sram_256x32 u_f0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (fld_en[0]),
    .we      (fld_we[0]),
    .addr    (fld_addr[0]),
    .wdata   (search_fld_wr_data),
    .rdata   (fld_rdata[0])
  );

  ame_sram_256x32 u_f1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (fld_en[1]),
    .we      (fld_we[1]),
    .addr    (fld_addr[1]),
    .wdata   (search_fld_wr_data),
    .rdata   (fld_rdata[1])
  );

  // read data, each unit from its own set
  assign search_win_rdata_even = even_rdata[search_set];
  assign search_win_rdata_odd  = odd_rdata[search_set];
  assign search_src_rdata      = src_rdata[search_set];
  assign warp_win_rdata_even   = even_rdata[warp_set];
  assign warp_win_rdata_odd    = odd_rdata[warp_set];
  assign warp_src_rdata        = src_rdata[warp_set];
  assign fit_fld_rdata         = fld_rdata[fit_set];

  // Every access must reach its SRAM: a unit that drives an enable while its
  // set is not in the unit's state would lose it or collide with the owner.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(win_wr_en && !own_input[win_wr_set]))
        else $error("window write to a set not being loaded");
      assert (!(src_wr_en && !own_input[src_wr_set]))
        else $error("source write to a set not being loaded");
      assert (!((search_win_rd_en_even || search_win_rd_en_odd || search_src_rd_en ||
                 search_fld_wr_en) && !own_search[search_set]))
        else $error("search access to a set not in search");
      assert (!(fit_fld_rd_en && !own_fit[fit_set]))
        else $error("fit access to a set it does not own");
      assert (!((warp_win_rd_en_even || warp_win_rd_en_odd || warp_src_rd_en) &&
                !own_warp[warp_set]))
        else $error("warp access to a set it does not own");
    end
  end

  // one access per SRAM per cycle
  for (genvar k = 0; k < 2; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($countones({win_wr_en & (win_wr_set == 1'(k)) & ~win_wr_odd,
                            search_win_rd_en_even & (search_set == 1'(k)),
                            warp_win_rd_en_even & (warp_set == 1'(k))}) <= 1)
          else $error("two accesses to an even window SRAM in one cycle");
        assert ($countones({win_wr_en & (win_wr_set == 1'(k)) & win_wr_odd,
                            search_win_rd_en_odd & (search_set == 1'(k)),
                            warp_win_rd_en_odd & (warp_set == 1'(k))}) <= 1)
          else $error("two accesses to an odd window SRAM in one cycle");
        assert ($countones({src_wr_en & (src_wr_set == 1'(k)),
                            search_src_rd_en & (search_set == 1'(k)),
                            warp_src_rd_en & (warp_set == 1'(k))}) <= 1)
          else $error("two accesses to a source SRAM in one cycle");
        assert ($countones({search_fld_wr_en & (search_set == 1'(k)),
                            fit_fld_rd_en & (fit_set == 1'(k))}) <= 1)
          else $error("two accesses to a field SRAM in one cycle");
      end
    end
  end

endmodule
