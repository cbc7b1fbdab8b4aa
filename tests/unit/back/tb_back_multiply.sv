// ============================================================================
// tb_back_multiply.sv : exhaustive check of the bank multiplier
// ============================================================================

`timescale 1ns / 1ps

module tb_back_multiply #(
  parameter int COPIES = 1
);

  logic                clk = 1'b0;
  logic [COPIES*9-1:0] weights = '0;
  logic [127:0]        features = '0;
  logic [255:0]        products;

  always #5 clk = ~clk;

  dsl_splat_lane #(
    .COPIES (COPIES)
  ) dut (
    .first_clk  (clk),
    .second_clk (clk),
    .weights    (weights),
    .features   (features),
    .products   (products)
  );

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  // Every 9-bit weight meets every feature value exactly once, spread over the
  // channels and rotated between weights. The expected product is the exact
  // one modulo 2^16, which equals the signed product for weights up to 256.
  int errors = 0;
  int checks = 0;

  logic [127:0] expected_features [$];
  int           expected_weight [$];

  task automatic check_products();
    logic [127:0] applied;
    int           weight;

    applied = expected_features.pop_front();
    weight = expected_weight.pop_front();
    for (int channel = 0; channel < 16; channel++) begin
      logic signed [7:0] feature;
      logic [15:0]       expected;

      feature = applied[8*channel +: 8];
      expected = 16'(int'(feature) * weight);
      checks++;
      if (products[16*channel +: 16] !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("FAIL channel %0d: %0d * %0d gave %h, expected %h", channel, feature, weight,
                   products[16*channel +: 16], expected);
        end
      end
    end
  endtask

  initial begin
    for (int weight = 0; weight < 512; weight++) begin
      for (int step = 0; step < 16; step++) begin
        @(posedge clk);
        #1;
        weights = {COPIES{9'(weight)}};
        for (int channel = 0; channel < 16; channel++) begin
          features[8*channel +: 8] = 8'(16 * step + channel + 37 * weight);
        end
        expected_features.push_back(features);
        expected_weight.push_back(weight);
        if (expected_features.size() > 2) begin
          check_products();
        end
      end
    end
    repeat (2) begin
      @(posedge clk);
      #1;
      check_products();
    end

    if (checks != 512 * 256) begin
      errors++;
      $display("FAIL only %0d products checked", checks);
    end
    if (errors == 0) begin
      $display("PASS tb_back_multiply: %0d products checked", checks);
    end else begin
      $display("FAIL tb_back_multiply: %0d errors in %0d products", errors, checks);
    end
    $finish;
  end

endmodule
