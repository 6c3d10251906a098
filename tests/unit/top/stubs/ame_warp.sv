// ==========================================================================
// ame_warp.sv
// Warp stand-in for the top's unit tests
// ==========================================================================

// CU i of a CTU leaves with sad = best ^ src[i][17:0] ^ even[i][17:0] ^
// odd[i][35:18] and cpv1_y ^ mul, after a random delay, in which the
// window word is read again in every cycle but the last two; the end record
// counts the CUs.
module ame_warp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic         cu_last,
  input  logic [2:0]   cu_x,
  input  logic [2:0]   cu_y,
  input  logic [1:0]   cu_size_w,
  input  logic [1:0]   cu_size_h,
  input  logic [17:0]  cu_cpv0_x,
  input  logic [17:0]  cu_cpv0_y,
  input  logic [17:0]  cu_cpv1_x,
  input  logic [17:0]  cu_cpv1_y,
  input  logic [17:0]  cu_best_sad,
  input  logic [13:0]  ctx_pred_x,
  input  logic [13:0]  ctx_pred_y,
  input  logic [7:0]   ctx_mul,
  input  logic [7:0]   ctx_tag,
  output logic         win_rd_en_even,
  output logic [7:0]   win_rd_addr_even,
  output logic         win_rd_en_odd,
  output logic [7:0]   win_rd_addr_odd,
  output logic         src_rd_en,
  output logic [7:0]   src_rd_addr,
  input  logic [127:0] win_rdata_even,
  input  logic [127:0] win_rdata_odd,
  input  logic [127:0] src_rdata,
  output logic         rec_valid,
  output logic [108:0] rec_data,
  input  logic         rec_ready,
  output logic         ctu_done
);

  localparam logic [1:0] TAKE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] FORM = 2'd2;
  localparam logic [1:0] SEND = 2'd3;

  logic [1:0]   phase;
  logic [7:0]   count;
  logic [108:0] record;
  logic         last;
  logic [15:0]  delay;

  assign cu_ready = ~rst & (phase == TAKE);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= TAKE;
      count          <= '0;
      rec_valid      <= 1'b0;
      ctu_done       <= 1'b0;
      win_rd_en_even <= 1'b0;
      win_rd_en_odd  <= 1'b0;
      src_rd_en      <= 1'b0;
    end else begin
      ctu_done       <= 1'b0;
      win_rd_en_even <= 1'b0;
      win_rd_en_odd  <= 1'b0;
      src_rd_en      <= 1'b0;
      case (phase)
        TAKE: begin
          if (cu_valid) begin
            last   <= cu_last;
            record <= {1'b0, ctx_tag, cu_x, cu_y, cu_size_w, cu_size_h, cu_cpv0_x, cu_cpv0_y,
                       cu_cpv1_x, cu_cpv1_y ^ {10'b0, ctx_mul}, cu_best_sad};
            if (cu_last) begin
              rec_valid <= 1'b1;
              rec_data  <= {1'b1, ctx_tag, 92'b0, count};
              phase     <= SEND;
            end else begin
              win_rd_en_even   <= 1'b1;
              win_rd_en_odd    <= 1'b1;
              src_rd_en        <= 1'b1;
              win_rd_addr_even <= count;
              win_rd_addr_odd  <= count;
              src_rd_addr      <= count;
              delay            <= 16'($urandom_range(0, 250));
              phase            <= WAIT;
            end
          end
        end
        WAIT: begin
          if (delay != 0) begin
            delay <= delay - 16'd1;
          end else if (!src_rd_en) begin
            phase <= FORM;
          end
          if (delay > 16'd2) begin
            win_rd_en_even <= 1'b1;
            win_rd_en_odd  <= 1'b1;
          end
        end
        FORM: begin
          rec_valid <= 1'b1;
          rec_data  <= {record[108:18], record[17:0] ^ src_rdata[17:0] ^
                        win_rdata_even[17:0] ^ win_rdata_odd[35:18]};
          phase     <= SEND;
        end
        SEND: begin
          if (rec_ready) begin
            rec_valid <= 1'b0;
            phase     <= TAKE;
            if (last) begin
              count    <= '0;
              ctu_done <= 1'b1;
            end else begin
              count <= count + 8'd1;
            end
          end
        end
        default: phase <= TAKE;
      endcase
    end
  end

endmodule
