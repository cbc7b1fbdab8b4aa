// ============================================================================
// back_test_pkg.sv : reference arithmetic and lane traffic for back-end tests
// ============================================================================

`timescale 1ns / 1ps

package back_test_pkg;

  localparam int SUM_MAX = (1 << 21) - 1;
  localparam int SUM_MIN = -(1 << 21);
  localparam int WEIGHT_MAX = (1 << 24) - 1;

  // One update on the lane output bus, loaded into the lane register at edge_index
  typedef struct {
    int           edge_index;
    int           lane;
    int           bank;
    int           address;
    int           weight;
    logic [255:0] products;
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

  function automatic int product_of(logic [255:0] products, int channel);
    logic signed [15:0] value;

    value = products[channel*16 +: 16];
    return int'(value);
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

  function automatic logic [255:0] random_products(int limit);
    logic [255:0] products;

    for (int channel = 0; channel < 16; channel++) begin
      int value;

      value = $urandom_range(2 * limit) - limit;
      products[channel*16 +: 16] = 16'(value);
    end
    return products;
  endfunction

  function automatic logic [255:0] constant_products(int value);
    logic [255:0] products;

    for (int channel = 0; channel < 16; channel++) begin
      products[channel*16 +: 16] = 16'(value);
    end
    return products;
  endfunction

endpackage
