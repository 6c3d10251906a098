// ==========================================================================
// ame_ring_node.sv
// Ring stage and configuration register map
// ==========================================================================

module ame_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic [11:0] res_thr,
  output logic [7:0]  sad_mul,
  output logic        config_written
);

  localparam logic [6:0]  NODE            = 7'h15;
  localparam logic [7:0]  ADDR_RES_THR    = 8'h00;
  localparam logic [7:0]  ADDR_SAD_MUL    = 8'h01;
  localparam logic [7:0]  ADDR_ID         = 8'h02;
  localparam logic [11:0] RES_THR_DEFAULT = 12'h020;
  localparam logic [7:0]  SAD_MUL_DEFAULT = 8'h18;
  localparam logic [15:0] ID_VALUE        = 16'h0A3E;

  logic        header_pending;
  logic [15:0] header;
  logic [15:0] stage_data;
  logic        stage_frame;
  logic        hit;
  logic        read_hit;
  logic        write_hit;
  logic [15:0] read_value;

  // frame decode
  assign hit       = header_pending & ~ring_in_frame & (header[14:8] == NODE);
  assign read_hit  = hit & header[15];
  assign write_hit = hit & ~header[15];

  always_comb begin
    case (header[7:0])
      ADDR_RES_THR: read_value = {4'h0, res_thr};
      ADDR_SAD_MUL: read_value = {8'h00, sad_mul};
      ADDR_ID:      read_value = ID_VALUE;
      default:      read_value = 16'h0000;
    endcase
  end

  // header register, needs no reset behind header_pending
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      header <= ring_in_data;
    end
  end

  // stage and registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header_pending <= 1'b0;
      stage_data     <= 16'h0000;
      stage_frame    <= 1'b0;
      res_thr        <= RES_THR_DEFAULT;
      sad_mul        <= SAD_MUL_DEFAULT;
    end else begin
      header_pending <= ring_in_frame;
      stage_frame    <= ring_in_frame;
      stage_data     <= read_hit ? read_value : ring_in_data;
      if (write_hit && header[7:0] == ADDR_RES_THR) begin
        res_thr <= ring_in_data[11:0];
      end
      if (write_hit && header[7:0] == ADDR_SAD_MUL) begin
        sad_mul <= ring_in_data[7:0];
      end
    end
  end

  assign config_written = ~ring_rst & write_hit &
                          (header[7:0] == ADDR_RES_THR || header[7:0] == ADDR_SAD_MUL);

  // outputs held at 0 from the first reset edge on
  assign ring_out_data  = ring_rst ? 16'h0000 : stage_data;
  assign ring_out_frame = ~ring_rst & stage_frame;

endmodule
