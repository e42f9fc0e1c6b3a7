// ============================================================================
// wgu_half_adder.sv : half adder cell of the compressor tree
// ============================================================================

module wgu_half_adder (
  input  logic a,
  input  logic b,
  output logic sum,
  output logic carry_out
);

  assign sum       = a ^ b;
  assign carry_out = a & b;

endmodule
