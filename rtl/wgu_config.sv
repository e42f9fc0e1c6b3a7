// ============================================================================
// wgu_config.sv : configuration registers, clock crossing and job queue
// ============================================================================

module wgu_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  // AXI4-Lite on cfg_clk
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Job queue
  output logic         job_valid,
  output logic [15:0]  job_passes_m1,
  output logic [15:0]  job_signs,
  output logic         job_reseed,
  output logic [255:0] job_seeds,
  input  logic         job_take,

  // Stream arming
  output logic         act_arm,
  output logic [7:0]   act_discard,
  output logic         grad_arm,
  output logic [7:0]   grad_discard,

  // Events and status from the core
  input  logic         ev_job_done,
  input  logic         ev_nonfinite,
  input  logic         ev_overflow,
  input  logic         ev_act_framing,
  input  logic         ev_grad_framing,
  input  logic         st_busy,
  input  logic         st_act_armed,
  input  logic         st_grad_armed,
  input  logic [15:0]  jobs_done,
  input  logic [15:0]  act_discarded,
  input  logic [15:0]  grad_discarded
);

  logic [15:0]  staged_passes_m1;
  logic [15:0]  staged_signs;
  logic         staged_reseed;
  logic [255:0] staged_seeds;
  logic         start_request;
  logic [7:0]   staged_act_discard;
  logic [7:0]   staged_grad_discard;
  logic         act_arm_request;
  logic         grad_arm_request;
  logic [4:0]   event_deliver;
  logic         core_in_reset;
  logic         job_load;
  logic         status_busy;
  logic         status_act_armed;
  logic         status_grad_armed;
  logic [15:0]  status_jobs_done;
  logic [15:0]  status_act_discarded;
  logic [15:0]  status_grad_discarded;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wgu_cfg_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .passes_m1        (staged_passes_m1),
    .signs            (staged_signs),
    .reseed           (staged_reseed),
    .seeds            (staged_seeds),
    .start_request    (start_request),
    .act_discard      (staged_act_discard),
    .grad_discard     (staged_grad_discard),
    .act_arm_request  (act_arm_request),
    .grad_arm_request (grad_arm_request),
    .event_deliver    (event_deliver),
    .core_in_reset    (core_in_reset),
    .queue_full       (job_valid),
    .busy             (status_busy),
    .act_armed        (status_act_armed),
    .grad_armed       (status_grad_armed),
    .jobs_done        (status_jobs_done),
    .act_discarded    (status_act_discarded),
    .grad_discarded   (status_grad_discarded)
  );

  // --------------------------------------------------------------------------
  // Status levels
  // --------------------------------------------------------------------------

  // The counters come from the stream inputs at the west edge. One clk
  // register here, beside the read multiplexer, keeps that long wire off the
  // path into the cfg_clk read register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy           <= 1'b0;
      status_act_armed      <= 1'b0;
      status_grad_armed     <= 1'b0;
      status_jobs_done      <= '0;
      status_act_discarded  <= '0;
      status_grad_discarded <= '0;
    end else begin
      status_busy           <= st_busy;
      status_act_armed      <= st_act_armed;
      status_grad_armed     <= st_grad_armed;
      status_jobs_done      <= jobs_done;
      status_act_discarded  <= act_discarded;
      status_grad_discarded <= grad_discarded;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  wgu_cfg_cross u_cross (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .start_request       (start_request),
    .act_arm_request     (act_arm_request),
    .grad_arm_request    (grad_arm_request),
    .act_discard_staged  (staged_act_discard),
    .grad_discard_staged (staged_grad_discard),
    .job_load            (job_load),
    .act_arm             (act_arm),
    .act_discard         (act_discard),
    .grad_arm            (grad_arm),
    .grad_discard        (grad_discard),
    .events              ({ev_grad_framing, ev_act_framing, ev_overflow, ev_nonfinite, ev_job_done}),
    .event_deliver       (event_deliver),
    .core_in_reset       (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  wgu_job_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (job_load),
    .staged_passes_m1 (staged_passes_m1),
    .staged_signs     (staged_signs),
    .staged_reseed    (staged_reseed),
    .staged_seeds     (staged_seeds),
    .job_valid        (job_valid),
    .job_passes_m1    (job_passes_m1),
    .job_signs        (job_signs),
    .job_reseed       (job_reseed),
    .job_seeds        (job_seeds),
    .job_take         (job_take)
  );

endmodule
