// ============================================================================
// back_test_pkg.sv : reference arithmetic and lane traffic for back-end tests
// ============================================================================

`timescale 1ns / 1ps

package back_test_pkg;

  localparam int SUM_MAX = (1 << 21) - 1;
  localparam int SUM_MIN = -(1 << 21);
  localparam int WEIGHT_MAX = (1 << 24) - 1;

  // One update on the lane output bus, loaded into the lane register at edge_index.
  // Every update loaded at one edge belongs to one group and shares its features.
  typedef struct {
    int           edge_index;
    int           lane;
    int           bank;
    int           address;
    int           weight;
    logic [127:0] features;
  } update_t;

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  function automatic int saturate_sum(longint value);
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end
    if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return int'(value);
  endfunction

  function automatic int saturate_weight(longint value);
    return (value > WEIGHT_MAX) ? WEIGHT_MAX : int'(value);
  endfunction

  // Specification section 4.5: feature times weight
  function automatic int product_of(logic [127:0] features, int weight, int channel);
    logic signed [7:0] feature;

    feature = features[channel*8 +: 8];
    return int'(feature) * weight;
  endfunction

  // --------------------------------------------------------------------------
  // Readout: exact quotient, round half to even, INT8 saturation
  // --------------------------------------------------------------------------

  function automatic int cell_quotient(int sum, int weight);
    longint magnitude;
    longint quotient;
    longint remainder;

    if (weight == 0) begin
      return 0;
    end
    magnitude = (sum < 0) ? -longint'(sum) : longint'(sum);
    quotient = magnitude / weight;
    remainder = magnitude % weight;
    if ((2 * remainder > weight) || ((2 * remainder == weight) && (quotient % 2 == 1))) begin
      quotient = quotient + 1;
    end
    if (sum < 0) begin
      quotient = -quotient;
    end
    if (quotient > 127) begin
      return 127;
    end
    if (quotient < -128) begin
      return -128;
    end
    return int'(quotient);
  endfunction

  function automatic logic [127:0] random_features();
    logic [127:0] features;

    for (int channel = 0; channel < 16; channel++) begin
      features[channel*8 +: 8] = 8'($urandom_range(255));
    end
    return features;
  endfunction

  function automatic logic [127:0] constant_features(int value);
    logic [127:0] features;

    for (int channel = 0; channel < 16; channel++) begin
      features[channel*8 +: 8] = 8'(value);
    end
    return features;
  endfunction

endpackage
