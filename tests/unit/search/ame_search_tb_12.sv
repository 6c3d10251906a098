// ==========================================================================
// ame_search_tb_12.sv
// Search unit testbench at 12 lanes
// ==========================================================================

module ame_search_tb_12;

  ame_search_tb #(
    .LANES (12)
  ) u_bench ();

endmodule
