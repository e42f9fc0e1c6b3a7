// ============================================================================
// shadow_order.sv : order of last-block loads into the result shadow
// ============================================================================

// Both columns load together, column c into entries 16c to 16c + 15, and a
// last-block load of channel j > 0 follows the load of channel j - 1 as the
// previous last-block load since the shadow's reset. This is the order in
// which the issue sequencer sends the last token block of a job.
module shadow_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] load_valid,
  input  logic [4:0] load_entry [2],
  output logic [4:0] previous,
  output logic       ordered
);

  // Channel of the previous last-block load plus one, 0 after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 5'd0;
    end else if (load_valid[1]) begin
      previous <= 5'(load_entry[1][3:0]) + 5'd1;
    end
  end

  logic together;
  logic in_order;

  assign together = (load_valid[0] == load_valid[1])
                    && (!load_valid[0] || (load_entry[0] == {1'b0, load_entry[1][3:0]}
                                           && load_entry[1][4]));
  assign in_order = !load_valid[1] || load_entry[1][3:0] == 4'd0
                    || previous == 5'(load_entry[1][3:0]);
  assign ordered  = !rst_n || (together && in_order);

endmodule
