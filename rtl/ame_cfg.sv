// ==========================================================================
// ame_cfg.sv
// Receiving side of the configuration crossing
// ==========================================================================

module ame_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic [19:0] cfg_hold,
  output logic        cfg_ack,
  output logic        cfg_need,
  output logic        cfg_present,
  output logic [11:0] res_thr,
  output logic [7:0]  sad_mul
);

  logic req_sync;
  logic capture;

  // request from the ring domain
  ame_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req),
    .q   (req_sync)
  );

  // handshake
  assign capture = req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack  <= 1'b0;
      cfg_need <= 1'b1;
    end else begin
      if (capture) begin
        cfg_ack <= 1'b1;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
      if (capture) begin
        cfg_need <= 1'b0;
      end
    end
  end

  assign cfg_present = ~cfg_need;

  // The holding register is quasi-static here: it has been stable for two
  // clk cycles when the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (capture) begin
      {sad_mul, res_thr} <= cfg_hold;
    end
  end

endmodule
