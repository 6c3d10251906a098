// ==========================================================================
// ame_top_tb.sv
// Top-level unit tests with stand-in datapath units
// ==========================================================================

module ame_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int ring_passed;
  int ring_failed;
  bit ring_finished;
  int passthru_passed;
  int passthru_failed;
  bit passthru_finished;
  int input_passed;
  int input_failed;
  bit input_finished;
  int passed;
  int failed;

  ame_top_ring_test u_ring (
    .passed   (ring_passed),
    .failed   (ring_failed),
    .finished (ring_finished)
  );

  ame_top_passthru_test u_passthru (
    .passed   (passthru_passed),
    .failed   (passthru_failed),
    .finished (passthru_finished)
  );

  ame_top_input_test u_input (
    .passed   (input_passed),
    .failed   (input_failed),
    .finished (input_finished)
  );

  initial begin
    fork
      wait (ring_finished && passthru_finished && input_finished);
      #2000000;
    join_any
    passed = ring_passed + passthru_passed + input_passed;
    failed = ring_failed + passthru_failed + input_failed;
    if (!(ring_finished && passthru_finished && input_finished)) begin
      $display("time-out: ring %0d, pass-through %0d, input %0d finished",
               ring_finished, passthru_finished, input_finished);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top unit tests failed");
    end
    $finish;
  end

endmodule
