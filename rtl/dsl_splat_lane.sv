// ============================================================================
// dsl_splat_lane.sv : feature times weight, sixteen channels
// ============================================================================

module dsl_splat_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         weight_valid,
  input  logic [2:0]   weight_bank,
  input  logic [5:0]   weight_addr,
  input  logic [8:0]   weight,
  input  logic [127:0] features,

  output logic         lane_valid,
  output logic [2:0]   lane_bank,
  output logic [5:0]   lane_addr,
  output logic [8:0]   lane_weight,
  output logic [255:0] lane_products
);

  localparam int unsigned CHANNELS = 16;

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------

  logic valid_1;
  logic valid_2;
  logic clock_1;
  logic clock_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= weight_valid;
      valid_2 <= valid_1;
    end
  end

  dsl_clock_gate gate_1 (
    .clk       (clk),
    .enable    (weight_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_1)
  );

  dsl_clock_gate gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clock_2)
  );

  // --------------------------------------------------------------------------
  // Stage 1: partial products by weight nibble
  // --------------------------------------------------------------------------

  // w <= 256, so w[8:4] <= 16 and both partial products fit 12 signed bits.
  logic [17:0] tag_1;
  logic [11:0] partial_low_1  [CHANNELS];
  logic [11:0] partial_high_1 [CHANNELS];

  always_ff @(posedge clock_1) begin
    tag_1 <= {weight_bank, weight_addr, weight};
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_1
    logic signed [7:0]  feature;
    logic signed [11:0] partial_low;
    logic signed [11:0] partial_high;

    always_comb begin
      feature = features[8*channel +: 8];
      partial_low = feature * $signed({1'b0, weight[3:0]});
      partial_high = feature * $signed({1'b0, weight[8:4]});
    end

    always_ff @(posedge clock_1) begin
      partial_low_1[channel] <= partial_low;
      partial_high_1[channel] <= partial_high;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product sum
  // --------------------------------------------------------------------------

  logic [17:0] tag_2;
  logic [15:0] product_2 [CHANNELS];

  always_ff @(posedge clock_2) begin
    tag_2 <= tag_1;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_2
    logic [15:0] product;

    always_comb begin
      product = {partial_high_1[channel], 4'd0} + {{4{partial_low_1[channel][11]}}, partial_low_1[channel]};
    end

    always_ff @(posedge clock_2) begin
      product_2[channel] <= product;
    end

    assign lane_products[16*channel +: 16] = product_2[channel];
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign lane_valid = valid_2;
  assign lane_bank = tag_2[17:15];
  assign lane_addr = tag_2[14:9];
  assign lane_weight = tag_2[8:0];

endmodule
