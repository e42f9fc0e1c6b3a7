// ============================================================================
// wgu_sram.sv : one 256 x 256-bit buffer pair
// ============================================================================

module wgu_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macros' clock runs only in the cycles in which the pair is read or
  // written. enable comes from a register beside the macros, and the macros
  // have no reset, so the gate has no reset term.
  logic gated_clk;

  wgu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Lanes 0 to 7
  fakeram_256x128 u_low (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  // Lanes 8 to 15
  fakeram_256x128 u_high (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
