// ============================================================================
// dsl_splat_lane.sv : two-stage feature times weight, sixteen channels
// ============================================================================

module dsl_splat_lane #(
  parameter int unsigned COPIES = 4
) (
  input  logic                  first_clk,
  input  logic                  second_clk,

  input  logic [COPIES*9-1:0]   weights,
  input  logic [127:0]          features,
  output logic [255:0]          products
);

  localparam int unsigned CHANNELS = 16;
  localparam int unsigned ROWS = 9;
  localparam int unsigned CARRY_LOW = 5;

  // 3:2 compression of three rows, carry in the upper half
  function automatic logic [31:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: carry-save product
  // --------------------------------------------------------------------------

  // The tree leaves carry bits 4..0 at zero, and only the parity of bit 15
  // matters modulo 2^16, so each channel keeps 26 bits.
  logic [14:0]          partial_sum   [CHANNELS];
  logic [14:CARRY_LOW]  partial_carry [CHANNELS];
  logic                 partial_top   [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_1
    logic [7:0]  feature;
    logic [8:0]  weight;
    logic [15:0] row [ROWS];
    logic [31:0] level_1 [3];
    logic [31:0] level_2 [2];
    logic [31:0] level_3;
    logic [31:0] level_4;
    logic [15:0] sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign feature = features[8*channel +: 8];
    assign weight = weights[9*(channel*COPIES/CHANNELS) +: 9];

    // Baugh-Wooley rows: the sign bit of each row is inverted and 2^7 is
    // added, placed in the free bit 7 of the last row.
    for (genvar bit_index = 0; bit_index < ROWS; bit_index++) begin : partial_row
      logic [7:0] term;

      assign term = {~(feature[7] & weight[bit_index]), feature[6:0] & {7{weight[bit_index]}}};
      if (bit_index == ROWS - 1) begin : last_row
        assign row[bit_index] = {term, 8'h80};
      end else begin : shifted_row
        assign row[bit_index] = 16'(term) << bit_index;
      end
    end

    // Row-level Wallace tree
    assign level_1[0] = compress(row[0], row[1], row[2]);
    assign level_1[1] = compress(row[3], row[4], row[5]);
    assign level_1[2] = compress(row[6], row[7], row[8]);
    assign level_2[0] = compress(level_1[0][15:0], level_1[0][31:16], level_1[1][15:0]);
    assign level_2[1] = compress(level_1[1][31:16], level_1[2][15:0], level_1[2][31:16]);
    assign level_3 = compress(level_2[0][15:0], level_2[0][31:16], level_2[1][15:0]);
    assign level_4 = compress(level_3[15:0], level_3[31:16], level_2[1][31:16]);
    assign sum = level_4[15:0];
    assign carry = level_4[31:16];

    always_ff @(posedge first_clk) begin
      partial_sum[channel] <= sum[14:0];
      partial_carry[channel] <= carry[14:CARRY_LOW];
      partial_top[channel] <= sum[15] ^ carry[15];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // --------------------------------------------------------------------------

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : stage_2
    logic [15:0] sum;
    logic [15:0] product;

    assign sum = {partial_top[channel], partial_sum[channel]} + {1'b0, partial_carry[channel], {CARRY_LOW{1'b0}}};

    always_ff @(posedge second_clk) begin
      product <= sum;
    end

    assign products[16*channel +: 16] = product;
  end

endmodule
