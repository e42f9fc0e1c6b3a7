// ============================================================================
// fakeram_256x128.sv : behavioral model of the 256 x 128 buffer macro
// ============================================================================
// For the unit benches, which run outside sign-off. The kit's own simulation
// model ORs a written word into the old one, so the benches use this one. On
// an enabled edge a write stores wd_in and the read returns the word as it
// was before the edge; after an edge without enable the read data is
// unknown. An unknown enable, write enable or address makes every word
// unknown.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
