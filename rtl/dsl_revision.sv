// ============================================================================
// dsl_revision.sv : metal-programmable revision field
// ============================================================================

// Each bit is one tie cell in its own kept module, so a change of the metal
// and via layers alone can set another revision.
module dsl_revision #(
  parameter logic [7:0] VALUE = 8'h04
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : tie
    dsl_revision_bit #(.VALUE(VALUE[index])) u_bit (.level(revision[index]));
  end

endmodule
