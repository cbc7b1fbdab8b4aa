// ============================================================================
// dsl_inv_sigma.sv : inverse standard deviation from depth variance
// ============================================================================

module dsl_inv_sigma
  import dsl_tables_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] variance,
  output logic [15:0] inv_sigma
);

  logic [15:0] clamped;
  logic [2:0]  exponent;
  logic [7:0]  index;
  logic [7:0]  index_q;
  logic [2:0]  exponent_q;
  logic [15:0] seed_q;
  logic [2:0]  seed_exponent_q;

  // ---------------------------------------------------------------------------
  // Stage 1: clamp, normalize by bit pairs
  // ---------------------------------------------------------------------------
  // The exponent is half the leading-zero count, so it is found from the
  // highest nonzero bit pair. The clamp to 4 keeps the exponent at 6 or less.
  assign clamped = (variance < 16'd4) ? 16'd4 : variance;

  always_comb begin
    exponent = 3'd6;
    for (int pair = 1; pair < 8; pair++) begin
      if (clamped[2*pair +: 2] != 2'b00) begin
        exponent = 3'(7 - pair);
      end
    end
  end

  assign index = 8'((clamped << {exponent, 1'b0}) >> 8);

  always_ff @(posedge clk) begin
    index_q    <= index;
    exponent_q <= exponent;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: root table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    seed_q          <= rsqrt_seed(index_q);
    seed_exponent_q <= exponent_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: denormalize
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    inv_sigma <= seed_q >> (3'd6 - seed_exponent_q);
  end

endmodule
