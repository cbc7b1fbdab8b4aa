// ============================================================================
// dsl_reset_sync.sv : reset synchronizer, synchronous assert and release
// ============================================================================

// The raw reset enters a two-flop synchronizer in the domain's clock, so the
// synchronized reset both falls and rises one flop delay after a clock edge.
// Every flop that reads it, and every output that it gates, is then timed
// against the domain's clock like any other register path.
module dsl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage;

  // Only non-scan flops of the domain
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    rst_n <= stage;
  end

endmodule
