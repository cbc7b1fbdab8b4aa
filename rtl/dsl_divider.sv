// ============================================================================
// dsl_divider.sv : pipelined cell divider, sixteen channels
// ============================================================================

module dsl_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [351:0] in_sums,
  input  logic [23:0]  in_weight,

  output logic         out_valid,
  output logic [127:0] out_data
);

  localparam int CHANNELS = 16;
  localparam int SUM_BITS = 22;
  localparam int WEIGHT_BITS = 24;
  localparam int QUOTIENT_BITS = 9;
  localparam int STEP_FIRST = 2;
  localparam int ROUND_STAGE = STEP_FIRST + QUOTIENT_BITS;
  localparam int OUTPUT_STAGE = ROUND_STAGE + 1;

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------

  logic [OUTPUT_STAGE:0] valid;
  logic [OUTPUT_STAGE:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[OUTPUT_STAGE:1] <= '0;
    end else begin
      valid[OUTPUT_STAGE:1] <= valid[OUTPUT_STAGE-1:0];
    end
  end

  for (genvar stage = 1; stage <= OUTPUT_STAGE; stage++) begin : stage_gate
    dsl_clock_gate gate (
      .clk       (clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Magnitude and restoring steps
  // --------------------------------------------------------------------------

  // State k holds the remainder and the k quotient bits after k steps, quotient bit 8 first.
  // A quotient of 256 or more only needs bit 8, which saturates the result.
  for (genvar k = 0; k <= QUOTIENT_BITS; k++) begin : state
    logic [CHANNELS*SUM_BITS-1:0]      remainder;
    logic [CHANNELS-1:0]               negative;
    logic [WEIGHT_BITS-1:0]            divisor;
    logic                              empty;

    if (k == 0) begin : magnitude
      logic [CHANNELS*SUM_BITS-1:0] next_remainder;

      for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_magnitude
        logic [SUM_BITS-1:0] sum;

        assign sum = in_sums[channel*SUM_BITS +: SUM_BITS];
        assign next_remainder[channel*SUM_BITS +: SUM_BITS] = sum[SUM_BITS-1] ? -sum : sum;
      end

      always_ff @(posedge stage_clk[1]) begin
        remainder <= next_remainder;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          negative[channel] <= in_sums[channel*SUM_BITS+SUM_BITS-1];
        end
        divisor <= in_weight;
        empty <= (in_weight == '0);
      end
    end else begin : step
      localparam int SHIFT = QUOTIENT_BITS - k;

      logic                         divisor_large;
      logic [CHANNELS*SUM_BITS-1:0] next_remainder;
      logic [CHANNELS*k-1:0]        next_quotient;
      logic [CHANNELS*k-1:0]        quotient;

      // Divisor bits shifted beyond the remainder width make it larger than any remainder
      assign divisor_large = |state[k-1].divisor[WEIGHT_BITS-1:SUM_BITS-SHIFT];

      for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_step
        logic [SUM_BITS-1:0] previous;
        logic [SUM_BITS:0]   trial;
        logic                take;

        assign previous = state[k-1].remainder[channel*SUM_BITS +: SUM_BITS];
        assign trial = {1'b0, previous} - ((SUM_BITS + 1)'(state[k-1].divisor[SUM_BITS-1-SHIFT:0]) << SHIFT);
        assign take = ~divisor_large & ~trial[SUM_BITS];
        assign next_remainder[channel*SUM_BITS +: SUM_BITS] = take ? trial[SUM_BITS-1:0] : previous;
        if (k == 1) begin : first_bit
          assign next_quotient[channel] = take;
        end else begin : later_bit
          assign next_quotient[channel*k +: k] = {state[k-1].step.quotient[channel*(k-1) +: k-1], take};
        end
      end

      always_ff @(posedge stage_clk[STEP_FIRST+k-1]) begin
        remainder <= next_remainder;
        quotient <= next_quotient;
        negative <= state[k-1].negative;
        divisor <= state[k-1].divisor;
        empty <= state[k-1].empty;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round half to even
  // --------------------------------------------------------------------------

  logic [CHANNELS*QUOTIENT_BITS-1:0] final_quotient;
  logic [CHANNELS-1:0]               round_up;
  logic [CHANNELS-1:0]               next_round_up;
  logic [CHANNELS-1:0]               final_negative;
  logic                              final_empty;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_round
    logic [WEIGHT_BITS-1:0] twice;
    logic                   odd;

    assign twice = WEIGHT_BITS'({state[QUOTIENT_BITS].remainder[channel*SUM_BITS +: SUM_BITS], 1'b0});
    assign odd = state[QUOTIENT_BITS].step.quotient[channel*QUOTIENT_BITS];
    assign next_round_up[channel] = (twice > state[QUOTIENT_BITS].divisor) | ((twice == state[QUOTIENT_BITS].divisor) & odd);
  end

  always_ff @(posedge stage_clk[ROUND_STAGE]) begin
    round_up <= next_round_up;
    final_quotient <= state[QUOTIENT_BITS].step.quotient;
    final_negative <= state[QUOTIENT_BITS].negative;
    final_empty <= state[QUOTIENT_BITS].empty;
  end

  // --------------------------------------------------------------------------
  // Sign and INT8 saturation
  // --------------------------------------------------------------------------

  logic [127:0] next_data;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_output
    logic                     overflow;
    logic [QUOTIENT_BITS-1:0] magnitude;
    logic [7:0]               result;

    assign overflow = final_quotient[channel*QUOTIENT_BITS+QUOTIENT_BITS-1];
    assign magnitude = {1'b0, final_quotient[channel*QUOTIENT_BITS +: QUOTIENT_BITS-1]} + QUOTIENT_BITS'(round_up[channel]);

    always_comb begin
      if (final_empty) begin
        result = 8'h00;
      end else if (final_negative[channel]) begin
        result = (overflow || magnitude > 9'd128) ? 8'h80 : 8'(-magnitude);
      end else begin
        result = (overflow || magnitude > 9'd127) ? 8'h7F : magnitude[7:0];
      end
    end

    assign next_data[channel*8 +: 8] = result;
  end

  always_ff @(posedge stage_clk[OUTPUT_STAGE]) begin
    out_data <= next_data;
  end

  assign out_valid = valid[OUTPUT_STAGE];

endmodule
