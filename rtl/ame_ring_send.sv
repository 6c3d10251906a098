// ==========================================================================
// ame_ring_send.sv
// Sending side of the configuration crossing
// ==========================================================================

module ame_ring_send (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [19:0] config_value,
  input  logic        config_written,
  input  logic        cfg_ack,
  input  logic        cfg_need,
  output logic        cfg_req,
  output logic [19:0] cfg_hold
);

  logic ack_sync;
  logic need_sync;
  logic dirty;
  logic idle;
  logic launch;

  // acknowledge and request for values, from clk
  ame_sync #(.WIDTH(1)) u_sync_ack (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  ame_sync #(.WIDTH(1)) u_sync_need (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (cfg_need),
    .q   (need_sync)
  );

  // handshake
  assign idle   = ~cfg_req & ~ack_sync;
  assign launch = ~ring_rst & idle & (dirty | need_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
      dirty   <= 1'b1;
    end else begin
      if (launch) begin
        cfg_req <= 1'b1;
      end else if (ack_sync) begin
        cfg_req <= 1'b0;
      end
      dirty <= config_written | (dirty & ~launch);
    end
  end

  // The holding register is not reset, so that a ring reset in the middle of
  // a transfer cannot change the bits that the clk side may be capturing.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      cfg_hold <= config_value;
    end
  end

  // holding register stable while requested
  assert property (@(posedge ring_clk) $past(cfg_req) !== 1'b1 || cfg_hold === $past(cfg_hold))
    else $error("configuration holding register changed during a transfer");

endmodule
