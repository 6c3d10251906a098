// ==========================================================================
// ame_fit_port_bind.sv
// Read-port checker bound into the fit scheduler
// ==========================================================================

// A bind whose module is absent is dropped without a message, so a run on
// the flat netlist carries none of these checks. The sign-off's bench may
// not bind into the design, so release 1.3's sources instantiate the
// checker in the scheduler instead, by the patch of eco/release13.
bind ame_fit_sched ame_fit_port_assert u_port_assert (
  .clk         (clk),
  .rst         (rst),
  .state       ({ctx_state[3], ctx_state[2], ctx_state[1], ctx_state[0]}),
  .width       ({ctx_lw[3], ctx_lw[2], ctx_lw[1], ctx_lw[0]}),
  .height      ({ctx_lh[3], ctx_lh[2], ctx_lh[1], ctx_lh[0]}),
  .origin_x    ({ctx_x[3], ctx_x[2], ctx_x[1], ctx_x[0]}),
  .origin_y    ({ctx_y[3], ctx_y[2], ctx_y[1], ctx_y[0]}),
  .iss_valid   (iss_valid),
  .iss_pass    (iss_pass),
  .iss_ctx     (iss_ctx),
  .iss_step    (iss_step),
  .iss_last    (iss_last),
  .iss_lane_en (iss_lane_en),
  .rd_addr     (rd_addr)
);
