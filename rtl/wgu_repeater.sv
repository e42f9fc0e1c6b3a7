// ============================================================================
// wgu_repeater.sv : register stage for one tile column
// ============================================================================

module wgu_repeater #(
  parameter int WIDTH      = 1,
  parameter int RESET_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Valid bits at the bottom
  if (RESET_BITS > 0) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_out[RESET_BITS-1:0] <= '0;
      end else begin
        data_out[RESET_BITS-1:0] <= data_in[RESET_BITS-1:0];
      end
    end
  end

  if (WIDTH > RESET_BITS) begin : g_data
    always_ff @(posedge clk) begin
      data_out[WIDTH-1:RESET_BITS] <= data_in[WIDTH-1:RESET_BITS];
    end
  end

endmodule
