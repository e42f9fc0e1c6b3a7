// ============================================================================
// wgu_feeder_scale.sv : block maximum to E4M3 scale
// ============================================================================

module wgu_feeder_scale (
  input  logic [14:0] maximum,
  output logic [5:0]  scale,
  output logic [2:0]  shift,
  output logic [2:0]  fraction
);

  // Scale index i stands for se = 2 + i / 8 and sm = i % 8, and its byte is
  // 0x10 + i. Midpoint k, between indices k and k + 1, lies at
  // 3 * (2 * (8 + k % 8) + 1) * 2^(k / 8 + 4). A nonzero maximum lies between
  // 1024 and 32752, so only midpoints 3 to 42 are compared, exactly one edge
  // of the thermometer is set, and the byte fits in six bits. The shift
  // output is 7 - se.
  localparam int FIRST = 3;
  localparam int LAST  = 42;

  logic [LAST+1:FIRST-1] above;
  logic [5:0]            index_scale;

  // Midpoint compares, ties to the even index
  always_comb begin
    above[FIRST-1] = 1'b1;
    above[LAST+1]  = 1'b0;
    for (int k = FIRST; k <= LAST; k++) begin
      if (k % 2 == 1) begin
        above[k] = 32'(maximum) >= (3 * (2 * (8 + k % 8) + 1)) << (k / 8 + 4);
      end else begin
        above[k] = 32'(maximum) > (3 * (2 * (8 + k % 8) + 1)) << (k / 8 + 4);
      end
    end
  end

  // Thermometer edge to scale fields
  always_comb begin
    index_scale = '0;
    shift       = '0;
    fraction    = '0;
    for (int k = FIRST - 1; k <= LAST; k++) begin
      if (above[k] && !above[k+1]) begin
        index_scale = index_scale | 6'(17 + k);
        shift       = shift | 3'(5 - (k + 1) / 8);
        fraction    = fraction | 3'((k + 1) % 8);
      end
    end
  end

  assign scale = (maximum == '0) ? 6'h00 : index_scale;

endmodule
