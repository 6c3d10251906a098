// ==========================================================================
// ame_fit_context.sv
// One CU context: geometry, model terms, SAD
// ==========================================================================

module ame_fit_context (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               alloc_en,
  input  logic [1:0]         alloc_lw,
  input  logic [1:0]         alloc_lh,
  input  logic [1:0]         alloc_x,
  input  logic [1:0]         alloc_y,
  input  logic [1:0]         alloc_quadrant,
  input  logic               model_en,
  input  logic signed [22:0] model_nd,
  input  logic signed [24:0] model_nna,
  input  logic signed [24:0] model_nnb,
  input  logic signed [27:0] model_kx,
  input  logic signed [27:0] model_ky,
  input  logic               sad_en,
  input  logic [17:0]        sad_value,
  output logic [1:0]         lw,
  output logic [1:0]         lh,
  output logic [1:0]         origin_x,
  output logic [1:0]         origin_y,
  output logic [1:0]         quadrant,
  output logic signed [22:0] nd,
  output logic signed [24:0] nna,
  output logic signed [24:0] nnb,
  output logic signed [27:0] kx,
  output logic signed [27:0] ky,
  output logic [17:0]        sad
);

  logic gclk_geometry;
  logic gclk_model;
  logic gclk_sad;

  // geometry
  ame_clock_gate u_cg_geometry (
    .clk         (clk),
    .enable      (alloc_en | rst),
    .test_enable (scan_en),
    .gclk        (gclk_geometry)
  );

  always_ff @(posedge gclk_geometry) begin
    if (alloc_en) begin
      lw       <= alloc_lw;
      lh       <= alloc_lh;
      origin_x <= alloc_x;
      origin_y <= alloc_y;
      quadrant <= alloc_quadrant;
    end
  end

  // model terms
  ame_clock_gate u_cg_model (
    .clk         (clk),
    .enable      (model_en | rst),
    .test_enable (scan_en),
    .gclk        (gclk_model)
  );

  always_ff @(posedge gclk_model) begin
    if (model_en) begin
      nd    <= model_nd;
      nna   <= model_nna;
      nnb   <= model_nnb;
      kx    <= model_kx;
      ky    <= model_ky;
    end
  end

  // summed best SAD
  ame_clock_gate u_cg_sad (
    .clk         (clk),
    .enable      (sad_en | rst),
    .test_enable (scan_en),
    .gclk        (gclk_sad)
  );

  always_ff @(posedge gclk_sad) begin
    if (sad_en) begin
      sad <= sad_value;
    end
  end

endmodule
