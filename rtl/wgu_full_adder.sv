// ============================================================================
// wgu_full_adder.sv : full adder cell of the compressor tree
// ============================================================================

module wgu_full_adder (
  input  logic a,
  input  logic b,
  input  logic carry_in,
  output logic sum,
  output logic carry_out
);

  logic partial;

  // carry_in is the late input: one gate to either output
  assign partial   = a ^ b;
  assign sum       = partial ^ carry_in;
  assign carry_out = partial ? carry_in : a;

endmodule
