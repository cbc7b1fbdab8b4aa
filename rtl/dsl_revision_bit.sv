// ============================================================================
// dsl_revision_bit.sv : one tie cell of the revision field
// ============================================================================

module dsl_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  assign level = VALUE;

endmodule
