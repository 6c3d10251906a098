// ==========================================================================
// ame_tb_ring.sv
// Ring driver, register model and frame check
// ==========================================================================

module ame_tb_ring (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic [15:0] ring_in_data,
  output logic        ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  import ame_tb_pkg::*;

  localparam int MODE_EXACT  = 0;
  localparam int MODE_EITHER = 1;
  localparam int MODE_ZERO   = 2;

  // ------------------------------------------------------------------------
  // Controls set by the test
  // ------------------------------------------------------------------------
  // background: 0 stray data words only, 1 adds reads, other nodes,
  // unmapped and read-only writes and dropped headers, 2 adds register
  // writes and ring resets
  int          background       = 0;
  logic        coincide_request = 1'b0;
  logic [7:0]  coincide_addr    = '0;
  logic [15:0] coincide_data    = '0;
  real         coincide_edge    = -1.0;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  real         period        = 4.0;
  real         edge_time     = 0.0;
  real         settle_time   = 0.0;
  longint      cycle         = 0;
  ring_item_t  items[$];
  logic        in_flight     = 1'b0;

  logic        rst_d1        = 1'b0;
  logic        rst_d2        = 1'b1;
  logic        drv_frame     = 1'b0;
  logic [15:0] drv_data      = '0;
  logic        seen_frame    = 1'b0;
  logic [15:0] seen_data     = '0;

  logic [11:0] reg_thr       = RES_THR_DEFAULT;
  logic [7:0]  reg_mul       = SAD_MUL_DEFAULT;
  logic        pending       = 1'b0;
  logic [15:0] pending_header = '0;

  int          expect_mode   = MODE_ZERO;
  logic        expect_frame  = 1'b0;
  logic [15:0] expect_data   = '0;
  logic        checking      = 1'b0;

  longint      words_checked = 0;
  longint      reads         = 0;
  longint      writes        = 0;
  longint      resets        = 0;

  // ------------------------------------------------------------------------
  // Test interface
  // ------------------------------------------------------------------------
  function automatic void push(logic frame, logic [15:0] data, logic rst_n, logic cfg);
    ring_item_t item;
    item.frame = frame;
    item.data  = data;
    item.rst_n = rst_n;
    item.cfg   = cfg;
    items.push_back(item);
  endfunction

  function automatic logic [15:0] header(logic read, logic [6:0] node, logic [7:0] addr);
    return {read, node, addr};
  endfunction

  function automatic void write_reg(logic [7:0] addr, logic [15:0] data);
    push(1'b1, header(1'b0, RING_NODE, addr), 1'b1, 1'b0);
    push(1'b0, data, 1'b1, 1'b1);
  endfunction

  function automatic void read_reg(logic [7:0] addr);
    push(1'b1, header(1'b1, RING_NODE, addr), 1'b1, 1'b0);
    push(1'b0, 16'($urandom), 1'b1, 1'b0);
  endfunction

  function automatic void idle(int count);
    for (int i = 0; i < count; i++)
      push(1'b0, 16'($urandom), 1'b1, 1'b0);
  endfunction

  function automatic void reset_cycles(int count);
    for (int i = 0; i < count; i++)
      push(1'($urandom), 16'($urandom), 1'b0, 1'b0);
  endfunction

  function automatic logic busy();
    return items.size() != 0 || in_flight || coincide_request;
  endfunction

  function automatic logic [15:0] read_value(logic [7:0] addr);
    case (addr)
      ADDR_RES_THR: return {4'b0, reg_thr};
      ADDR_SAD_MUL: return {8'b0, reg_mul};
      ADDR_ID:      return ID_VALUE;
      default:      return 16'h0000;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Background frames
  // ------------------------------------------------------------------------
  function automatic logic [6:0] other_node();
    logic [6:0] node;
    node = 7'($urandom);
    if (node == RING_NODE)
      node = node ^ 7'h01;
    return node;
  endfunction

  function automatic logic [7:0] unmapped_addr();
    return 8'($urandom_range(255, 3));
  endfunction

  function automatic void background_frame();
    int choice;
    choice = $urandom_range(background >= 2 ? 11 : 7);
    case (choice)
      0: read_reg(8'($urandom_range(2)));
      1: read_reg(unmapped_addr());
      2: begin
        push(1'b1, header(1'($urandom), other_node(), 8'($urandom)), 1'b1, 1'b0);
        push(1'b0, 16'($urandom), 1'b1, 1'b0);
      end
      3: begin
        push(1'b1, header(1'b0, RING_NODE, ($urandom_range(1) == 0) ? ADDR_ID : unmapped_addr()), 1'b1, 1'b0);
        push(1'b0, 16'($urandom), 1'b1, 1'b0);
      end
      4: begin
        // write header dropped by the read header behind it
        push(1'b1, header(1'b0, RING_NODE, 8'($urandom_range(1))), 1'b1, 1'b0);
        read_reg(8'($urandom_range(2)));
      end
      5: begin
        push(1'b1, header(1'b1, other_node(), 8'($urandom)), 1'b1, 1'b0);
        push(1'b1, header(1'b1, RING_NODE, 8'($urandom_range(2))), 1'b1, 1'b0);
        push(1'b1, header(1'b1, RING_NODE, ADDR_ID), 1'b1, 1'b0);
        push(1'b0, 16'($urandom), 1'b1, 1'b0);
      end
      6: idle(1 + $urandom_range(3));
      7: read_reg(ADDR_ID);
      8, 9: write_reg(8'($urandom_range(1)), 16'($urandom));
      10: begin
        read_reg(8'($urandom_range(2)));
        reset_cycles(4 + $urandom_range(4));
      end
      default: begin
        // ring reset that catches a read frame
        push(1'b1, header(1'b1, RING_NODE, 8'($urandom_range(2))), 1'b1, 1'b0);
        push(1'b0, 16'($urandom), 1'($urandom), 1'b0);
        reset_cycles(4 + $urandom_range(3));
      end
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Model of the node at the edge that samples the previous word
  // ------------------------------------------------------------------------
  task automatic process();
    logic        out_frame;
    logic [15:0] out_data;
    logic [6:0]  node;
    logic [7:0]  addr;
    seen_frame = drv_frame;
    seen_data  = drv_data;
    out_frame  = drv_frame;
    out_data   = drv_data;
    node      = pending_header[14:8];
    addr      = pending_header[7:0];

    if (drv_frame) begin
      pending        = 1'b1;
      pending_header = drv_data;
    end else if (pending) begin
      pending = 1'b0;
      if (node == RING_NODE && pending_header[15]) begin
        out_data = read_value(addr);
        if (rst_d2)
          reads++;
      end else if (node == RING_NODE && rst_d2) begin
        writes++;
        if (addr == ADDR_RES_THR)
          reg_thr = drv_data[11:0];
        else if (addr == ADDR_SAD_MUL)
          reg_mul = drv_data[7:0];
      end
    end

    if (!rst_d2) begin
      reg_thr = RES_THR_DEFAULT;
      reg_mul = SAD_MUL_DEFAULT;
      pending = 1'b0;
    end

    expect_frame = out_frame;
    expect_data  = out_data;
    if (!rst_d1 && !rst_d2)
      expect_mode = MODE_ZERO;
    else if (!rst_d1 || !rst_d2)
      expect_mode = MODE_EITHER;
    else
      expect_mode = MODE_EXACT;
    if (expect_mode == MODE_ZERO)
      checking = 1'b1;
    in_flight = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Drive
  // ------------------------------------------------------------------------
  task automatic drive();
    ring_item_t item;
    logic       was_reset;
    was_reset = !ring_rst_n;

    if (coincide_request && items.size() == 0) begin
      write_reg(coincide_addr, coincide_data);
      coincide_edge    = edge_time + 2.0 * period;
      coincide_request = 1'b0;
    end
    if (items.size() == 0 && background > 0 && $urandom_range(99) < 12)
      background_frame();

    if (items.size() != 0) begin
      item = items.pop_front();
      in_flight = 1'b1;
    end else begin
      item.frame = 1'b0;
      item.data  = 16'($urandom);
      item.rst_n = 1'b1;
      item.cfg   = 1'b0;
    end

    rst_d2        = rst_d1;
    rst_d1        = item.rst_n;
    ring_rst_n    = item.rst_n;
    ring_in_frame = item.frame;
    ring_in_data  = item.data;
    drv_frame     = item.frame;
    drv_data      = item.data;

    // A data word or a release is sampled at the edge ending this cycle.
    if ((item.cfg || was_reset) && item.rst_n
        && settle_time < edge_time + real'(1 + CFG_SETTLE_RING_CYCLES) * period + 0.01)
      settle_time = edge_time + real'(1 + CFG_SETTLE_RING_CYCLES) * period + 0.01;
    if (!item.rst_n && !was_reset)
      resets++;
  endtask

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------
  task automatic check();
    logic ok;
    if (!checking)
      return;
    if ($isunknown({ring_out_frame, ring_out_data}))
      fail($sformatf("ring: unknown ring_out in ring cycle %0d at %0.3f ns (frame=%b data=%h)",
                     cycle, $realtime, ring_out_frame, ring_out_data));
    case (expect_mode)
      MODE_ZERO:
        ok = !ring_out_frame && ring_out_data == 16'h0000;
      MODE_EITHER:
        ok = (!ring_out_frame && ring_out_data == 16'h0000)
             || (ring_out_frame == expect_frame && ring_out_data == expect_data);
      default:
        ok = ring_out_frame == expect_frame && ring_out_data == expect_data;
    endcase
    if (!ok) begin
      string expected;
      if (expect_mode == MODE_ZERO)
        expected = "zero during reset";
      else if (expect_mode == MODE_EITHER)
        expected = $sformatf("zero or frame=%0b data=%04h", expect_frame, expect_data);
      else
        expected = $sformatf("frame=%0b data=%04h", expect_frame, expect_data);
      fail($sformatf("ring: ring cycle %0d at %0.3f ns: out frame=%0b data=%04h, expected %s (input one cycle earlier frame=%0b data=%04h)",
                     cycle, $realtime, ring_out_frame, ring_out_data, expected, seen_frame, seen_data));
    end
    words_checked++;
  endtask

  // ------------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------------
  initial begin
    ring_rst_n    = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    period        = real_plusarg("ring_period_ns", 4.0);
    forever begin
      @(posedge ring_clk);
      cycle++;
      edge_time = $realtime;
      #(0.10 * period);
      process();
      drive();
      #(0.80 * period);
      check();
    end
  end

endmodule
