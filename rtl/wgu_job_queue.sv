// ============================================================================
// wgu_job_queue.sv : one-entry queue of job parameters
// ============================================================================

module wgu_job_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Staged parameters, captured on load
  input  logic         load,
  input  logic [15:0]  staged_passes_m1,
  input  logic [15:0]  staged_signs,
  input  logic         staged_reseed,
  input  logic [255:0] staged_seeds,

  // Queue entry
  output logic         job_valid,
  output logic [15:0]  job_passes_m1,
  output logic [15:0]  job_signs,
  output logic         job_reseed,
  output logic [255:0] job_seeds,
  input  logic         job_take
);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (load) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Entry
  // --------------------------------------------------------------------------

  // The gate opens only on a load or during rst_n, so the entry needs no
  // load qualifier of its own.
  logic entry_clk;

  wgu_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      job_passes_m1 <= 16'd0;
      job_signs     <= 16'd0;
      job_reseed    <= 1'b0;
      job_seeds     <= 256'd0;
    end else begin
      job_passes_m1 <= staged_passes_m1;
      job_signs     <= staged_signs;
      job_reseed    <= staged_reseed;
      job_seeds     <= staged_seeds;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  load_empty : assert property (@(posedge clk) disable iff (!rst_n) load |-> !job_valid);
  take_full  : assert property (@(posedge clk) disable iff (!rst_n) job_take |-> job_valid);

endmodule
