// ==========================================================================
// ame_tb_passthru.sv
// Pass-through traffic and two-cycle latency check
// ==========================================================================

module ame_tb_passthru (
  input  logic         clk,
  input  logic         full_rate,
  output logic         pt_in_valid,
  output logic [15:0]  pt_in_tag,
  output logic [255:0] pt_in_data,
  output logic         pt_credit_in,
  input  logic         pt_out_valid,
  input  logic [15:0]  pt_out_tag,
  input  logic [255:0] pt_out_data,
  input  logic         pt_credit_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import ame_tb_pkg::*;

  longint cycle   = 0;
  longint beats   = 0;
  longint credits = 0;
  longint checked = 0;

  logic         hist_valid  [4];
  logic [15:0]  hist_tag    [4];
  logic [255:0] hist_data   [4];
  logic         hist_credit [4];

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Drive
  // ------------------------------------------------------------------------
  // Inputs stay idle for the first four cycles, because two idle cycles are
  // what flushes the stages from an unknown power-up state.
  task automatic drive();
    int percent;
    percent = $urandom_range(99);
    pt_in_tag  = 16'($urandom);
    pt_in_data = random_data();
    if (cycle < 4) begin
      pt_in_valid  = 1'b0;
      pt_credit_in = 1'b0;
    end else if (full_rate) begin
      pt_in_valid  = 1'b1;
      pt_credit_in = percent < 90;
    end else begin
      pt_in_valid  = percent < 50;
      pt_credit_in = $urandom_range(99) < 40;
    end
  endtask

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------
  task automatic check();
    int now;
    int past;
    now  = int'(cycle % 4);
    past = int'((cycle + 2) % 4);
    hist_valid[now]  = pt_in_valid;
    hist_tag[now]    = pt_in_tag;
    hist_data[now]   = pt_in_data;
    hist_credit[now] = pt_credit_in;
    if (pt_in_valid)
      beats++;
    if (pt_credit_in)
      credits++;
    if (cycle < 3)
      return;

    if ($isunknown(pt_out_valid) || $isunknown(pt_credit_out))
      fail($sformatf("pass-through: unknown pt_out_valid or pt_credit_out in cycle %0d at %0.3f ns",
                     cycle, $realtime));
    if (pt_out_valid !== hist_valid[past])
      fail($sformatf("pass-through: pt_out_valid=%0b in cycle %0d at %0.3f ns, pt_in_valid two cycles earlier was %0b",
                     pt_out_valid, cycle, $realtime, hist_valid[past]));
    if (pt_credit_out !== hist_credit[past])
      fail($sformatf("pass-through: pt_credit_out=%0b in cycle %0d at %0.3f ns, pt_credit_in two cycles earlier was %0b",
                     pt_credit_out, cycle, $realtime, hist_credit[past]));
    if (hist_valid[past] && (pt_out_tag !== hist_tag[past] || pt_out_data !== hist_data[past]))
      fail($sformatf("pass-through: beat of cycle %0d left in cycle %0d at %0.3f ns as tag %04h data %064h, expected tag %04h data %064h",
                     cycle - 2, cycle, $realtime, pt_out_tag, pt_out_data,
                     hist_tag[past], hist_data[past]));
    checked++;
  endtask

  // ------------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------------
  initial begin
    real period;
    period       = real_plusarg("period_ns", 0.909);
    pt_in_valid  = 1'b0;
    pt_in_tag    = '0;
    pt_in_data   = '0;
    pt_credit_in = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hist_valid[i]  = 1'b0;
      hist_tag[i]    = '0;
      hist_data[i]   = '0;
      hist_credit[i] = 1'b0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      #(0.10 * period);
      drive();
      #(0.82 * period);
      check();
    end
  end

endmodule
