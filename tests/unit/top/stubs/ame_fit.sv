// ==========================================================================
// ame_fit.sv
// Fit stand-in for the top's unit tests
// ==========================================================================

// A CTU with tag t gives 3 + t mod 6 CUs. CU i carries field word i as its
// best SAD and the context in its vector fields.
module ame_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  ctx_tag,
  input  logic [13:0] ctx_pred_x,
  input  logic [13:0] ctx_pred_y,
  input  logic [4:0]  ctx_valid_w,
  input  logic [4:0]  ctx_valid_h,
  input  logic [11:0] ctx_thr,
  output logic        busy,
  output logic        fld_rd_en,
  output logic [7:0]  fld_rd_addr,
  input  logic [31:0] fld_rdata,
  output logic        cu_valid,
  input  logic        cu_ready,
  output logic        cu_last,
  output logic [2:0]  cu_x,
  output logic [2:0]  cu_y,
  output logic [1:0]  cu_size_w,
  output logic [1:0]  cu_size_h,
  output logic [17:0] cu_cpv0_x,
  output logic [17:0] cu_cpv0_y,
  output logic [17:0] cu_cpv1_x,
  output logic [17:0] cu_cpv1_y,
  output logic [17:0] cu_best_sad
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NEXT = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] LAST = 2'd3;

  logic [1:0]  phase;
  logic [7:0]  tag;
  logic [13:0] pred_x;
  logic [13:0] pred_y;
  logic [4:0]  valid_w;
  logic [4:0]  valid_h;
  logic [11:0] thr;
  logic [3:0]  count;
  logic [3:0]  index;
  logic [15:0] delay;
  logic        read_1;
  logic        read_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= IDLE;
      busy      <= 1'b0;
      fld_rd_en <= 1'b0;
      cu_valid  <= 1'b0;
      read_1    <= 1'b0;
      read_2    <= 1'b0;
    end else begin
      fld_rd_en <= 1'b0;
      read_1    <= fld_rd_en;
      read_2    <= read_1;
      if (cu_valid && cu_ready) begin
        cu_valid <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            busy    <= 1'b1;
            tag     <= ctx_tag;
            pred_x  <= ctx_pred_x;
            pred_y  <= ctx_pred_y;
            valid_w <= ctx_valid_w;
            valid_h <= ctx_valid_h;
            thr     <= ctx_thr;
            count   <= 4'(3 + 32'(ctx_tag) % 6);
            index   <= '0;
            delay   <= 16'($urandom_range(0, 200));
            phase   <= NEXT;
          end
        end
        NEXT: begin
          if (delay != 0) begin
            delay <= delay - 16'd1;
          end else if (!cu_valid || cu_ready) begin
            if (index == count) begin
              cu_valid <= 1'b1;
              cu_last  <= 1'b1;
              phase    <= LAST;
            end else begin
              fld_rd_en   <= 1'b1;
              fld_rd_addr <= 8'(index);
              phase       <= READ;
            end
          end
        end
        READ: begin
          if (read_2) begin
            cu_valid    <= 1'b1;
            cu_last     <= 1'b0;
            cu_x        <= index[2:0];
            cu_y        <= {2'b00, index[3]};
            cu_size_w   <= 2'd0;
            cu_size_h   <= 2'd1;
            cu_cpv0_x   <= {6'b0, thr};
            cu_cpv0_y   <= {{4{pred_x[13]}}, pred_x};
            cu_cpv1_x   <= {{4{pred_y[13]}}, pred_y};
            cu_cpv1_y   <= {valid_w, valid_h, tag};
            cu_best_sad <= fld_rdata[17:0];
            index       <= index + 4'd1;
            delay       <= 16'($urandom_range(0, 20));
            phase       <= NEXT;
          end
        end
        LAST: begin
          if (cu_ready) begin
            busy  <= 1'b0;
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
