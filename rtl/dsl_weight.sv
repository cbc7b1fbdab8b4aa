// ============================================================================
// dsl_weight.sv : Gaussian weight of one bin, nine stages
// ============================================================================

module dsl_weight
  import dsl_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [2:0]  issue_bank,
  input  logic [5:0]  issue_addr,
  input  logic [6:0]  issue_bin,
  input  logic [15:0] issue_mean,
  input  logic [15:0] issue_inv,

  output logic        weight_valid,
  output logic [2:0]  weight_bank,
  output logic [5:0]  weight_addr,
  output logic [8:0]  weight
);

  localparam int unsigned STAGES = 9;
  localparam logic [15:0] LOG2E_HALF = 16'd47274;
  localparam logic [23:0] T_LIMIT = 24'd12288;

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------

  logic [STAGES:1] valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clock;

  assign stage_enable = {valid[STAGES-1:1], issue_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gate
    dsl_clock_gate stage_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: distance from bin depth to mean
  // --------------------------------------------------------------------------

  // The magnitude of z - m is formed here, so the multiplier stays unsigned.
  logic [7:0]  bin_step;
  logic [14:0] bin_depth;
  logic [16:0] depth_minus_mean;
  logic [15:0] mean_minus_depth;
  logic [15:0] distance;

  always_comb begin
    bin_step = {1'b0, issue_bin} + 8'd2;
    bin_depth = {bin_step, 7'd0};
    depth_minus_mean = {2'b00, bin_depth} - {1'b0, issue_mean};
    mean_minus_depth = issue_mean - {1'b0, bin_depth};
    distance = depth_minus_mean[16] ? mean_minus_depth : depth_minus_mean[15:0];
  end

  logic [15:0] distance_1;
  logic        below_1;
  logic [15:0] inverse_1;
  logic [8:0]  tag_1;

  always_ff @(posedge stage_clock[1]) begin
    tag_1 <= {issue_bank, issue_addr};
    distance_1 <= distance;
    below_1 <= depth_minus_mean[16];
    inverse_1 <= issue_inv;
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance times inverse sigma, byte products
  // --------------------------------------------------------------------------

  // A negative p is floored by p >> 8, so its magnitude rounds up: the low
  // byte of the product only decides that carry.
  logic [15:0] product_low_low;
  logic [15:0] product_low_high;
  logic [15:0] product_high_low;
  logic [15:0] product_high_high;

  always_comb begin
    product_low_low = distance_1[7:0] * inverse_1[7:0];
    product_low_high = distance_1[7:0] * inverse_1[15:8];
    product_high_low = distance_1[15:8] * inverse_1[7:0];
    product_high_high = distance_1[15:8] * inverse_1[15:8];
  end

  logic [7:0]  product_low_low_2;
  logic [15:0] product_low_high_2;
  logic [15:0] product_high_low_2;
  logic [15:0] product_high_high_2;
  logic        round_up_2;
  logic [8:0]  tag_2;

  always_ff @(posedge stage_clock[2]) begin
    tag_2 <= tag_1;
    product_low_low_2 <= product_low_low[15:8];
    product_low_high_2 <= product_low_high;
    product_high_low_2 <= product_high_low;
    product_high_high_2 <= product_high_high;
    round_up_2 <= below_1 & (product_low_low[7:0] != 8'd0);
  end

  // --------------------------------------------------------------------------
  // Stage 3: |t|
  // --------------------------------------------------------------------------

  // Only |t| <= 12288 gives a weight, so the clamp of t to 16 bits never
  // changes the result and is left out.
  logic [23:0] t_magnitude;

  always_comb begin
    t_magnitude = {product_high_high_2, 8'd0} + {8'd0, product_low_high_2} + {8'd0, product_high_low_2} + {16'd0, product_low_low_2} + {23'd0, round_up_2};
  end

  logic [23:0] t_magnitude_3;
  logic [8:0]  tag_3;

  always_ff @(posedge stage_clock[3]) begin
    tag_3 <= tag_2;
    t_magnitude_3 <= t_magnitude;
  end

  // --------------------------------------------------------------------------
  // Stage 4: square of |t|, three partial products, truncation range
  // --------------------------------------------------------------------------

  logic [6:0]  t_upper;
  logic [6:0]  t_lower;
  logic [13:0] square_upper;
  logic [13:0] square_cross;
  logic [13:0] square_lower;
  logic        in_range;

  always_comb begin
    t_upper = t_magnitude_3[13:7];
    t_lower = t_magnitude_3[6:0];
    square_upper = t_upper * t_upper;
    square_cross = t_upper * t_lower;
    square_lower = t_lower * t_lower;
    in_range = t_magnitude_3 <= T_LIMIT;
  end

  logic [13:0] square_upper_4;
  logic [13:0] square_cross_4;
  logic [13:0] square_lower_4;
  logic        in_range_4;
  logic [8:0]  tag_4;

  always_ff @(posedge stage_clock[4]) begin
    tag_4 <= tag_3;
    square_upper_4 <= square_upper;
    square_cross_4 <= square_cross;
    square_lower_4 <= square_lower;
    in_range_4 <= in_range;
  end

  // --------------------------------------------------------------------------
  // Stage 5: square of |t|, sum
  // --------------------------------------------------------------------------

  logic [27:0] square;

  always_comb begin
    square = {square_upper_4, 14'd0} + {6'd0, square_cross_4, 8'd0} + {14'd0, square_lower_4};
  end

  logic [27:0] square_5;
  logic        in_range_5;
  logic [8:0]  tag_5;

  always_ff @(posedge stage_clock[5]) begin
    tag_5 <= tag_4;
    square_5 <= square;
    in_range_5 <= in_range_4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: t^2 times log2(e)/2, two halves
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] scaled_upper;
  logic [29:0] scaled_lower;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    scaled_upper = square_5[27:14] * LOG2E_HALF;
    scaled_lower = square_5[13:0] * LOG2E_HALF;
  end

  logic [29:0] scaled_upper_6;
  logic [15:0] scaled_lower_6;
  logic        in_range_6;
  logic [8:0]  tag_6;

  always_ff @(posedge stage_clock[6]) begin
    tag_6 <= tag_5;
    scaled_upper_6 <= scaled_upper;
    scaled_lower_6 <= scaled_lower[29:14];
    in_range_6 <= in_range_5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: exponent x in UQ4.12 and segment coefficients
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] exponent_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] exponent;
  logic [41:0] coefficients;
  logic [5:0]  offset;
  logic [11:0] offset_square;

  always_comb begin
    exponent_sum = scaled_upper_6 + {14'd0, scaled_lower_6};
    exponent = exponent_sum[28:14];
    coefficients = exp_coefficients(exponent[11:6]);
    offset = exponent[5:0];
    offset_square = offset * offset;
  end

  logic [20:0] constant_7;
  logic [13:0] slope_7;
  logic [6:0]  curve_7;
  logic [5:0]  offset_7;
  logic [11:0] offset_square_7;
  logic [2:0]  shift_7;
  logic        in_range_7;
  logic [8:0]  tag_7;

  always_ff @(posedge stage_clock[7]) begin
    tag_7 <= tag_6;
    constant_7 <= coefficients[41:21];
    slope_7 <= coefficients[20:7];
    curve_7 <= coefficients[6:0];
    offset_7 <= offset;
    offset_square_7 <= offset_square;
    shift_7 <= exponent[14:12];
    in_range_7 <= in_range_6;
  end

  // --------------------------------------------------------------------------
  // Stage 8: linear and quadratic terms, rounding constant
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] linear_term;
  logic [18:0] quadratic_term;
  // verilator lint_on UNUSEDSIGNAL
  logic [20:0] rounding;

  // (y >> n) + 2048 >> 12 equals (y + 2^(11+n)) >> (12+n), so the rounding
  // constant is added to c0 here and the shift is the last step.
  always_comb begin
    rounding = 21'd2048 << shift_7;
    linear_term = slope_7 * offset_7;
    quadratic_term = curve_7 * offset_square_7;
  end

  logic [20:0] constant_8;
  logic [13:0] linear_8;
  logic [6:0]  quadratic_8;
  logic [2:0]  shift_8;
  logic        in_range_8;
  logic [8:0]  tag_8;

  always_ff @(posedge stage_clock[8]) begin
    tag_8 <= tag_7;
    constant_8 <= constant_7 + rounding;
    linear_8 <= linear_term[19:6];
    quadratic_8 <= quadratic_term[18:12];
    shift_8 <= shift_7;
    in_range_8 <= in_range_7;
  end

  // --------------------------------------------------------------------------
  // Stage 9: 2^-f, shift by n
  // --------------------------------------------------------------------------

  logic [20:0] fraction;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] shifted;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    fraction = constant_8 - {7'd0, linear_8} + {14'd0, quadratic_8};
    shifted = fraction >> shift_8;
  end

  logic [8:0]  weight_9;
  logic [8:0]  tag_9;

  always_ff @(posedge stage_clock[9]) begin
    tag_9 <= tag_8;
    weight_9 <= in_range_8 ? shifted[20:12] : 9'd0;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign weight_valid = valid[STAGES];
  assign weight_bank = tag_9[8:6];
  assign weight_addr = tag_9[5:0];
  assign weight = weight_9;

endmodule
