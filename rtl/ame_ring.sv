// ==========================================================================
// ame_ring.sv
// Ring domain: node, registers and crossing sender
// ==========================================================================

module ame_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  input  logic        cfg_ack,
  input  logic        cfg_need,
  output logic        cfg_req,
  output logic [19:0] cfg_hold
);

  logic [11:0] res_thr;
  logic [7:0]  sad_mul;
  logic        config_written;

  ame_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .res_thr        (res_thr),
    .sad_mul        (sad_mul),
    .config_written (config_written)
  );

  ame_ring_send u_send (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .config_value   ({sad_mul, res_thr}),
    .config_written (config_written),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold)
  );

endmodule
