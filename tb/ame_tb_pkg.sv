// ==========================================================================
// ame_tb_pkg.sv
// Testbench constants, plusargs and failure reporting
// ==========================================================================

package ame_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // Sizes and constants
  // ------------------------------------------------------------------------
  localparam int WIN_WORDS   = 400;
  localparam int SRC_WORDS   = 256;
  localparam int MAX_CTUS    = 128;
  localparam int MAX_RECORDS = MAX_CTUS * 197;

  // records that can wait between the warp and res_data
  localparam int RESULT_QUEUE_DEPTH = 4;

  localparam logic [6:0]  RING_NODE       = 7'h15;
  localparam logic [7:0]  ADDR_RES_THR    = 8'h00;
  localparam logic [7:0]  ADDR_SAD_MUL    = 8'h01;
  localparam logic [7:0]  ADDR_ID         = 8'h02;
  localparam logic [11:0] RES_THR_DEFAULT = 12'h020;
  localparam logic [7:0]  SAD_MUL_DEFAULT = 8'h18;
  localparam logic [15:0] ID_VALUE        = 16'h0A3E;

  // A write reaches the clk domain within this many ring_clk cycles of the
  // edge that samples its data word.
  localparam int CFG_SETTLE_RING_CYCLES = 16;

  // One ring_clk cycle of the ring driver
  typedef struct packed {
    logic        frame;
    logic [15:0] data;
    logic        rst_n;
    logic        cfg;
  } ring_item_t;

  // ------------------------------------------------------------------------
  // Plusargs
  // ------------------------------------------------------------------------
  function automatic real real_plusarg(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  function automatic int int_plusarg(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  function automatic string string_plusarg(string name, string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value))
      return value;
    return fallback;
  endfunction

  // ------------------------------------------------------------------------
  // Failure
  // ------------------------------------------------------------------------
  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // ------------------------------------------------------------------------
  // Record text
  // ------------------------------------------------------------------------
  function automatic string record_text(logic [108:0] record);
    if (record[108])
      return $sformatf("end tag=%02h count=%0d (raw %028h)", record[107:100],
                       record[7:0], record);
    return $sformatf("result tag=%02h cu=(%0d,%0d) size=%0dx%0d cpv0=(%0d,%0d) cpv1=(%0d,%0d) sad=%0d (raw %028h)",
                     record[107:100], record[99:97], record[96:94],
                     8 << record[93:92], 8 << record[91:90],
                     $signed(record[89:72]), $signed(record[71:54]),
                     $signed(record[53:36]), $signed(record[35:18]),
                     record[17:0], record);
  endfunction

endpackage
