// ============================================================================
// wgu_config_tb.sv : unit testbench of the configuration block
// ============================================================================

module wgu_config_tb;

  timeunit      1ps;
  timeprecision 100fs;

  // --------------------------------------------------------------------------
  // Timing and register map
  // --------------------------------------------------------------------------

  localparam realtime HALF_PERIOD = 470.5;
  localparam realtime DRIVE_DELAY = 50.0;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_CONTROL        = 12'h008;
  localparam logic [11:0] ADDR_PASSES         = 12'h00C;
  localparam logic [11:0] ADDR_SIGNS          = 12'h010;
  localparam logic [11:0] ADDR_JOB_FLAGS      = 12'h014;
  localparam logic [11:0] ADDR_ACT_STREAM     = 12'h018;
  localparam logic [11:0] ADDR_GRAD_STREAM    = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] ADDR_JOBS_DONE      = 12'h028;
  localparam logic [11:0] ADDR_ACT_DISCARDED  = 12'h02C;
  localparam logic [11:0] ADDR_GRAD_DISCARDED = 12'h030;
  localparam logic [11:0] ADDR_SEED0          = 12'h040;

  localparam logic [31:0] ID_VALUE            = 32'h5747_5501;

  localparam int EVENT_JOB_DONE     = 0;
  localparam int EVENT_NONFINITE    = 1;
  localparam int EVENT_OVERFLOW     = 2;
  localparam int EVENT_ACT_FRAMING  = 3;
  localparam int EVENT_GRAD_FRAMING = 4;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // cfg_clk rises with every second rising edge of clk. aligned_edge tells a
  // waiting process which kind of clk edge it woke on.
  logic clk          = 1'b0;
  logic cfg_clk      = 1'b0;
  bit   aligned_edge = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      aligned_edge = 1'b1;
      clk          = 1'b1;
      cfg_clk      = 1'b1;
      #(HALF_PERIOD);
      clk          = 1'b0;
      #(HALF_PERIOD);
      aligned_edge = 1'b0;
      clk          = 1'b1;
      cfg_clk      = 1'b0;
      #(HALF_PERIOD);
      clk          = 1'b0;
    end
  end

  // Clock periods as the design sees them
  realtime last_clk_edge = 0.0;
  realtime last_cfg_edge = 0.0;
  int      period_errors = 0;

  always @(posedge clk) begin
    if (last_clk_edge > 0.0 && $realtime - last_clk_edge != 2.0 * HALF_PERIOD) begin
      period_errors++;
    end
    last_clk_edge = $realtime;
  end

  always @(posedge cfg_clk) begin
    if (last_cfg_edge > 0.0 && ($realtime - last_cfg_edge != 4.0 * HALF_PERIOD || !aligned_edge)) begin
      period_errors++;
    end
    last_cfg_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [11:0]  awaddr         = '0;
  logic         awvalid        = 1'b0;
  logic         awready;
  logic [31:0]  wdata          = '0;
  logic [3:0]   wstrb          = '0;
  logic         wvalid         = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready         = 1'b0;
  logic [11:0]  araddr         = '0;
  logic         arvalid        = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready         = 1'b0;
  logic         irq;
  logic         job_valid;
  logic [15:0]  job_passes_m1;
  logic [15:0]  job_signs;
  logic         job_reseed;
  logic [255:0] job_seeds;
  logic         job_take;
  logic         take_auto      = 1'b0;
  logic         take_manual    = 1'b0;
  logic         take_waiting   = 1'b0;
  logic         act_arm;
  logic [7:0]   act_discard;
  logic         grad_arm;
  logic [7:0]   grad_discard;
  logic [4:0]   events         = '0;
  logic         st_busy        = 1'b0;
  logic         st_act_armed;
  logic         st_grad_armed;
  logic [15:0]  jobs_done      = '0;
  logic [15:0]  act_discarded  = '0;
  logic [15:0]  grad_discarded = '0;

  // take_waiting stands for a sequencer that waits for a job and takes it in
  // the cycle it appears.
  assign job_take = take_auto | take_manual | (take_waiting & job_valid);

  wgu_config dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .irq             (irq),
    .job_valid       (job_valid),
    .job_passes_m1   (job_passes_m1),
    .job_signs       (job_signs),
    .job_reseed      (job_reseed),
    .job_seeds       (job_seeds),
    .job_take        (job_take),
    .act_arm         (act_arm),
    .act_discard     (act_discard),
    .grad_arm        (grad_arm),
    .grad_discard    (grad_discard),
    .ev_job_done     (events[EVENT_JOB_DONE]),
    .ev_nonfinite    (events[EVENT_NONFINITE]),
    .ev_overflow     (events[EVENT_OVERFLOW]),
    .ev_act_framing  (events[EVENT_ACT_FRAMING]),
    .ev_grad_framing (events[EVENT_GRAD_FRAMING]),
    .st_busy         (st_busy),
    .st_act_armed    (st_act_armed),
    .st_grad_armed   (st_grad_armed),
    .jobs_done       (jobs_done),
    .act_discarded   (act_discarded),
    .grad_discarded  (grad_discarded)
  );

  // --------------------------------------------------------------------------
  // Stream arming
  // --------------------------------------------------------------------------

  // Each stream sets armed on the clk edge that samples its arm pulse, and
  // only the core reset clears it, one clk register behind rst_n as in the
  // core. A test may also force a level to check how it reads.
  logic core_rst_n        = 1'b0;
  logic act_stream_armed  = 1'b0;
  logic grad_stream_armed = 1'b0;
  bit   act_armed_forced  = 1'b0;
  bit   grad_armed_forced = 1'b0;

  always @(posedge clk) begin
    core_rst_n <= rst_n;
    if (!core_rst_n) begin
      act_stream_armed  <= 1'b0;
      grad_stream_armed <= 1'b0;
    end else begin
      act_stream_armed  <= act_stream_armed | act_arm;
      grad_stream_armed <= grad_stream_armed | grad_arm;
    end
  end

  assign st_act_armed  = act_stream_armed | act_armed_forced;
  assign st_grad_armed = grad_stream_armed | grad_armed_forced;

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int checks   = 0;
  int failures = 0;
  bit x_check  = 1'b0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL %0.1f ps: %s", $realtime, what);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register model, updated at every accepted write
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0]  passes_m1;
    logic [15:0]  signs;
    logic         reseed;
    logic [255:0] seeds;
  } job_t;

  logic [15:0]  model_passes;
  logic [15:0]  model_signs;
  logic         model_reseed;
  logic [7:0]   model_act_discard;
  logic [7:0]   model_grad_discard;
  logic [4:0]   model_irq_enable;
  logic [31:0]  model_seed [8];
  logic [4:0]   expected_irq_status;
  bit           core_in_reset_expected = 1'b1;
  int           reset_edges = 1;

  job_t         expected_loads [$];
  logic [7:0]   expected_act_arms [$];
  logic [7:0]   expected_grad_arms [$];
  realtime      expected_load_times [$];
  realtime      expected_act_arm_times [$];
  realtime      expected_grad_arm_times [$];
  int           starts_accepted = 0;
  int           starts_refused  = 0;
  int           requests_dropped = 0;
  int           writes_accepted = 0;
  logic [1:0]   expected_bresp  = 2'b00;
  realtime      last_handshake_time = 0.0;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic job_t staged_job();
    job_t job;
    job.passes_m1 = model_passes;
    job.signs     = model_signs;
    job.reseed    = model_reseed;
    for (int k = 0; k < 8; k++) begin
      job.seeds[32*k +: 32] = model_seed[k];
    end
    return job;
  endfunction

  function automatic void model_reset();
    model_passes       = '0;
    model_signs        = '0;
    model_reseed       = 1'b0;
    model_act_discard  = '0;
    model_grad_discard = '0;
    model_irq_enable   = '0;
    expected_irq_status = '0;
    for (int k = 0; k < 8; k++) begin
      model_seed[k] = '0;
    end
  endfunction

  initial model_reset();

  // Consecutive clk edges that sampled rst_n low, up to the coming edge. A
  // job-control write may still be taken on the cfg_clk edge that closes the
  // cycle in which the core reset began, never later.
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // Queue and arming as the write channel sees them. A stream counts as
  // armed from its ARM handshake on, and a START counts in the queue from
  // its handshake until its load.
  function automatic bit start_waiting();
    return expected_loads.size() != 0;
  endfunction

  function automatic bit queue_seen_full();
    return job_valid || start_waiting();
  endfunction

  function automatic bit streams_seen_armed();
    return (st_act_armed || expected_act_arms.size() != 0) && (st_grad_armed || expected_grad_arms.size() != 0);
  endfunction

  // The ready of a write, and a START's response with it, is decided on the
  // cfg_clk edge before its handshake, so the handshake is judged by the
  // levels kept from that edge.
  bit queue_full_before    = 1'b0;
  bit streams_armed_before = 1'b0;
  bit start_waiting_before = 1'b0;

  // Handshake monitor, sampled on the cfg_clk edge before the design updates
  always @(posedge cfg_clk) begin
    bit queue_full_now;
    bit streams_armed_now;
    bit start_waiting_now;
    queue_full_now    = queue_seen_full();
    streams_armed_now = streams_seen_armed();
    start_waiting_now = start_waiting();

    if (!cfg_rst_n) begin
      model_reset();
    end else if (awvalid && awready && wvalid && wready) begin
      logic [31:0] merged;
      writes_accepted++;
      expected_bresp      = 2'b00;
      last_handshake_time = $realtime;
      if (awaddr[11:2] inside {ADDR_PASSES[11:2], ADDR_SIGNS[11:2], ADDR_JOB_FLAGS[11:2]} || awaddr[11:5] == ADDR_SEED0[11:5]) begin
        check(!start_waiting_before, $sformatf("job parameter %h written while a START waits for the core", awaddr));
      end
      case (awaddr[11:2])
        ADDR_CONTROL[11:2]: begin
          if (wstrb[0] && wdata[0]) begin
            check(reset_edges < 4, "START accepted while the core is in reset");
            check(!(queue_full_before && streams_armed_before), "START accepted on a full queue with both streams armed");
            if (queue_full_before && !streams_armed_before) begin
              expected_bresp = 2'b10;
              starts_refused++;
            end else begin
              expected_loads.push_back(staged_job());
              expected_load_times.push_back($realtime);
              starts_accepted++;
            end
          end
        end
        ADDR_PASSES[11:2]: begin
          merged       = merge({16'd0, model_passes}, wdata, wstrb);
          model_passes = merged[15:0];
        end
        ADDR_SIGNS[11:2]: begin
          merged      = merge({16'd0, model_signs}, wdata, wstrb);
          model_signs = merged[15:0];
        end
        ADDR_JOB_FLAGS[11:2]: begin
          if (wstrb[0]) begin
            model_reseed = wdata[0];
          end
        end
        ADDR_ACT_STREAM[11:2]: begin
          check(reset_edges < 4, "ACT_STREAM write accepted while the core is in reset");
          if (wstrb[0]) begin
            model_act_discard = wdata[7:0];
          end
          if (wstrb[3] && wdata[31]) begin
            expected_act_arms.push_back(model_act_discard);
            expected_act_arm_times.push_back($realtime);
          end
        end
        ADDR_GRAD_STREAM[11:2]: begin
          check(reset_edges < 4, "GRAD_STREAM write accepted while the core is in reset");
          if (wstrb[0]) begin
            model_grad_discard = wdata[7:0];
          end
          if (wstrb[3] && wdata[31]) begin
            expected_grad_arms.push_back(model_grad_discard);
            expected_grad_arm_times.push_back($realtime);
          end
        end
        ADDR_IRQ_STATUS[11:2]: begin
          if (wstrb[0]) begin
            expected_irq_status = expected_irq_status & ~wdata[4:0];
          end
        end
        ADDR_IRQ_ENABLE[11:2]: begin
          if (wstrb[0]) begin
            model_irq_enable = wdata[4:0];
          end
        end
        default: begin
          if (awaddr[11:5] == ADDR_SEED0[11:5]) begin
            model_seed[awaddr[4:2]] = merge(model_seed[awaddr[4:2]], wdata, wstrb);
          end
        end
      endcase
    end

    queue_full_before    = queue_full_now;
    streams_armed_before = streams_armed_now;
    start_waiting_before = start_waiting_now;
  end

  // First edges of a core reset and of its release
  realtime reset_start_time      = 0.0;
  realtime reset_release_time    = 0.0;
  bit      reset_release_aligned = 1'b0;
  bit      rst_n_sampled         = 1'b0;
  bit      reset_drop_due        = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && rst_n_sampled) begin
      reset_start_time = $realtime;
      reset_drop_due   = 1'b1;
    end
    if (rst_n && !rst_n_sampled) begin
      reset_release_time    = $realtime;
      reset_release_aligned = aligned_edge;
    end
    rst_n_sampled = rst_n;
  end

  // A START or ARM whose handshake came two clk edges or more before f, the
  // first edge of a core reset, reached the core by f and goes with the core
  // state, while later ones wait through the reset. Such requests are
  // dropped on the falling edge after f, once the monitor has counted a load
  // or pulse seen on f.
  always @(negedge clk) begin
    if (reset_drop_due) begin
      realtime limit;
      reset_drop_due = 1'b0;
      limit          = reset_start_time - 3.0 * HALF_PERIOD;
      while (expected_load_times.size() != 0 && expected_load_times[0] < limit) begin
        void'(expected_loads.pop_front());
        void'(expected_load_times.pop_front());
        requests_dropped++;
      end
      while (expected_act_arm_times.size() != 0 && expected_act_arm_times[0] < limit) begin
        void'(expected_act_arms.pop_front());
        void'(expected_act_arm_times.pop_front());
        requests_dropped++;
      end
      while (expected_grad_arm_times.size() != 0 && expected_grad_arm_times[0] < limit) begin
        void'(expected_grad_arms.pop_front());
        void'(expected_grad_arm_times.pop_front());
        requests_dropped++;
      end
    end
  end

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    case (address[11:2])
      ADDR_ID[11:2]:             value = ID_VALUE;
      ADDR_STATUS[11:2]:         value = {27'd0, st_grad_armed, st_act_armed, st_busy, queue_seen_full(), core_in_reset_expected};
      ADDR_PASSES[11:2]:         value = {16'd0, model_passes};
      ADDR_SIGNS[11:2]:          value = {16'd0, model_signs};
      ADDR_JOB_FLAGS[11:2]:      value = {31'd0, model_reseed};
      ADDR_ACT_STREAM[11:2]:     value = {st_act_armed, 23'd0, model_act_discard};
      ADDR_GRAD_STREAM[11:2]:    value = {st_grad_armed, 23'd0, model_grad_discard};
      ADDR_IRQ_STATUS[11:2]:     value = {27'd0, expected_irq_status};
      ADDR_IRQ_ENABLE[11:2]:     value = {27'd0, model_irq_enable};
      ADDR_JOBS_DONE[11:2]:      value = {16'd0, jobs_done};
      ADDR_ACT_DISCARDED[11:2]:  value = {16'd0, act_discarded};
      ADDR_GRAD_DISCARDED[11:2]: value = {16'd0, grad_discarded};
      default: begin
        if (address[11:5] == ADDR_SEED0[11:5]) begin
          value = model_seed[address[4:2]];
        end
      end
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // clk side monitors
  // --------------------------------------------------------------------------

  int   loads_seen      = 0;
  int   takes_seen      = 0;
  int   act_arms_seen   = 0;
  int   grad_arms_seen  = 0;
  int   delivered [5]   = '{0, 0, 0, 0, 0};
  int   raised [5]      = '{0, 0, 0, 0, 0};
  bit   job_valid_before = 1'b0;
  bit   job_take_before  = 1'b0;
  bit   rst_n_before    = 1'b1;
  bit   auto_take       = 1'b0;
  int   take_delay      = 3;
  int   valid_age       = 0;
  job_t queued_job;
  bit   queued_known    = 1'b0;

  // clk edges of the last load, take and arm pulses
  realtime last_load_edge     = 0.0;
  realtime last_take_edge     = 0.0;
  realtime last_act_arm_edge  = 0.0;
  realtime last_grad_arm_edge = 0.0;

  always @(posedge clk) begin
    // Outputs of a core in reset
    if (!rst_n_before) begin
      check(!job_valid && !act_arm && !grad_arm, "clk outputs active during rst_n");
    end

    // Job loads, including one on the edge that takes the previous job
    if (job_valid && (!job_valid_before || job_take_before)) begin
      loads_seen++;
      last_load_edge = $realtime - 2.0 * HALF_PERIOD;
      if (expected_loads.size() == 0) begin
        check(1'b0, "job loaded without an accepted START");
      end else begin
        job_t expected;
        expected = expected_loads.pop_front();
        void'(expected_load_times.pop_front());
        check(job_passes_m1 == expected.passes_m1, $sformatf("loaded passes %h expected %h", job_passes_m1, expected.passes_m1));
        check(job_signs == expected.signs, $sformatf("loaded signs %h expected %h", job_signs, expected.signs));
        check(job_reseed == expected.reseed, "loaded reseed");
        check(job_seeds == expected.seeds, "loaded seeds");
      end
      queued_job.passes_m1 = job_passes_m1;
      queued_job.signs     = job_signs;
      queued_job.reseed    = job_reseed;
      queued_job.seeds     = job_seeds;
      queued_known         = 1'b1;
    end

    // A queued entry never changes under the sequencer
    if (job_valid && job_valid_before && queued_known) begin
      check({job_passes_m1, job_signs, job_reseed, job_seeds} == queued_job, "queued job changed while waiting");
    end

    if (job_take) begin
      takes_seen++;
      last_take_edge = $realtime;
    end

    // Arm pulses
    if (act_arm) begin
      act_arms_seen++;
      last_act_arm_edge = $realtime - 2.0 * HALF_PERIOD;
      if (expected_act_arms.size() == 0) begin
        check(1'b0, "act_arm without an ARM write");
      end else begin
        logic [7:0] expected;
        expected = expected_act_arms.pop_front();
        void'(expected_act_arm_times.pop_front());
        check(act_discard == expected, $sformatf("act_discard %0d expected %0d", act_discard, expected));
      end
    end
    if (grad_arm) begin
      grad_arms_seen++;
      last_grad_arm_edge = $realtime - 2.0 * HALF_PERIOD;
      if (expected_grad_arms.size() == 0) begin
        check(1'b0, "grad_arm without an ARM write");
      end else begin
        logic [7:0] expected;
        expected = expected_grad_arms.pop_front();
        void'(expected_grad_arm_times.pop_front());
        check(grad_discard == expected, $sformatf("grad_discard %0d expected %0d", grad_discard, expected));
      end
    end

    // Events that reach the interrupt status register
    if (cfg_rst_n && aligned_edge) begin
      for (int b = 0; b < 5; b++) begin
        if (dut.u_cross.event_deliver[b]) begin
          delivered[b]++;
          check(delivered[b] <= raised[b], $sformatf("event %0d delivered more often than raised", b));
        end
      end
    end
    if (!aligned_edge) begin
      check(dut.u_cross.event_deliver == 5'd0, "event offered on a clk edge without cfg_clk");
      check(!dut.u_cross.job_load, "job loaded on a clk edge without cfg_clk");
    end

    // A load into a full queue would replace the waiting job unseen
    if (rst_n && dut.u_cross.job_load) begin
      check(!job_valid || job_take, "job loaded into a full queue");
    end

    job_valid_before = job_valid;
    job_take_before  = job_take;
    rst_n_before     = rst_n;
  end

  // Sequencer stand-in: takes a waiting job after take_delay cycles
  always @(posedge clk) begin
    if (auto_take && job_valid && !job_take) begin
      valid_age++;
    end else begin
      valid_age = 0;
    end
    #(DRIVE_DELAY);
    take_auto = 1'b0;
    if (auto_take && valid_age >= take_delay) begin
      take_auto = 1'b1;
      valid_age = 0;
    end
  end

  // --------------------------------------------------------------------------
  // cfg_clk side monitors
  // --------------------------------------------------------------------------

  bit         cfg_rst_n_before = 1'b1;
  bit         irq_expected     = 1'b0;
  int         clear_collisions = 0;

  always @(posedge cfg_clk) begin
    // Outputs of a configuration domain in reset
    if (!cfg_rst_n_before) begin
      check(!awready && !wready && !arready && !bvalid && !rvalid && !irq, "AXI4-Lite outputs active during cfg_rst_n");
    end else if (x_check) begin
      check(irq == irq_expected, "irq is not the OR of enabled status bits");
      check(rresp == 2'b00, "read response not OKAY");
      if (bvalid) begin
        check(bresp == expected_bresp, $sformatf("write response %b, expected %b", bresp, expected_bresp));
      end
    end
    irq_expected = |(dut.u_regs.irq_status & dut.u_regs.irq_enable);

    // Clearing write and event on the same edge
    if (cfg_rst_n && ((dut.u_regs.irq_clear & dut.u_regs.event_deliver) != 5'd0)) begin
      clear_collisions++;
    end

    cfg_rst_n_before = cfg_rst_n;
  end

  // No output is unknown once both domains have been reset

  always @(negedge clk) begin
    if (x_check) begin
      check(!$isunknown({awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid, irq}), "unknown AXI4-Lite output");
      check(!$isunknown({job_valid, job_passes_m1, job_signs, job_reseed, job_seeds}), "unknown job output");
      check(!$isunknown({act_arm, act_discard, grad_arm, grad_discard}), "unknown arm output");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Waits for a clk edge of the given kind, then for the drive delay
  task automatic wait_edge(input bit mid);
    do begin
      @(posedge clk);
    end while (aligned_edge == mid);
    #(DRIVE_DELAY);
  endtask

  task automatic raise_event(input int index, input bit mid);
    wait_edge(mid);
    events[index] = 1'b1;
    raised[index]++;
    @(posedge clk);
    #(DRIVE_DELAY);
    events[index] = 1'b0;
  endtask

  // One write in flight, run as its own process
  bit         write_busy    = 1'b0;
  int         write_ready_seen = 0;
  logic [1:0] last_bresp    = 2'b00;

  task automatic write_process(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, input int lag);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int waited       = 0;

    if (order != 2) begin
      awaddr  = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata  = data;
      wstrb  = strobe;
      wvalid = 1'b1;
    end

    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        awvalid       = 1'b0;
        wvalid        = 1'b0;
        write_busy    = 1'b0;
        return;
      end
      if (awready || wready) begin
        write_ready_seen++;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      check(!(awvalid && awready) || (wvalid && wready), "address accepted without its data");
      #(DRIVE_DELAY);
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
      waited++;
      if (waited >= lag) begin
        if (!address_done && !awvalid) begin
          awaddr  = address;
          awvalid = 1'b1;
        end
        if (!data_done && !wvalid) begin
          wdata  = data;
          wstrb  = strobe;
          wvalid = 1'b1;
        end
      end
    end

    bready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        bready        = 1'b0;
        write_busy    = 1'b0;
        return;
      end
    end while (!bvalid);
    last_bresp = bresp;
    #(DRIVE_DELAY);
    bready     = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order = 0, input int lag = 0);
    write_busy    = 1'b1;
    fork
      write_process(address, data, strobe, order, lag);
    join_none
    #0;
  endtask

  task automatic write_wait(input int limit, input string what);
    int cycles = 0;
    while (write_busy && cycles < limit) begin
      @(posedge cfg_clk);
      cycles++;
    end
    #(DRIVE_DELAY);
    check(!write_busy, {"write did not complete: ", what});
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0, input int lag = 0);
    write_start(address, data, strobe, order, lag);
    write_wait(64, $sformatf("address %h", address));
  endtask

  // A configuration reset ends the read with an unknown result, as it would
  // reset the master.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    data    = 'x;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!(arvalid && arready) && cycles < 64 && cfg_rst_n);
    if (cfg_rst_n) begin
      check(arvalid && arready, $sformatf("read of %h not accepted", address));
      #(DRIVE_DELAY);
      arvalid = 1'b0;
      cycles  = 0;
      do begin
        @(posedge cfg_clk);
        cycles++;
      end while (!(rvalid && rready) && cycles < 64 && cfg_rst_n);
    end
    if (cfg_rst_n) begin
      check(rvalid && rready, $sformatf("read of %h got no response", address));
      data = rdata;
    end
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    axi_read(address, value);
    expected = expected_read(address);
    check(value === expected, $sformatf("%s: read %h = %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_all(input string what);
    foreach (model_seed[k]) begin
      read_check(ADDR_SEED0 + 12'(4 * k), what);
    end
    for (int a = 0; a < 'h40; a += 4) begin
      read_check(12'(a), what);
    end
  endtask

  // Arms both streams and waits for their armed levels
  task automatic arm_streams(input logic [7:0] act_count, input logic [7:0] grad_count);
    int edges = 0;
    axi_write(ADDR_ACT_STREAM, 32'h8000_0000 | 32'(act_count), 4'h9);
    check(last_bresp == 2'b00, "ACT_STREAM ARM not OKAY");
    axi_write(ADDR_GRAD_STREAM, 32'h8000_0000 | 32'(grad_count), 4'h9);
    check(last_bresp == 2'b00, "GRAD_STREAM ARM not OKAY");
    while (!(st_act_armed && st_grad_armed) && edges < 16) begin
      @(posedge clk);
      edges++;
    end
    #(DRIVE_DELAY);
    check(st_act_armed && st_grad_armed, "streams not armed after their ARM writes");
  endtask

  // Core reset from the coming clk edge on, sampled low on length edges
  bit core_reset_running = 1'b0;

  task automatic core_reset_pulse(input int length);
    core_reset_running = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    core_in_reset_expected = 1'b1;
    repeat (length - 1) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge clk);
    core_in_reset_expected = 1'b0;
    core_reset_running = 1'b0;
  endtask

  task automatic wait_core_reset_end(input int limit);
    int edges = 0;
    while (core_reset_running && edges < limit) begin
      @(posedge clk);
      edges++;
    end
    #(DRIVE_DELAY);
    check(!core_reset_running, "core reset did not end");
  endtask

  // Presents a write so that its handshake falls offset clk edges after the
  // first edge of a core reset, or before it for a negative offset, and
  // starts that reset. The write is presented just after a cfg_clk edge E,
  // so its ready rises on E + 2 and its handshake falls on E + 4.
  task automatic write_across_core_reset(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                         input int offset, input int length);
    wait_edge(1'b0);
    write_start(address, data, strobe);
    repeat (3 - offset) @(posedge clk);
    #(DRIVE_DELAY);
    fork
      core_reset_pulse(length);
    join_none
    #0;
  endtask

  function automatic string edge_name(input int offset);
    if (offset == 0) begin
      return "f";
    end
    return $sformatf("f%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  function automatic int edges_between(input realtime earlier, input realtime later);
    return int'((later - earlier) / (2.0 * HALF_PERIOD));
  endfunction

  // First clk edge after the last release that ends a cfg_clk cycle with
  // the core out of reset, the second edge after the release at the earliest
  function automatic realtime first_core_edge();
    return reset_release_time + (reset_release_aligned ? 2.0 : 3.0) * 2.0 * HALF_PERIOD;
  endfunction

  // One take, sampled on an aligned clk edge
  task automatic take_job();
    wait_edge(1'b1);
    take_manual = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    take_manual = 1'b0;
  endtask

  task automatic drain_queue();
    int edges = 0;
    while ((job_valid || start_waiting()) && edges < 32) begin
      if (job_valid) begin
        take_job();
      end else begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      edges++;
    end
    check(!job_valid, "queue not drained");
  endtask

  // Requests the model still waits for are checked as gone, then forgotten,
  // so that a miss in one test does not spill into the next
  task automatic expect_no_requests(input string what);
    check(expected_loads.size() == 0, {what, ": accepted START still expected"});
    check(expected_act_arms.size() == 0 && expected_grad_arms.size() == 0, {what, ": ARM still expected"});
    expected_loads.delete();
    expected_load_times.delete();
    expected_act_arms.delete();
    expected_act_arm_times.delete();
    expected_grad_arms.delete();
    expected_grad_arm_times.delete();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int          loads_before;
  int          arms_before;
  int          delivered_before [5];

  task automatic reset_values();
    // Every word of the address space, so no register aliases
    for (int a = 0; a < 4096; a += 4) begin
      read_check(12'(a), "reset value");
    end
  endtask

  task automatic write_read_strobes();
    logic [11:0] address;
    logic [11:0] rw_registers [] = '{ADDR_PASSES, ADDR_SIGNS, ADDR_JOB_FLAGS, ADDR_IRQ_ENABLE,
                                     ADDR_SEED0, ADDR_SEED0 + 12'h4, ADDR_SEED0 + 12'h8, ADDR_SEED0 + 12'hC,
                                     ADDR_SEED0 + 12'h10, ADDR_SEED0 + 12'h14, ADDR_SEED0 + 12'h18, ADDR_SEED0 + 12'h1C};
    for (int round = 0; round < 6; round++) begin
      foreach (rw_registers[i]) begin
        address = rw_registers[i];
        axi_write(address, $urandom(), 4'($urandom_range(1, 15)), $urandom_range(0, 2), $urandom_range(0, 3));
        read_check(address, "write then read");
      end
    end
    // Single bytes
    for (int b = 0; b < 4; b++) begin
      axi_write(ADDR_SEED0 + 12'h8, 32'hA5A5_A5A5 ^ (32'hFF << (8 * b)), 4'(1 << b));
      read_check(ADDR_SEED0 + 12'h8, "single byte write");
    end
    axi_write(ADDR_SEED0 + 12'h8, 32'h1234_5678, 4'h0);
    read_check(ADDR_SEED0 + 12'h8, "write without strobes");

    // Read-only and unmapped words ignore writes
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_JOBS_DONE, 32'hFFFF_FFFF);
    axi_write(ADDR_ACT_DISCARDED, 32'hFFFF_FFFF);
    axi_write(ADDR_GRAD_DISCARDED, 32'hFFFF_FFFF);
    axi_write(12'h034, 32'hFFFF_FFFF);
    axi_write(12'h03C, 32'hFFFF_FFFF);
    axi_write(12'h060, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    axi_write(12'h840, 32'hFFFF_FFFF);
    for (int a = 0; a < 4096; a += 4) begin
      read_check(12'(a), "after writes to read-only and unmapped words");
    end

    // Live levels, with the streams not yet armed by a write
    check(!act_stream_armed && !grad_stream_armed, "stream armed before any ARM write");
    jobs_done         = 16'hBEEF;
    act_discarded     = 16'h1234;
    grad_discarded    = 16'hFFFF;
    st_busy           = 1'b1;
    act_armed_forced  = 1'b1;
    read_check(ADDR_STATUS, "status levels");
    read_check(ADDR_ACT_STREAM, "armed level");
    read_check(ADDR_JOBS_DONE, "job count");
    read_check(ADDR_ACT_DISCARDED, "discard count");
    read_check(ADDR_GRAD_DISCARDED, "discard count");
    st_busy           = 1'b0;
    act_armed_forced  = 1'b0;
    grad_armed_forced = 1'b1;
    read_check(ADDR_STATUS, "status levels");
    read_check(ADDR_GRAD_STREAM, "armed level");
    grad_armed_forced = 1'b0;
    jobs_done      = 16'h0000;
    act_discarded  = 16'h0000;
    grad_discarded = 16'h0000;
  endtask

  // A read accepted on the edge that writes the same register returns the old value
  task automatic read_during_write();
    logic [31:0] old_value;
    logic [31:0] value;
    int          cycles;
    old_value = expected_read(ADDR_SIGNS);
    write_start(ADDR_SIGNS, old_value ^ 32'h0000_FFFF, 4'hF);
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      cycles++;
    end while (!awready && cycles < 16);
    check(awready, "write ready not seen");
    araddr  = ADDR_SIGNS;
    arvalid = 1'b1;
    rready  = 1'b1;
    @(posedge cfg_clk);
    check(arvalid && arready && awvalid && awready, "read and write not accepted on one edge");
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (!rvalid);
    value = rdata;
    #(DRIVE_DELAY);
    rready = 1'b0;
    check(value == old_value, $sformatf("read beside a write returned %h, expected the old %h", value, old_value));
    write_wait(16, "write beside a read");
    read_check(ADDR_SIGNS, "after the read beside a write");
  endtask

  task automatic start_job(input bit mid, input int order = 0, input int lag = 0);
    wait_edge(mid);
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'h1, order, lag);
  endtask

  task automatic stage_random_job();
    axi_write(ADDR_PASSES, $urandom(), 4'($urandom_range(1, 15)));
    axi_write(ADDR_SIGNS, $urandom(), 4'hF);
    axi_write(ADDR_JOB_FLAGS, $urandom(), 4'hF);
    for (int k = 0; k < 8; k++) begin
      axi_write(ADDR_SEED0 + 12'(4 * k), $urandom(), 4'hF);
    end
  endtask

  task automatic expect_loads(input int count, input string what);
    wait_cfg(8);
    check(loads_seen - loads_before == count, $sformatf("%s: %0d loads, expected %0d", what, loads_seen - loads_before, count));
    check(expected_loads.size() == 0, {what, ": accepted START not loaded"});
  endtask

  // The streams are armed first, so that a START meeting a full queue waits
  // for the take rather than being refused.
  task automatic starts_once();
    auto_take = 1'b1;
    arm_streams(8'd0, 8'd0);
    for (int round = 0; round < 8; round++) begin
      bit mid;
      mid = round[0];
      stage_random_job();
      loads_before = loads_seen;
      start_job(mid, round % 3, round % 2);
      expect_loads(1, $sformatf("START at %s edge", mid ? "mid" : "aligned"));
    end

    // No START without the bit and its strobe
    loads_before = loads_seen;
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'hE);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF);
    expect_loads(0, "CONTROL write without START");
    read_check(ADDR_CONTROL, "CONTROL reads 0");

    // Back to back
    loads_before = loads_seen;
    for (int round = 0; round < 6; round++) begin
      axi_write(ADDR_CONTROL, 32'h0000_0001, 4'h1);
    end
    expect_loads(6, "back-to-back STARTs");
    wait_cfg(8);
    check(takes_seen == loads_seen, "every loaded job taken");

    // A waiting sequencer empties the queue in the cycle after each load
    auto_take    = 1'b0;
    take_waiting = 1'b1;
    for (int round = 0; round < 8; round++) begin
      bit mid;
      mid = round[0];
      stage_random_job();
      loads_before = loads_seen;
      start_job(mid, round % 3, round % 2);
      expect_loads(1, $sformatf("START taken at once, %s edge", mid ? "mid" : "aligned"));
    end
    take_waiting = 1'b0;
    auto_take    = 1'b1;
    wait_cfg(4);
    check(takes_seen == loads_seen, "every loaded job taken");
  endtask

  task automatic queue_full_hold();
    job_t first_job;
    auto_take = 1'b0;
    arm_streams(8'd0, 8'd0);
    wait_cfg(8);
    check(!job_valid, "queue empty before the test");

    stage_random_job();
    first_job    = staged_job();
    loads_before = loads_seen;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1);

    // Second START right behind the first: no handshake until the queue empties
    write_ready_seen = 0;
    write_start(ADDR_CONTROL, 32'h1, 4'h1);
    wait_cfg(4);
    check(job_valid, "queue full after a START");
    read_check(ADDR_STATUS, "QUEUE_FULL shown");
    wait_cfg(30);
    check(write_busy && write_ready_seen == 0, "START accepted while the queue is full");
    check(loads_seen - loads_before == 1, "one load while full");

    // The queued copy survives staging changes
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == first_job, "queued copy differs from the staged job");

    // Take the job; the held write completes
    wait_edge(1'b0);
    take_manual = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    take_manual = 1'b0;
    write_wait(16, "held START");
    expect_loads(2, "held START after the take");

    // CONTROL without START is not held by a full queue
    loads_before = loads_seen;
    axi_write(ADDR_CONTROL, 32'h0, 4'hF);
    write_start(ADDR_SIGNS, 32'h0000_5A5A, 4'hF);
    write_wait(16, "staging write while full");
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == first_job, "queued copy changed by a staging write");
    read_check(ADDR_SIGNS, "staging while full");
    expect_loads(0, "CONTROL without START while full");
    auto_take = 1'b1;
    wait_cfg(8);
    check(!job_valid, "queue drained");
  endtask

  task automatic arm_pulses();
    for (int round = 0; round < 8; round++) begin
      bit          mid;
      logic [7:0]  count;
      mid   = round[0];
      count = 8'($urandom());
      arms_before = act_arms_seen + grad_arms_seen;
      wait_edge(mid);
      axi_write(ADDR_ACT_STREAM, {1'b1, 23'd0, count}, 4'hF);
      wait_edge(~mid);
      axi_write(ADDR_GRAD_STREAM, {1'b1, 23'd0, ~count}, 4'hF);
      wait_cfg(6);
      check(act_arms_seen + grad_arms_seen - arms_before == 2, "one arm pulse per ARM write");
    end
    arms_before = act_arms_seen + grad_arms_seen;
    axi_write(ADDR_ACT_STREAM, 32'h0000_0011, 4'hF);
    axi_write(ADDR_GRAD_STREAM, 32'h8000_0022, 4'h1);
    axi_write(ADDR_ACT_STREAM, 32'h8000_0033, 4'h7);
    wait_cfg(6);
    check(act_arms_seen + grad_arms_seen == arms_before, "arm pulse without ARM or its strobe");
    read_check(ADDR_ACT_STREAM, "discard count written without ARM");
    read_check(ADDR_GRAD_STREAM, "discard count written without ARM");
    axi_write(ADDR_ACT_STREAM, 32'h8000_0000, 4'h8);
    wait_cfg(6);
    check(act_arms_seen + grad_arms_seen == arms_before + 1, "ARM alone");
    check(expected_act_arms.size() == 0 && expected_grad_arms.size() == 0, "arm pulses missing");
  endtask

  task automatic events_each_phase();
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'h1);
    for (int b = 0; b < 5; b++) begin
      for (int mid = 0; mid < 2; mid++) begin
        delivered_before = delivered;
        raise_event(b, mid[0]);
        wait_cfg(4);
        check(delivered[b] - delivered_before[b] == 1,
              $sformatf("event %0d on %s cycle delivered %0d times", b, (mid != 0) ? "mid" : "aligned", delivered[b] - delivered_before[b]));
        expected_irq_status[b] = 1'b1;
        read_check(ADDR_IRQ_STATUS, "event reached IRQ_STATUS");
        check(irq, "irq with an enabled event");
        axi_write(ADDR_IRQ_STATUS, 32'(1 << b), 4'h1);
        read_check(ADDR_IRQ_STATUS, "cleared by a write of one");
        wait_cfg(6);
        read_check(ADDR_IRQ_STATUS, "stays clear");
        check(!irq, "irq after clearing");
      end
    end

    // Disabled bits set status without irq
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0005, 4'h1);
    raise_event(EVENT_NONFINITE, 1'b0);
    raise_event(EVENT_ACT_FRAMING, 1'b1);
    wait_cfg(4);
    expected_irq_status = 5'b01010;
    read_check(ADDR_IRQ_STATUS, "disabled events");
    check(!irq, "irq from disabled bits");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0008, 4'h1);
    wait_cfg(2);
    check(irq, "irq after enabling a set bit");
    axi_write(ADDR_IRQ_STATUS, 32'h0000_0002, 4'h1);
    wait_cfg(2);
    check(irq, "irq kept by the remaining bit");
    axi_write(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h0);
    read_check(ADDR_IRQ_STATUS, "clear without strobe ignored");
    axi_write(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h1);
    wait_cfg(2);
    check(!irq, "irq after clearing all");
    read_check(ADDR_IRQ_STATUS, "all clear");
  endtask

  // An event delivered on the clearing edge stays set
  task automatic clear_with_event();
    int collisions_before;
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'h1);
    for (int b = 0; b < 5; b++) begin
      raise_event(b, 1'b0);
    end
    wait_cfg(4);
    expected_irq_status = 5'h1F;
    read_check(ADDR_IRQ_STATUS, "all events set");
    for (int b = 0; b < 5; b++) begin
      int cycles;
      collisions_before = clear_collisions;
      write_start(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h1);
      cycles = 0;
      // awready shows during the cycle whose closing edge takes the write. An
      // event in its first clk cycle is offered on that same edge.
      do begin
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        cycles++;
      end while (!awready && cycles < 16);
      events[b] = 1'b1;
      raised[b]++;
      @(posedge clk);
      #(DRIVE_DELAY);
      events[b] = 1'b0;
      write_wait(16, "clearing write");
      wait_cfg(4);
      check(clear_collisions == collisions_before + 1, "event and clear not on one edge");
      expected_irq_status = 5'(1 << b);
      read_check(ADDR_IRQ_STATUS, "event wins over a clear on the same edge");
      check(irq, "irq kept by the winning event");
      axi_write(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h1);
      read_check(ADDR_IRQ_STATUS, "cleared after a collision");
      expected_irq_status = 5'h1F;
      for (int e = 0; e < 5; e++) begin
        raise_event(e, 1'b1);
      end
      wait_cfg(4);
    end
    axi_write(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h1);
    read_check(ADDR_IRQ_STATUS, "cleared after the collision test");
  endtask

  // Builds a history of count events of every kind in both directions
  task automatic event_history(input int count);
    auto_take = 1'b1;
    for (int n = 0; n < count; n++) begin
      loads_before = loads_seen;
      start_job(n[0]);
      expect_loads(1, "history START");
      axi_write(ADDR_ACT_STREAM, {1'b1, 23'd0, 8'(n + 1)}, 4'hF);
      axi_write(ADDR_GRAD_STREAM, {1'b1, 23'd0, 8'(n + 7)}, 4'hF);
      for (int b = 0; b < 5; b++) begin
        raise_event(b, n[0] ^ b[0]);
        wait_cfg(3);
      end
    end
    wait_cfg(8);
    axi_write(ADDR_IRQ_STATUS, 32'h0000_001F, 4'h1);
    expected_irq_status = '0;
    read_check(ADDR_IRQ_STATUS, "history cleared");
    check(expected_act_arms.size() == 0 && expected_grad_arms.size() == 0, "history arm pulses");
    for (int b = 0; b < 5; b++) begin
      check(delivered[b] == raised[b], $sformatf("history event %0d delivered %0d of %0d", b, delivered[b], raised[b]));
    end
  endtask

  // Background reads that keep the AXI4-Lite port busy
  bit read_traffic  = 1'b0;
  bit traffic_alive = 1'b0;

  task automatic read_traffic_process();
    logic [31:0] value;
    traffic_alive = 1'b1;
    while (read_traffic) begin
      axi_read(ADDR_ID, value);
      if (cfg_rst_n) begin
        check(value == ID_VALUE, "ID during traffic");
      end
    end
    traffic_alive = 1'b0;
  endtask

  task automatic stop_traffic();
    read_traffic = 1'b0;
    while (traffic_alive) begin
      @(posedge cfg_clk);
    end
    #(DRIVE_DELAY);
  endtask

  // The write held over the reset is, in turn, START, ACT ARM and GRAD ARM
  task automatic core_reset_alone(input int history, input int length, input bit release_mid);
    int          arms_total;
    int          held_kind;
    logic [11:0] held_address;
    logic [31:0] held_data;
    logic [31:0] value;
    event_history(history);
    auto_take = 1'b1;
    wait_cfg(4);
    loads_before = loads_seen;
    arms_total   = act_arms_seen + grad_arms_seen;
    delivered_before = delivered;

    read_traffic = 1'b1;
    fork
      read_traffic_process();
    join_none
    wait_cfg(3);

    // Core reset in the middle of the reads, with an event just raised. The
    // event is offered on the edge that starts the reset if that edge is a
    // cfg_clk edge, and dropped with the core otherwise.
    wait_edge(release_mid);
    events[EVENT_OVERFLOW] = 1'b1;
    raised[EVENT_OVERFLOW]++;
    wait_edge(~release_mid);
    events[EVENT_OVERFLOW] = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    core_in_reset_expected = 1'b1;
    repeat (length) @(posedge clk);
    #(DRIVE_DELAY);
    check(delivered[EVENT_OVERFLOW] - delivered_before[EVENT_OVERFLOW] == (release_mid ? 0 : 1),
          $sformatf("event raised before rst_n delivered %0d times", delivered[EVENT_OVERFLOW] - delivered_before[EVENT_OVERFLOW]));
    expected_irq_status[EVENT_OVERFLOW] = !release_mid;
    raised[EVENT_OVERFLOW]              = delivered[EVENT_OVERFLOW];
    delivered_before                    = delivered;
    stop_traffic();
    wait_cfg(2);
    check(!job_valid, "queue emptied by rst_n");
    axi_read(ADDR_STATUS, value);
    check(value[0], "STATUS.CORE_RESET while rst_n is low");
    read_check(ADDR_SIGNS, "registers kept through rst_n");
    read_check(ADDR_IRQ_ENABLE, "registers kept through rst_n");

    // Held-off write while the core is in reset
    held_kind = history % 3;
    case (held_kind)
      0:       held_address = ADDR_CONTROL;
      1:       held_address = ADDR_ACT_STREAM;
      default: held_address = ADDR_GRAD_STREAM;
    endcase
    held_data = (held_kind == 0) ? 32'h1 : 32'h8000_0000 | 32'(history);
    write_ready_seen = 0;
    write_start(held_address, held_data, 4'hF);
    wait_cfg(12);
    check(write_busy && write_ready_seen == 0, $sformatf("write to %h accepted in core reset", held_address));

    // Release, with a read also presented in the first clk cycle after it
    wait_edge(release_mid);
    rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    core_in_reset_expected = 1'b0;
    axi_read(ADDR_ID, value);
    check(value == ID_VALUE, "first read after rst_n");
    write_wait(16, "held write after rst_n");

    // The reset disarmed both streams. They are armed again so that the
    // next START waits for the held job's take instead of being refused.
    arm_streams(8'(history), 8'(history + 1));
    axi_write(ADDR_CONTROL, 32'h1, 4'h1);
    wait_cfg(8);
    check(loads_seen - loads_before == ((held_kind == 0) ? 2 : 1),
          $sformatf("after rst_n (%0d events before): %0d loads", history, loads_seen - loads_before));
    check(act_arms_seen + grad_arms_seen - arms_total == ((held_kind == 0) ? 2 : 3),
          $sformatf("after rst_n (%0d events before): %0d arm pulses", history, act_arms_seen + grad_arms_seen - arms_total));
    for (int b = 0; b < 5; b++) begin
      check(delivered[b] == delivered_before[b], $sformatf("false event %0d after rst_n", b));
    end
    read_check(ADDR_IRQ_STATUS, "no event from rst_n");
    axi_write(ADDR_IRQ_STATUS, 32'h1F, 4'h1);
    read_check(ADDR_STATUS, "status after rst_n");

    // Events flow again, exactly once
    raise_event(EVENT_JOB_DONE, release_mid);
    wait_cfg(4);
    check(delivered[EVENT_JOB_DONE] == delivered_before[EVENT_JOB_DONE] + 1, "event after rst_n");
    expected_irq_status[EVENT_JOB_DONE] = 1'b1;
    read_check(ADDR_IRQ_STATUS, "event after rst_n");
    axi_write(ADDR_IRQ_STATUS, 32'h1F, 4'h1);
    check(expected_loads.size() == 0, "START lost around rst_n");
  endtask

  bit toggle_at_cfg_reset [2] = '{1'b0, 1'b0};

  task automatic cfg_reset_alone(input int history, input int length);
    int   arms_total;
    job_t held_job;
    event_history(history);

    // Leave one job waiting in the queue through the configuration reset
    auto_take = 1'b0;
    stage_random_job();
    loads_before = loads_seen;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1);
    expect_loads(1, "job queued before cfg_rst_n");
    held_job   = staged_job();
    arms_total = act_arms_seen + grad_arms_seen;
    delivered_before = delivered;
    loads_before = loads_seen;

    // Configuration reset in the middle of reads, with events raised meanwhile
    read_traffic = 1'b1;
    fork
      read_traffic_process();
    join_none
    wait_cfg(3 + history % 2);
    wait_edge(1'b0);
    cfg_rst_n = 1'b0;
    toggle_at_cfg_reset[dut.u_cross.phase_toggle] = 1'b1;
    for (int i = 0; i < length; i++) begin
      raise_event(i % 5, i[0]);
    end
    for (int b = 0; b < 5; b++) begin
      raise_event(b, b[0]);
    end
    stop_traffic();
    check(job_valid, "queued job lost in cfg_rst_n");
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == held_job, "queued job changed in cfg_rst_n");

    // Release, with a write and a read presented in the first cycle
    wait_edge(1'b0);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    write_start(ADDR_SIGNS, 32'h0000_C3C3, 4'h3);
    read_check(ADDR_IRQ_STATUS, "events dropped while cfg_rst_n was low");
    write_wait(16, "first write after cfg_rst_n");
    read_check(ADDR_SIGNS, "first write after cfg_rst_n");
    axi_write(ADDR_SIGNS, 32'h0, 4'hF);
    read_all("reset values after cfg_rst_n");
    wait_cfg(8);
    check(loads_seen == loads_before, "false START from cfg_rst_n");
    check(act_arms_seen + grad_arms_seen == arms_total, "false arm from cfg_rst_n");
    for (int b = 0; b < 5; b++) begin
      check(delivered[b] == delivered_before[b], $sformatf("false event %0d after cfg_rst_n", b));
      raised[b] = delivered[b];
    end
    check(job_valid && {job_passes_m1, job_signs, job_reseed, job_seeds} == held_job, "queued job kept through cfg_rst_n");

    // Events flow again
    axi_write(ADDR_IRQ_ENABLE, 32'h1F, 4'h1);
    raise_event(EVENT_GRAD_FRAMING, history[0]);
    wait_cfg(4);
    check(delivered[EVENT_GRAD_FRAMING] == delivered_before[EVENT_GRAD_FRAMING] + 1, "event after cfg_rst_n");
    expected_irq_status[EVENT_GRAD_FRAMING] = 1'b1;
    read_check(ADDR_IRQ_STATUS, "event after cfg_rst_n");
    check(irq, "irq after cfg_rst_n");
    axi_write(ADDR_IRQ_STATUS, 32'h1F, 4'h1);

    // The held job is taken as it was
    auto_take = 1'b1;
    wait_cfg(8);
    check(!job_valid, "held job taken");
  endtask

  // START accepted close to a core reset: at most one load, never two
  task automatic start_near_core_reset(input int offset);
    int          loads_start;
    auto_take = 1'b1;
    wait_cfg(8);
    loads_start = loads_seen;
    write_start(ADDR_CONTROL, 32'h1, 4'h1);
    repeat (offset) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    @(posedge clk);
    core_in_reset_expected = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge clk);
    core_in_reset_expected = 1'b0;
    write_wait(16, "START near rst_n");
    wait_cfg(10);
    check(loads_seen - loads_start <= 1, $sformatf("START at offset %0d around rst_n loaded %0d times", offset, loads_seen - loads_start));
    expect_no_requests($sformatf("START at offset %0d around rst_n", offset));
  endtask

  // START whose handshake falls offset clk edges after f, the first edge at
  // which rst_n is sampled low. A handshake falls only on a cfg_clk edge, so
  // an odd offset puts f on a mid edge and an even one on an aligned edge.
  // From f - 1 on, the START waits through the reset and loads once after
  // it. From f - 2 back, it reaches the core by f and goes with the core
  // state.
  task automatic start_across_core_reset(input int offset, input int length);
    string       name;
    job_t        staged;
    bit          kept;
    int          loads_start;
    int          loads_in_reset;
    int          takes_start;
    int          edges;
    logic [31:0] value;

    name      = $sformatf("START at %s, reset of %0d", edge_name(offset), length);
    kept      = (offset >= -1);
    auto_take = 1'b0;
    arm_streams(8'd0, 8'd0);
    check(!job_valid && !start_waiting(), {name, ": queue not empty before the START"});
    stage_random_job();
    staged      = staged_job();
    loads_start = loads_seen;
    takes_start = takes_seen;

    // START and reset
    write_across_core_reset(ADDR_CONTROL, 32'h1, 4'h1, offset, length);
    write_wait(16, name);
    check(last_bresp == 2'b00, {name, ": response not OKAY"});

    // A START on its way counts as a full queue, also through the reset
    if (length >= 12) begin
      axi_read(ADDR_STATUS, value);
      check(core_reset_running, {name, ": status read not within the reset"});
      check(value[4:0] == {2'b00, 1'b0, kept, 1'b1}, $sformatf("%s: STATUS %h in the reset", name, value));
    end
    wait_core_reset_end(length + 8);
    check(edges_between(reset_start_time, last_handshake_time) == offset,
          $sformatf("%s: handshake %0d edges after f", name, edges_between(reset_start_time, last_handshake_time)));
    loads_in_reset = loads_seen - loads_start;
    check(loads_in_reset == ((offset <= -3) ? 1 : 0), $sformatf("%s: %0d loads before the release", name, loads_in_reset));

    // One load after the reset, on the first edge the core can take it
    edges = 0;
    while (loads_seen - loads_start == loads_in_reset && edges < 16) begin
      @(posedge clk);
      edges++;
    end
    wait_cfg(8);
    #(DRIVE_DELAY);
    check(loads_seen - loads_start - loads_in_reset == int'(kept),
          $sformatf("%s: %0d loads after the release", name, loads_seen - loads_start - loads_in_reset));
    if (kept && loads_seen - loads_start - loads_in_reset == 1) begin
      check(last_load_edge == first_core_edge(),
            $sformatf("%s: loaded at %0.1f ps, expected at %0.1f ps", name, last_load_edge, first_core_edge()));
      check({job_passes_m1, job_signs, job_reseed, job_seeds} == staged, {name, ": loaded job is not the one staged at the START"});
    end
    axi_read(ADDR_STATUS, value);
    check(value[4:0] == {2'b00, 1'b0, kept, 1'b0}, $sformatf("%s: STATUS %h after the release", name, value));
    read_check(ADDR_STATUS, {name, ": status after the release"});

    drain_queue();
    check(takes_seen - takes_start == int'(kept), {name, ": takes"});
    expect_no_requests(name);
  endtask

  // ARM of one stream across a core reset, with the same offsets
  task automatic arm_across_core_reset(input bit grad, input int offset, input int length);
    string       name;
    logic [11:0] address;
    logic [7:0]  count;
    bit          kept;
    int          pulses_start;
    int          other_start;
    int          pulses_in_reset;
    int          edges;
    logic [31:0] value;

    name    = $sformatf("%s ARM at %s, reset of %0d", grad ? "GRAD_STREAM" : "ACT_STREAM", edge_name(offset), length);
    address = grad ? ADDR_GRAD_STREAM : ADDR_ACT_STREAM;
    count   = 8'($urandom_range(1, 255));
    kept    = (offset >= -1);
    pulses_start = grad ? grad_arms_seen : act_arms_seen;
    other_start  = grad ? act_arms_seen : grad_arms_seen;

    // ARM and reset
    write_across_core_reset(address, 32'h8000_0000 | 32'(count), 4'h9, offset, length);
    write_wait(16, name);
    check(last_bresp == 2'b00, {name, ": response not OKAY"});
    wait_core_reset_end(length + 8);
    check(edges_between(reset_start_time, last_handshake_time) == offset,
          $sformatf("%s: handshake %0d edges after f", name, edges_between(reset_start_time, last_handshake_time)));
    pulses_in_reset = (grad ? grad_arms_seen : act_arms_seen) - pulses_start;
    check(pulses_in_reset == 0, $sformatf("%s: %0d pulses before the release", name, pulses_in_reset));
    check(!(grad ? st_grad_armed : st_act_armed), {name, ": stream armed at the release"});

    // One pulse after the reset, then the stream reads armed
    edges = 0;
    while ((grad ? grad_arms_seen : act_arms_seen) == pulses_start && edges < 16) begin
      @(posedge clk);
      edges++;
    end
    wait_cfg(8);
    #(DRIVE_DELAY);
    check((grad ? grad_arms_seen : act_arms_seen) - pulses_start == int'(kept),
          $sformatf("%s: %0d pulses after the release", name, (grad ? grad_arms_seen : act_arms_seen) - pulses_start));
    check((grad ? act_arms_seen : grad_arms_seen) == other_start, {name, ": pulse on the other stream"});
    if (kept && (grad ? grad_arms_seen : act_arms_seen) - pulses_start == 1) begin
      check((grad ? last_grad_arm_edge : last_act_arm_edge) == first_core_edge(),
            $sformatf("%s: pulse at %0.1f ps, expected at %0.1f ps", name, grad ? last_grad_arm_edge : last_act_arm_edge, first_core_edge()));
      check((grad ? grad_discard : act_discard) == count, {name, ": DISCARD carried to the stream"});
    end
    check((grad ? st_grad_armed : st_act_armed) == kept, {name, ": modelled stream level"});
    axi_read(address, value);
    check(value == {kept, 23'd0, count}, $sformatf("%s: read %h", name, value));
    read_check(address, {name, ": stream register"});
    read_check(ADDR_STATUS, {name, ": status"});
    expect_no_requests(name);
  endtask

  // With a stream disarmed, a START on a full queue completes with SLVERR
  // and queues nothing, so the ARM writes behind it can still come. With both
  // armed, it waits for the take as before.
  task automatic start_on_full_queue();
    job_t        job_a;
    job_t        job_b;
    job_t        job_c;
    int          loads_start;
    int          takes_start;
    int          edges;
    int          steps;
    logic [31:0] value;

    // Both resets over, streams disarmed by the core reset
    auto_take    = 1'b0;
    take_waiting = 1'b0;
    drain_queue();
    wait_edge(1'b0);
    core_reset_pulse(4);
    wait_cfg(4);
    check(cfg_rst_n && rst_n && !st_act_armed && !st_grad_armed, "streams armed after a core reset");
    read_check(ADDR_STATUS, "streams disarmed");
    loads_start = loads_seen;
    takes_start = takes_seen;

    // Job a queued
    stage_random_job();
    job_a = staged_job();
    axi_write(ADDR_CONTROL, 32'h1, 4'h1);
    check(last_bresp == 2'b00, "first START not OKAY");
    wait_cfg(4);
    axi_read(ADDR_STATUS, value);
    check(value[4:0] == 5'b00010, $sformatf("STATUS %h with job a queued", value));
    check(loads_seen - loads_start == 1, "job a not loaded");

    // Job b refused, within a bounded time
    stage_random_job();
    axi_write(ADDR_SIGNS, 32'(~job_a.signs), 4'h3);
    job_b = staged_job();
    write_start(ADDR_CONTROL, 32'h1, 4'h1);
    write_wait(8, "START on a full queue with the streams disarmed");
    if (write_busy) begin
      // A held START blocks every later write, so the job is taken to free the channel
      take_job();
      write_wait(16, "START freed by a take");
    end
    check(last_bresp == 2'b10, $sformatf("START on a full queue with the streams disarmed: response %b", last_bresp));
    wait_cfg(8);
    check(loads_seen - loads_start == 1, "refused START queued a job");
    check(job_valid && {job_passes_m1, job_signs, job_reseed, job_seeds} == job_a, "queue no longer holds job a");
    read_check(ADDR_STATUS, "after the refused START");

    // W1C and ARM writes behind it complete
    raise_event(EVENT_OVERFLOW, 1'b0);
    wait_cfg(4);
    expected_irq_status[EVENT_OVERFLOW] = 1'b1;
    read_check(ADDR_IRQ_STATUS, "event behind the refused START");
    axi_write(ADDR_IRQ_STATUS, 32'(1 << EVENT_OVERFLOW), 4'h1);
    check(last_bresp == 2'b00, "IRQ_STATUS clear not OKAY");
    read_check(ADDR_IRQ_STATUS, "cleared behind the refused START");
    arm_streams(8'd0, 8'd0);
    read_check(ADDR_STATUS, "armed with job a queued");

    // Job a runs, and only job a
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == job_a, "job a changed before its take");
    if (job_valid) begin
      take_job();
    end
    wait_cfg(8);
    check(loads_seen - loads_start == 1 && takes_seen - takes_start == 1,
          $sformatf("%0d loads and %0d takes after a refused START", loads_seen - loads_start, takes_seen - takes_start));
    check(!job_valid, "queue not empty after job a");
    check(job_b != job_a, "jobs a and b staged alike");
    expect_no_requests("refused START");

    // Both streams armed: the START waits for the take
    drain_queue();
    stage_random_job();
    axi_write(ADDR_CONTROL, 32'h1, 4'h1);
    check(last_bresp == 2'b00, "START on an empty queue not OKAY");
    stage_random_job();
    job_c        = staged_job();
    loads_start  = loads_seen;
    write_ready_seen = 0;
    write_start(ADDR_CONTROL, 32'h1, 4'h1);
    wait_cfg(30);
    check(write_busy && write_ready_seen == 0, "START taken on a full queue with both streams armed");
    take_job();
    write_wait(16, "START held by a full queue with both streams armed");
    check(last_bresp == 2'b00, "held START not OKAY");
    check(last_handshake_time > last_take_edge, "held START taken before the queue emptied");
    edges = 0;
    while (loads_seen == loads_start && edges < 16) begin
      @(posedge clk);
      edges++;
    end
    #(DRIVE_DELAY);
    check(loads_seen - loads_start == 1, "held START not loaded after the take");
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == job_c, "held START loaded other values");
    drain_queue();
    expect_no_requests("START held by a full queue");

    // The START is presented as soon as the last ARM response arrives, when
    // the core's armed level has not yet come back, and must still wait for
    // the take. Either stream's ARM goes last.
    for (int last = 0; last < 2; last++) begin
      wait_edge(1'b0);
      core_reset_pulse(3);
      wait_cfg(4);
      stage_random_job();
      axi_write(ADDR_CONTROL, 32'h1, 4'h1);
      check(last_bresp == 2'b00, "START after a core reset not OKAY");
      stage_random_job();
      job_c = staged_job();
      axi_write(last ? ADDR_ACT_STREAM : ADDR_GRAD_STREAM, 32'h8000_0000, 4'h9);
      write_start(last ? ADDR_GRAD_STREAM : ADDR_ACT_STREAM, 32'h8000_0000, 4'h9);
      steps = 0;
      while (write_busy && steps < 256) begin
        #(DRIVE_DELAY);
        steps++;
      end
      check(!write_busy && last_bresp == 2'b00, "last ARM before the START not completed with OKAY");
      check(last ? !st_grad_armed : !st_act_armed, "armed level back before the START behind the ARM");
      loads_start      = loads_seen;
      write_ready_seen = 0;
      write_start(ADDR_CONTROL, 32'h1, 4'h1);
      wait_cfg(30);
      check(write_busy && write_ready_seen == 0, "START right behind an ARM not held by the full queue");
      if (job_valid) begin
        take_job();
      end
      write_wait(16, "START right behind an ARM");
      check(last_bresp == 2'b00, "START right behind an ARM not OKAY");
      wait_cfg(4);
      check(loads_seen - loads_start == 1 && {job_passes_m1, job_signs, job_reseed, job_seeds} == job_c,
            "START right behind an ARM not loaded with its values");
      drain_queue();
      expect_no_requests("START right behind an ARM");
    end
  endtask

  // A PASSES write behind a START that waits through a core reset gets its
  // handshake only after the START has loaded, and the job keeps the old value
  task automatic params_behind_held_start(input int offset);
    string       name;
    job_t        staged;
    logic [15:0] passes_new;
    int          loads_start;
    int          edges;

    name      = $sformatf("PASSES behind a START at %s", edge_name(offset));
    auto_take = 1'b0;
    arm_streams(8'd0, 8'd0);
    check(!job_valid && !start_waiting(), {name, ": queue not empty before the START"});
    stage_random_job();
    staged      = staged_job();
    passes_new  = ~staged.passes_m1;
    loads_start = loads_seen;

    write_across_core_reset(ADDR_CONTROL, 32'h1, 4'h1, offset, 16);
    write_wait(16, name);
    check(last_bresp == 2'b00, {name, ": START not OKAY"});
    check(core_reset_running, {name, ": START response after the reset"});

    // PASSES presented in the reset
    write_ready_seen = 0;
    write_start(ADDR_PASSES, 32'(passes_new), 4'h3);
    wait_core_reset_end(24);
    check(write_busy && write_ready_seen == 0, {name, ": PASSES taken in the reset"});
    write_wait(24, name);
    check(last_bresp == 2'b00, {name, ": PASSES not OKAY"});
    edges = 0;
    while (loads_seen == loads_start && edges < 16) begin
      @(posedge clk);
      edges++;
    end
    #(DRIVE_DELAY);
    check(loads_seen - loads_start == 1, $sformatf("%s: %0d loads", name, loads_seen - loads_start));
    check(loads_seen - loads_start == 1 && last_handshake_time > last_load_edge,
          $sformatf("%s: PASSES at %0.1f ps, START loaded at %0.1f ps", name, last_handshake_time, last_load_edge));
    check(job_passes_m1 == staged.passes_m1, $sformatf("%s: loaded passes %h, staged %h", name, job_passes_m1, staged.passes_m1));
    check({job_passes_m1, job_signs, job_reseed, job_seeds} == staged, {name, ": loaded job is not the one staged"});
    check(model_passes == passes_new, {name, ": PASSES model"});
    read_check(ADDR_PASSES, {name, ": PASSES after the load"});
    drain_queue();
    expect_no_requests(name);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Both domains in reset
    wait_cfg(6);

    // Configuration out of reset first, accessed in its first cycle
    wait_edge(1'b0);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    x_check = 1'b1;
    write_start(ADDR_SIGNS, 32'h0000_00FF, 4'h1);
    read_check(ADDR_ID, "first read after cfg_rst_n");
    write_wait(16, "first write after cfg_rst_n");
    read_check(ADDR_STATUS, "core still in reset");
    axi_write(ADDR_SIGNS, 32'h0, 4'hF);

    // START held off while the core is in reset
    write_ready_seen = 0;
    write_start(ADDR_CONTROL, 32'h1, 4'h1);
    wait_cfg(20);
    check(write_busy && write_ready_seen == 0, "START accepted while the core is in reset");
    read_check(ADDR_STATUS, "CORE_RESET during held START");
    wait_edge(1'b1);
    rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    core_in_reset_expected = 1'b0;
    loads_before = loads_seen;
    write_wait(16, "START held over rst_n");
    expect_loads(1, "START held over rst_n");
    take_manual = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    take_manual = 1'b0;

    // Register file
    reset_values();
    write_read_strobes();
    read_during_write();

    // Events and interrupts
    events_each_phase();
    clear_with_event();

    // Crossings to the core
    starts_once();
    queue_full_hold();
    arm_pulses();

    // Each reset alone after odd and even histories
    for (int history = 1; history <= 4; history++) begin
      core_reset_alone(history, 2 + history, history[1]);
      cfg_reset_alone(history, 2 + history);
    end
    check(toggle_at_cfg_reset[0] && toggle_at_cfg_reset[1], "cfg_rst_n not applied at both values of the phase toggle");

    // START written around a core reset
    for (int offset = 0; offset < 6; offset++) begin
      start_near_core_reset(offset);
    end

    // START and ARM whose handshake falls near the first edge of a core reset
    for (int offset = 2; offset >= -3; offset--) begin
      start_across_core_reset(offset, 3);
      start_across_core_reset(offset, 14);
    end
    for (int offset = 2; offset >= -2; offset--) begin
      arm_across_core_reset(1'b0, offset, 3 + offset[0]);
      arm_across_core_reset(1'b1, offset, 4 - offset[0]);
    end

    // A START that meets a full queue, and job parameters behind a waiting START
    start_on_full_queue();
    params_behind_held_start(1);
    params_behind_held_start(2);

    wait_cfg(10);
    check(period_errors == 0 && last_clk_edge > 0.0, "clock periods");
    check(expected_act_arms.size() == 0 && expected_grad_arms.size() == 0, "arm pulses outstanding at the end");
    $display("wgu_config_tb: %0d checks, %0d writes, %0d loads, %0d arm pulses, %0d same-edge clears, %0.1f ns",
             checks, writes_accepted, loads_seen, act_arms_seen + grad_arms_seen, clear_collisions, $realtime / 1000.0);
    $display("wgu_config_tb: %0d STARTs refused, %0d requests gone with a core reset", starts_refused, requests_dropped);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $display("CONFIG BENCH FAIL");
      $fatal(1, "wgu_config_tb: %0d failures", failures);
    end
    $display("CONFIG BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("CONFIG BENCH FAIL");
    $fatal(1, "wgu_config_tb: time-out");
  end

endmodule
