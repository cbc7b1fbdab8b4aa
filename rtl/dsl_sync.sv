// ============================================================================
// dsl_sync.sv : two-flop synchronizer for one bit
// ============================================================================

module dsl_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: the output follows its source, which is itself reset
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
