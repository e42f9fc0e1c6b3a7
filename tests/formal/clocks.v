// ============================================================================
// clocks.v : clk and cfg_clk driven from the solver step
// ============================================================================

// Two solver steps make one clk cycle, and cfg_clk rises on every second
// rising edge of clk. The start value is free in the induction step.
module formal_clocks (
  output clk,
  output cfg_clk
);

  reg [1:0] tick = 2'd0;

  always @($global_clock) begin
    tick <= tick + 2'd1;
  end

  assign clk     = tick[0];
  assign cfg_clk = tick[0] ^ tick[1];

endmodule
