// ============================================================================
// tb_inv_sigma.sv : exhaustive inverse sigma check against expected table
// ============================================================================

module tb_inv_sigma;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [15:0] variance;
  logic [15:0] inv_sigma;
  logic [15:0] expected [65536];
  string       case_folder;
  int          errors = 0;
  int          checks = 0;

  always #5 clk = !clk;

  dsl_inv_sigma dut (
    .clk       (clk),
    .variance  (variance),
    .inv_sigma (inv_sigma)
  );

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "FAIL tb_inv_sigma: +case=FOLDER not given");
    end
    $readmemh({case_folder, "/inv_sigma.hex"}, expected);

    // One variance a cycle, checked LATENCY edges later
    for (int step = 0; step < 65536 + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        checks++;
        if (inv_sigma !== expected[step - LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("variance %0d: inv_sigma %0d, expected %0d", step - LATENCY, inv_sigma, expected[step - LATENCY]);
          end
        end
      end
      variance = 16'(step);
    end

    if (errors == 0 && checks == 65536) begin
      $display("PASS tb_inv_sigma: %0d variances", checks);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_inv_sigma: %0d of %0d wrong", errors, checks);
    end
  end

endmodule
