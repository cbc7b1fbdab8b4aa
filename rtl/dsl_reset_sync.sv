// ============================================================================
// dsl_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module dsl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage;

  // Only non-scan flops of the domain
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

endmodule
