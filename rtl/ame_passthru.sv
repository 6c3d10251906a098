// ==========================================================================
// ame_passthru.sv
// One pass-through stage, beat forward and credit back
// ==========================================================================

module ame_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_in_valid,
  input  logic [15:0]  beat_in_tag,
  input  logic [255:0] beat_in_data,
  output logic         beat_out_valid,
  output logic [15:0]  beat_out_tag,
  output logic [255:0] beat_out_data,
  input  logic         credit_in,
  output logic         credit_out
);

  logic gclk_beat;

  // The stage has no reset, because a block reset must not drop beats or
  // credits of the top's bus. Its gate enable therefore carries no reset.
  always_ff @(posedge clk) begin
    beat_out_valid <= beat_in_valid;
    credit_out     <= credit_in;
  end

  // tag and data, loaded with a valid beat
  ame_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (beat_in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_beat)
  );

  always_ff @(posedge gclk_beat) begin
    beat_out_tag  <= beat_in_tag;
    beat_out_data <= beat_in_data;
  end

endmodule
