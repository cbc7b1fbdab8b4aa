// ============================================================================
// dsl_splat_lane.sv : two-stage feature times weight, sixteen channels
// ============================================================================

module dsl_splat_lane (
  input  logic         first_clk,
  input  logic         second_clk,

  input  logic [8:0]   weight,
  input  logic [127:0] features,
  output logic [255:0] products
);

  localparam int unsigned CHANNELS = 16;

  // --------------------------------------------------------------------------
  // Stage 1: partial products by weight nibble
  // --------------------------------------------------------------------------

  // w <= 256, so w[8:4] <= 16 and both partial products fit 12 signed bits.
  logic [11:0] partial_low  [CHANNELS];
  logic [11:0] partial_high [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_1
    logic signed [7:0]  feature;
    logic signed [11:0] low;
    logic signed [11:0] high;

    always_comb begin
      feature = features[8*channel +: 8];
      low = feature * $signed({1'b0, weight[3:0]});
      high = feature * $signed({1'b0, weight[8:4]});
    end

    always_ff @(posedge first_clk) begin
      partial_low[channel] <= low;
      partial_high[channel] <= high;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product sum
  // --------------------------------------------------------------------------

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_2
    logic [15:0] sum;
    logic [15:0] product;

    always_comb begin
      sum = {partial_high[channel], 4'd0} + {{4{partial_low[channel][11]}}, partial_low[channel]};
    end

    always_ff @(posedge second_clk) begin
      product <= sum;
    end

    assign products[16*channel +: 16] = product;
  end

endmodule
