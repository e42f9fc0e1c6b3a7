// ============================================================================
// wgu_lfsr.sv : one lane's stochastic rounding LFSR
// ============================================================================

module wgu_lfsr #(
  parameter logic [15:0] RESET_STATE = 16'h0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        reseed,
  input  logic [15:0] seed,
  output logic [15:0] current
);

  logic [15:0] state;
  logic [15:0] stepped;

  assign current = reseed ? seed : state;

  // Eight shifts of x^16 + x^15 + x^13 + x^4 + 1
  always_comb begin
    stepped = current;
    for (int shift = 0; shift < 8; shift++) begin
      stepped = {stepped[14:0], stepped[15] ^ stepped[14] ^ stepped[12] ^ stepped[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_STATE;
    end else if (advance) begin
      state <= stepped;
    end
  end

endmodule
