// ============================================================================
// clocks_stub.sv : empty declaration of the solver clock source
// ============================================================================

module formal_clocks (
  output logic clk,
  output logic cfg_clk
);
endmodule
