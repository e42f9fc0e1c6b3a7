// ============================================================================
// wgu_issue_seq.sv : paired issue of activation and gradient blocks
// ============================================================================

module wgu_issue_seq #(
  parameter int COLUMNS = wgu_pkg::TILE_COLUMNS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  input  logic [15:0]  job_passes_m1,
  input  logic [15:0]  job_signs,
  input  logic         job_reseed,
  input  logic [255:0] job_seeds,
  output logic         job_take,

  input  logic         act_ready,
  input  logic         grad_ready,
  input  logic         shadow_busy,
  input  logic         job_done,

  output logic         act_issue,
  output logic [7:0]   act_address,
  output logic         act_final,
  output logic [15:0]  act_signs,
  output logic [3:0]   act_index,
  output logic         act_bank,
  output logic         act_first,
  output logic         act_last,

  output logic         grad_issue,
  output logic [7:0]   grad_address,
  output logic         grad_final,
  output logic [15:0]  grad_signs,
  output logic         grad_reseed,
  output logic [3:0]   grad_row,
  output logic         grad_bank,
  output logic [255:0] seeds,

  output logic         busy
);

  // The activation side trails the gradient side by one token block.
  localparam logic [4:0] LEAD = 5'd16;

  // ==========================================================================
  // Gradient side
  // ==========================================================================

  logic         grad_active;
  logic [7:0]   grad_block;
  logic [15:0]  grad_passes_left;
  logic [15:0]  grad_passes_m1;
  logic [15:0]  grad_job_signs;
  logic         grad_work;
  logic         grad_can;
  logic         grad_last_block;

  assign grad_work       = grad_active || job_valid;
  assign grad_can        = grad_work && grad_ready;
  assign grad_last_block = (grad_block == 8'hFF) && (grad_passes_left == 16'd0);

  assign job_take     = grad_issue && !grad_active;
  assign grad_address = grad_block;
  assign grad_final   = (grad_block == 8'hFF);
  assign grad_signs   = grad_active ? grad_job_signs : job_signs;
  assign grad_reseed  = !grad_active && job_reseed;
  assign grad_row     = grad_block[3:0];
  assign grad_bank    = grad_block[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_active <= 1'b0;
      grad_block  <= 8'd0;
    end else if (grad_issue) begin
      grad_active <= !grad_last_block;
      grad_block  <= grad_block + 8'd1;
    end
  end

  // Job copy, taken with the first gradient block. The copy follows the queue
  // while the gradient side is idle and freezes when the job is taken, which
  // keeps the issue decision off 290 enables.
  always_ff @(posedge clk) begin
    if (!grad_active) begin
      grad_passes_m1 <= job_passes_m1;
      grad_job_signs <= job_signs;
      seeds          <= job_seeds;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      grad_passes_left <= job_passes_m1;
    end else if (grad_issue && (grad_block == 8'hFF)) begin
      grad_passes_left <= grad_passes_left - 16'd1;
    end
  end

  // ==========================================================================
  // Activation side
  // ==========================================================================

  logic         act_active;
  logic [7:0]   act_block;
  logic [15:0]  act_passes_left;
  logic         act_first_pass;
  logic [15:0]  act_job_signs;
  logic [4:0]   lead;
  logic [4:0]   tail;
  logic         act_repeat;
  logic         act_complete;
  logic         act_work;
  logic         act_can;
  logic         act_last_pass;
  logic         act_last_block;
  logic         shadow_wait;

  // Blocks of a job whose gradient side is finished are counted in tail and
  // issue without the lead condition.
  assign act_work       = (tail != 5'd0) || (lead >= LEAD) || act_repeat;
  assign act_last_pass  = (act_passes_left == 16'd0);
  assign act_last_block = (act_block == 8'hFF) && act_last_pass;
  assign shadow_wait    = act_last_pass && (act_block == 8'hF0) && !act_repeat && shadow_busy;
  assign act_can        = act_work && act_ready && !shadow_wait;

  assign act_address = act_block;
  assign act_signs   = act_active ? act_job_signs : grad_job_signs;
  assign act_index   = act_block[3:0];
  assign act_bank    = act_block[4];
  assign act_first   = act_first_pass && (act_block[7:4] == 4'd0);
  assign act_last    = act_last_pass && (act_block[7:4] == 4'hF);

  // Single column: every activation block is issued twice, slot 0 first.
  if (COLUMNS == 1) begin : g_repeat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_repeat <= 1'b0;
      end else if (act_issue) begin
        act_repeat <= !act_repeat;
      end
    end
    assign act_complete = act_issue && act_repeat;
  end else begin : g_single
    assign act_repeat   = 1'b0;
    assign act_complete = act_issue;
  end

  assign act_final = (act_block == 8'hFF) && act_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_active     <= 1'b0;
      act_block      <= 8'd0;
      act_first_pass <= 1'b1;
    end else if (act_complete) begin
      act_active <= !act_last_block;
      act_block  <= act_block + 8'd1;
      if (act_block == 8'hFF) begin
        act_first_pass <= act_last_block;
      end
    end
  end

  // Job copy, taken over from the gradient side with the first block
  always_ff @(posedge clk) begin
    if (act_issue && !act_active) begin
      act_job_signs <= grad_job_signs;
    end
  end

  always_ff @(posedge clk) begin
    if (act_issue && !act_active) begin
      act_passes_left <= grad_passes_m1;
    end else if (act_complete && (act_block == 8'hFF)) begin
      act_passes_left <= act_passes_left - 16'd1;
    end
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // Both sides issue together or stall together whenever both have work. A
  // repeated activation block issues alone, so the gradient side runs at half
  // rate with a single column.
  assign act_issue  = act_can && (!grad_work || grad_can || act_repeat);
  assign grad_issue = grad_can && (!act_work || (act_can && !act_repeat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= 5'd0;
      tail <= 5'd0;
    end else begin
      lead <= lead + 5'(grad_issue) - 5'(act_complete);
      if (grad_issue && grad_last_block) begin
        tail <= lead + 5'(grad_issue) - 5'(act_complete);
      end else if (act_complete && (tail != 5'd0)) begin
        tail <= tail - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  logic [1:0] jobs_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_in_flight <= 2'd0;
    end else begin
      jobs_in_flight <= jobs_in_flight + 2'(act_complete && act_last_block) - 2'(job_done);
    end
  end

  assign busy = grad_active || (lead != 5'd0) || (jobs_in_flight != 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  lead_bound : assert property (@(posedge clk) disable iff (!rst_n)
    lead <= LEAD + 5'(COLUMNS == 1));

  tail_only_after_job : assert property (@(posedge clk) disable iff (!rst_n)
    (grad_issue && grad_last_block) |-> (tail == 5'd0));

  jobs_in_flight_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(job_done && (jobs_in_flight == 2'd0)));

endmodule
