// ============================================================================
// wgu_feeder_round.sv : one lane's E2M1 decision and code
// ============================================================================

module wgu_feeder_round #(
  parameter bit TIES_TO_EVEN = 1'b1
) (
  input  logic [15:0]      magnitude,
  input  logic             negative,
  input  logic [6:0][15:0] threshold,
  output logic [3:0]       code
);

  logic [6:0] above;
  logic [2:0] index;

  // Decision thresholds, ties up only to an even index
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      above[k] = magnitude > threshold[k];
      if (TIES_TO_EVEN && k % 2 == 1 && magnitude == threshold[k]) begin
        above[k] = 1'b1;
      end
    end
  end

  // Thresholds rise with k, so above is a thermometer code
  assign index[2] = above[3];
  assign index[1] = above[5] | (above[1] & ~above[3]);
  assign index[0] = above[6] | (above[4] & ~above[5]) | (above[2] & ~above[3]) | (above[0] & ~above[1]);

  assign code = {negative && index != 3'd0, index};

endmodule
