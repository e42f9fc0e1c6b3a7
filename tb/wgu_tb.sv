// ============================================================================
// wgu_tb.sv : self-checking testbench of the unit at its ports
// ============================================================================

`timescale 1ns/1ps

module wgu_tb;

  import wgu_model_pkg::*;

  // ==========================================================================
  // Register map and stream indices
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_CONTROL        = 12'h008;
  localparam logic [11:0] REG_PASSES         = 12'h00C;
  localparam logic [11:0] REG_SIGNS          = 12'h010;
  localparam logic [11:0] REG_JOB_FLAGS      = 12'h014;
  localparam logic [11:0] REG_ACT_STREAM     = 12'h018;
  localparam logic [11:0] REG_GRAD_STREAM    = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h024;
  localparam logic [11:0] REG_JOBS_DONE      = 12'h028;
  localparam logic [11:0] REG_ACT_DISCARDED  = 12'h02C;
  localparam logic [11:0] REG_GRAD_DISCARDED = 12'h030;
  localparam logic [11:0] REG_SEED0          = 12'h040;

  localparam logic [31:0] ID_VALUE           = 32'h5747_5501;

  localparam logic [31:0] STATUS_CORE_RESET  = 32'h01;
  localparam logic [31:0] STATUS_QUEUE_FULL  = 32'h02;
  localparam logic [31:0] STATUS_BUSY        = 32'h04;
  localparam logic [31:0] STATUS_ACT_ARMED   = 32'h08;
  localparam logic [31:0] STATUS_GRAD_ARMED  = 32'h10;

  localparam logic [31:0] IRQ_JOB_DONE       = 32'h01;
  localparam logic [31:0] IRQ_NONFINITE      = 32'h02;
  localparam logic [31:0] IRQ_OVERFLOW       = 32'h04;
  localparam logic [31:0] IRQ_ACT_FRAMING    = 32'h08;
  localparam logic [31:0] IRQ_GRAD_FRAMING   = 32'h10;
  localparam logic [31:0] IRQ_ALL            = 32'h1F;

  localparam int          ACT                = 0;
  localparam int          GRAD               = 1;
  localparam int          PASS_BEATS         = 256;
  localparam int          JOB_BEATS          = 64;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic     clk;
  logic     cfg_clk;
  logic     rst_n;
  logic     cfg_rst_n;

  real      period_ns;
  int       period_ps;
  int       high_ps;
  longint   cycle;
  realtime  cfg_rise_time;

  // cfg_clk toggles on every rising edge of clk in the same process, so both
  // rising edges land in one time step ahead of every clocked process. After
  // edge number cycle, cfg_clk equals cycle[0]: an odd count is a cfg_clk edge.
  // The testbench drives its own copies of the inputs on rising edges and the
  // design sees them from the next falling edge of clk, because the simulator
  // may let registers sample a value assigned on the same rising edge.
  initial begin
    clk       = 1'b0;
    cfg_clk   = 1'b0;
    cycle     = 0;
    cfg_rise_time = -1.0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      cycle   = cycle + 1;
      if (!cfg_clk) begin
        cfg_rise_time = $realtime;
      end
      cfg_clk = ~cfg_clk;
      clk     = 1'b1;
      #(high_ps * 1ps);
      clk     = 1'b0;
    end
  end

  function automatic bit cfg_edge_now();
    return $realtime == cfg_rise_time;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [255:0] source_tdata [2];
  logic         source_tvalid [2];
  logic         source_tlast [2];
  logic         source_tready [2];

  logic [127:0] m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  logic         scan_en;
  logic [38:0]  scan_in;
  logic [38:0]  scan_out;

  // Copies seen by the design
  logic         rst_n_pin;
  logic         cfg_rst_n_pin;
  logic [255:0] act_tdata_pin;
  logic         act_tvalid_pin;
  logic         act_tlast_pin;
  logic [255:0] grad_tdata_pin;
  logic         grad_tvalid_pin;
  logic         grad_tlast_pin;
  logic         m_res_tready_pin;
  logic [11:0]  awaddr_pin;
  logic         awvalid_pin;
  logic [31:0]  wdata_pin;
  logic [3:0]   wstrb_pin;
  logic         wvalid_pin;
  logic         bready_pin;
  logic [11:0]  araddr_pin;
  logic         arvalid_pin;
  logic         rready_pin;

  always @(negedge clk) begin
    rst_n_pin        = rst_n;
    cfg_rst_n_pin    = cfg_rst_n;
    act_tdata_pin    = source_tdata[ACT];
    act_tvalid_pin   = source_tvalid[ACT];
    act_tlast_pin    = source_tlast[ACT];
    grad_tdata_pin   = source_tdata[GRAD];
    grad_tvalid_pin  = source_tvalid[GRAD];
    grad_tlast_pin   = source_tlast[GRAD];
    m_res_tready_pin = m_res_tready;
    awaddr_pin       = s_axil_awaddr;
    awvalid_pin      = s_axil_awvalid;
    wdata_pin        = s_axil_wdata;
    wstrb_pin        = s_axil_wstrb;
    wvalid_pin       = s_axil_wvalid;
    bready_pin       = s_axil_bready;
    araddr_pin       = s_axil_araddr;
    arvalid_pin      = s_axil_arvalid;
    rready_pin       = s_axil_rready;
  end

  wgu dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n_pin),
    .cfg_rst_n      (cfg_rst_n_pin),
    .s_act_tdata    (act_tdata_pin),
    .s_act_tvalid   (act_tvalid_pin),
    .s_act_tlast    (act_tlast_pin),
    .s_act_tready   (source_tready[ACT]),
    .s_grad_tdata   (grad_tdata_pin),
    .s_grad_tvalid  (grad_tvalid_pin),
    .s_grad_tlast   (grad_tlast_pin),
    .s_grad_tready  (source_tready[GRAD]),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (m_res_tready_pin),
    .s_axil_awaddr  (awaddr_pin),
    .s_axil_awvalid (awvalid_pin),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (wdata_pin),
    .s_axil_wstrb   (wstrb_pin),
    .s_axil_wvalid  (wvalid_pin),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (bready_pin),
    .s_axil_araddr  (araddr_pin),
    .s_axil_arvalid (arvalid_pin),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (rready_pin),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string        test_name;
  bit           trace;
  int           seed;
  int           errors;
  longint       watchdog_cycles;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 12) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired: %0d and %0d beats sent, %0d jobs drained, %0d of %0d writes done",
                     source_sent[ACT], source_sent[GRAD], results_done, writes_completed, writes_issued));
      finish_run();
    end
    if (errors > 12) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Jobs and reference results
  // ==========================================================================

  class job_c;
    int           number;
    int           passes;
    logic [15:0]  signs;
    bit           reseed;
    logic [15:0]  seeds [16];
    logic [255:0] act [$];
    logic [255:0] grad [$];
    logic [31:0]  dw [16][16];
    bit           nonfinite;
    bit           overflow;
  endclass

  // Stimulus draws from one xorshift32 state, so that a run depends on its
  // seed alone. Class methods keep the generator code out of every call site.
  class stimulus;

    static int unsigned state = 1;

    static function int unsigned random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function int below(input int limit);
      return int'(random32() % limit);
    endfunction

    static function logic [15:0] bf16(input bit sign, input int exponent, input int fraction);
      return {sign, 8'(exponent), 7'(fraction)};
    endfunction

    static function int clamp_exponent(input int exponent);
      if (exponent < 1) begin
        return 1;
      end
      if (exponent > 254) begin
        return 254;
      end
      return exponent;
    endfunction

    // Lanes spread below a block exponent, with some zero lanes
    static function logic [255:0] random_block(input int top, input int spread, input int zero_percent);
      logic [255:0] value;
      for (int t = 0; t < 16; t++) begin
        if (below(100) < zero_percent) begin
          value[16*t +: 16] = bf16(random32() % 2 == 1, 0, below(128));
        end else begin
          value[16*t +: 16] = bf16(random32() % 2 == 1, clamp_exponent(top - below(spread + 1)),
                                   below(128));
        end
      end
      return value;
    endfunction

    // Ordinary data, with the block exponent moving per token block
    static function void fill(input job_c job);
      for (int k = 0; k < 16 * job.passes; k++) begin
        int act_top;
        int grad_top;
        act_top  = 127 + below(9) - 4;
        grad_top = 118 + below(9) - 4;
        for (int c = 0; c < 16; c++) begin
          job.act.push_back(random_block(act_top, 6, 5));
          job.grad.push_back(random_block(grad_top, 6, 5));
        end
      end
    endfunction

    static function logic [255:0] lanes(input int exponent, input bit random_sign);
      logic [255:0] value;
      for (int t = 0; t < 16; t++) begin
        value[16*t +: 16] = bf16(random_sign && random32() % 2 == 1, exponent, below(128));
      end
      return value;
    endfunction

    // Lane 0 alone, so that every lane after the transform holds the same
    // magnitude. The fractions 0x40 and 0x28 give the magnitudes 1536 and
    // 1344, which E4M3 scales 0x18 and 0x16 hold exactly (Specification,
    // Section 2.2), so every lane quantizes to 6 with no rounding at all and
    // the random bytes of the gradient LFSRs change nothing.
    static function logic [255:0] lane0_block(input bit sign, input int exponent, input int fraction);
      logic [255:0] value;
      value = '0;
      value[15:0] = bf16(sign, exponent, fraction);
      return value;
    endfunction

    // Zero blocks, the smallest maximum, exponent extremes, flushed lanes
    static function logic [255:0] edge_block(input int k, input int c, input bit gradient);
      logic [255:0] value;
      value = '0;
      case (k)
        0: value = '0;
        1: value[16*c +: 16] = bf16(random32() % 2 == 1, 127, 0);
        2: begin
          value = lanes(119, 1'b1);
          value[16*(c % 16) +: 16] = bf16(1'b0, 130, below(128));
          for (int t = 0; t < 16; t++) begin
            if (t != c % 16) begin
              value[16*t +: 16] = bf16(random32() % 2 == 1, 130 - 11 - below(3), below(128));
            end
          end
        end
        3: value = lanes(gradient ? 1 : 254, 1'b1);
        4: value = lanes(gradient ? 254 : 1, 1'b1);
        5: begin
          value = random_block(125, 3, 0);
          for (int t = 0; t < 16; t += 2) begin
            value[16*t +: 16] = bf16(random32() % 2 == 1, 0, t == 0 ? 0 : below(128));
          end
        end
        6: begin
          for (int t = 0; t < 16; t++) begin
            value[16*t +: 16] = bf16(t % 2 == 1, 128 - t, 127);
          end
        end
        7: begin
          for (int t = 0; t < 16; t++) begin
            value[16*t +: 16] = bf16(1'b0, 126, 0);
          end
        end
        8: begin
          for (int t = 0; t < 16; t++) begin
            value[16*t +: 16] = bf16(random32() % 2 == 1, 131, 127);
          end
        end
        default: value = random_block(gradient ? 118 : 127, 6, 5);
      endcase
      return value;
    endfunction

  endclass

  wgu_model     model;
  int           jobs_planned;
  logic [31:0]  flags_expected;

  function automatic job_c new_job(input int passes, input bit reseed);
    job_c job;
    job        = new;
    job.number = jobs_planned;
    job.passes = passes;
    job.signs  = 16'(stimulus::random32());
    job.reseed = reseed;
    for (int lane = 0; lane < 16; lane++) begin
      job.seeds[lane] = 16'(stimulus::random32());
    end
    jobs_planned = jobs_planned + 1;
    return job;
  endfunction

  // Reference results in start order; the model carries the LFSR state
  function automatic void predict(input job_c job);
    model.run_job(job.act, job.grad, job.signs, job.passes, job.reseed, job.seeds,
                  job.dw, job.nonfinite, job.overflow);
  endfunction

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } stream_beat_t;

  stream_beat_t source_queue [2][$];
  int           source_sent [2];
  int           source_stop [2];
  int           source_idle_percent [2];
  int           source_pass_phase [2];
  int           source_idle_once [2][$];
  longint       pass_start_cycle [2][64];
  longint       pass_end_cycle [2][64];

  function automatic void push_beats(input int stream, input logic [255:0] beats [$]);
    for (int b = 0; b < beats.size(); b++) begin
      source_queue[stream].push_back({b % PASS_BEATS == PASS_BEATS - 1, beats[b]});
    end
  endfunction

  function automatic void push_job(input job_c job);
    push_beats(ACT, job.act);
    push_beats(GRAD, job.grad);
  endfunction

  function automatic bit source_may_present(input int stream);
    int next;
    next = source_sent[stream];
    if (source_queue[stream].size() == 0 || next == source_stop[stream]) begin
      return 1'b0;
    end
    if (source_idle_once[stream].size() > 0 && source_idle_once[stream][0] == next) begin
      void'(source_idle_once[stream].pop_front());
      return 1'b0;
    end
    if (next % PASS_BEATS == 0 && source_pass_phase[stream] >= 0) begin
      if (int'(cycle[0]) != source_pass_phase[stream]) begin
        return 1'b0;
      end
      source_pass_phase[stream] = -1;
    end
    if (source_idle_percent[stream] > 0 && stimulus::below(100) < source_idle_percent[stream]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_source
    always @(posedge clk) begin
      bit           accepted;
      stream_beat_t beat;
      accepted = source_tvalid[s] && source_tready[s];
      if (accepted) begin
        if (source_sent[s] % PASS_BEATS == 0 && source_sent[s] / PASS_BEATS < 64) begin
          pass_start_cycle[s][source_sent[s] / PASS_BEATS] = cycle;
        end
        if (source_sent[s] % PASS_BEATS == PASS_BEATS - 1 && source_sent[s] / PASS_BEATS < 64) begin
          pass_end_cycle[s][source_sent[s] / PASS_BEATS] = cycle;
        end
        source_sent[s] = source_sent[s] + 1;
      end
      if (!source_tvalid[s] || accepted) begin
        if (source_may_present(s)) begin
          beat = source_queue[s].pop_front();
          source_tdata[s]  <= beat.data;
          source_tlast[s]  <= beat.last;
          source_tvalid[s] <= 1'b1;
        end else begin
          source_tvalid[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================

  job_c         result_jobs [$];
  int           result_index;
  int           results_done;
  int           sink_ready_percent;
  int           sink_last_phase;
  bit           core_reset_seen;

  always @(posedge clk) begin
    bit accepted;
    accepted = m_res_tvalid && m_res_tready && rst_n_pin && core_reset_seen;
    if (accepted) begin
      if (result_jobs.size() == 0) begin
        fail($sformatf("result beat %h with no job expected", m_res_tdata));
      end else begin
        logic [127:0] expected;
        job_c         job;
        job      = result_jobs[0];
        expected = result_beat(job.dw, result_index);
        for (int field = 0; field < 4; field++) begin
          if (m_res_tdata[32*field +: 32] !== expected[32*field +: 32]) begin
            int tile;
            int result;
            tile   = 4 * (result_index % 2) + field;
            result = result_index / 2;
            fail($sformatf("job %0d beat %0d field %0d (dW[%0d][%0d]): got %h, expected %h",
                           job.number, result_index, field, 2 * tile + result / 16, result % 16,
                           m_res_tdata[32*field +: 32], expected[32*field +: 32]));
          end
        end
        if (m_res_tlast !== (result_index == JOB_BEATS - 1)) begin
          fail($sformatf("job %0d beat %0d: TLAST %b", job.number, result_index, m_res_tlast));
        end
        if (result_index == JOB_BEATS - 1) begin
          void'(result_jobs.pop_front());
          result_index      = 0;
          results_done      = results_done + 1;
        end else begin
          result_index = result_index + 1;
        end
      end
    end

    // Ready for the next edge. With a phase set, the last beat of a job is
    // taken only on an edge of that cfg_clk parity and only once presented.
    if (!core_reset_seen) begin
      m_res_tready <= 1'b0;
    end else if (sink_last_phase >= 0 && result_index == JOB_BEATS - 1) begin
      m_res_tready <= m_res_tvalid && !accepted && int'(!cycle[0]) == sink_last_phase;
    end else begin
      m_res_tready <= stimulus::below(100) < sink_ready_percent;
    end
  end

  function automatic void expect_job(input job_c job);
    result_jobs.push_back(job);
    flags_expected = flags_expected | IRQ_JOB_DONE;
    if (job.nonfinite) begin
      flags_expected = flags_expected | IRQ_NONFINITE;
    end
    if (job.overflow) begin
      flags_expected = flags_expected | IRQ_OVERFLOW;
    end
  endfunction

  // ==========================================================================
  // Port rules around resets and arming
  // ==========================================================================

  int           core_reset_edges;
  int           cfg_reset_edges;
  bit           armed_expected [2];

  // The monitors read the reset copies that the design sees at this edge
  always @(posedge clk) begin
    if (!rst_n_pin) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 2) begin
      core_reset_seen = 1'b1;
      armed_expected[ACT]  = 1'b0;
      armed_expected[GRAD] = 1'b0;
      if (source_tready[ACT] !== 1'b0 || source_tready[GRAD] !== 1'b0) begin
        fail("stream tready while the core is in reset");
      end
      if (m_res_tvalid !== 1'b0) begin
        fail("m_res_tvalid while the core is in reset");
      end
    end
    if (core_reset_seen && rst_n_pin) begin
      for (int s = 0; s < 2; s++) begin
        if (source_tready[s] && !armed_expected[s]) begin
          fail($sformatf("%s stream tready before it was armed", s == ACT ? "activation" : "gradient"));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n_pin) begin
      cfg_reset_edges = cfg_reset_edges + 1;
    end else begin
      cfg_reset_edges = 0;
    end
    if (cfg_reset_edges >= 2) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready while the configuration domain is in reset");
      end
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("AXI4-Lite response while the configuration domain is in reset");
      end
      if (irq !== 1'b0) begin
        fail("irq while the configuration domain is in reset");
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Requests go to one write engine and one read engine, so that a write and
  // a read can be outstanding together and the protocol code exists once.
  // Processes assign with '=' because the simulator runs a non-blocking
  // assignment in an initial block as a blocking one.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_request_t;

  write_request_t write_requests [$];
  int             writes_issued = 0;
  int             writes_completed = 0;
  int             writes_accepted = 0;
  longint         write_accept_cycle = 0;
  logic [11:0]    read_requests [$];
  logic [31:0]    read_results [$];
  int             reads_issued = 0;
  int             reads_completed = 0;
  event           write_kick;
  event           write_done;
  event           read_kick;
  event           read_done;
  int             response_delay_percent = 0;
  bit             pending_write_done;

  task automatic align_cfg();
    if (!cfg_edge_now()) begin
      @(posedge cfg_clk);
    end
  endtask

  function automatic logic response_ready();
    return !(response_delay_percent > 0 && stimulus::below(100) < response_delay_percent);
  endfunction

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    int ticket;
    ticket = writes_issued;
    write_requests.push_back('{address, data, strobe});
    writes_issued = writes_issued + 1;
    ->write_kick;
    while (writes_completed <= ticket) begin
      @(write_done);
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = reads_issued;
    read_requests.push_back(address);
    reads_issued = reads_issued + 1;
    ->read_kick;
    while (reads_completed <= ticket) begin
      @(read_done);
    end
    data = read_results[ticket];
  endtask

  // AW and W together, or one of them first and the other one to three cycles
  // later. Neither valid waits for a ready, as AXI requires of a master.
  initial begin : write_engine
    write_request_t request;
    int             order;
    int             lag;
    bit             address_done;
    bit             data_done;
    bit             response_done;
    forever begin
      while (writes_issued == writes_completed) begin
        @(write_kick);
      end
      request = write_requests.pop_front();
      align_cfg();
      order        = stimulus::below(3);
      lag          = 1 + stimulus::below(3);
      address_done = 1'b0;
      data_done    = 1'b0;
      s_axil_awaddr = request.address;
      s_axil_wdata  = request.data;
      s_axil_wstrb  = request.strobe;
      s_axil_bready = 1'b0;
      if (order != 2) begin
        s_axil_awvalid = 1'b1;
      end
      if (order != 1) begin
        s_axil_wvalid = 1'b1;
      end
      while (!(address_done && data_done)) begin
        @(posedge cfg_clk);
        lag = lag - 1;
        if (s_axil_awvalid && s_axil_awready) begin
          address_done = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (lag == 0 && order == 1) begin
          s_axil_wvalid = 1'b1;
        end
        if (lag == 0 && order == 2) begin
          s_axil_awvalid = 1'b1;
        end
      end
      write_accept_cycle = cycle;
      writes_accepted    = writes_accepted + 1;
      if (request.address == REG_ACT_STREAM && request.strobe[3] && request.data[31]) begin
        armed_expected[ACT] = 1'b1;
      end
      if (request.address == REG_GRAD_STREAM && request.strobe[3] && request.data[31]) begin
        armed_expected[GRAD] = 1'b1;
      end

      s_axil_bready = response_ready();
      do begin
        @(posedge cfg_clk);
        response_done = s_axil_bvalid && s_axil_bready;
        if (!response_done && !s_axil_bready) begin
          s_axil_bready = response_ready();
        end
      end while (!response_done);
      s_axil_bready = 1'b0;
      if (s_axil_bresp !== 2'b00) begin
        fail($sformatf("write to %h: BRESP %b", request.address, s_axil_bresp));
      end
      if (trace) begin
        $display("%0d write %h <= %h strobe %b", cycle, request.address, request.data, request.strobe);
      end
      writes_completed = writes_completed + 1;
      ->write_done;
    end
  end

  initial begin : read_engine
    logic [11:0] address;
    bit          response_done;
    forever begin
      while (reads_issued == reads_completed) begin
        @(read_kick);
      end
      address = read_requests.pop_front();
      align_cfg();
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = 1'b0;
      do begin
        @(posedge cfg_clk);
      end while (!s_axil_arready);
      s_axil_arvalid = 1'b0;
      s_axil_rready  = response_ready();
      do begin
        @(posedge cfg_clk);
        response_done = s_axil_rvalid && s_axil_rready;
        if (!response_done && !s_axil_rready) begin
          s_axil_rready = response_ready();
        end
      end while (!response_done);
      s_axil_rready = 1'b0;
      read_results.push_back(s_axil_rdata);
      if (s_axil_rresp !== 2'b00) begin
        fail($sformatf("read of %h: RRESP %b", address, s_axil_rresp));
      end
      if (trace) begin
        $display("%0d read %h => %h", cycle, address, s_axil_rdata);
      end
      reads_completed = reads_completed + 1;
      ->read_done;
    end
  end

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string what, input logic [31:0] mask = '1);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (results_done < count && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (results_done < count) begin
      fail($sformatf("%0d of %0d jobs drained after %0d cycles", results_done, count, limit));
      finish_run();
    end
  endtask

  task automatic wait_sent(input int stream, input int count, input int limit);
    int waited;
    waited = 0;
    while (source_sent[stream] < count && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (source_sent[stream] < count) begin
      fail($sformatf("stream %0d took %0d of %0d beats in %0d cycles", stream, source_sent[stream], count, limit));
      finish_run();
    end
  endtask

  // Until the core is seen out of reset, STATUS.CORE_RESET reads 1
  task automatic wait_core_visible();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      axil_read(REG_STATUS, status);
      tries = tries + 1;
    end while (status[0] && tries < 16);
    if (status[0]) begin
      fail("STATUS.CORE_RESET stays set after the core reset ended");
    end
  endtask

  task automatic arm_streams(input int act_discard, input int grad_discard);
    axil_write(REG_ACT_STREAM, 32'h8000_0000 | 32'(act_discard));
    axil_write(REG_GRAD_STREAM, 32'h8000_0000 | 32'(grad_discard));
  endtask

  task automatic write_job(input job_c job);
    axil_write(REG_PASSES, 32'(job.passes - 1));
    axil_write(REG_SIGNS, 32'(job.signs));
    axil_write(REG_JOB_FLAGS, 32'(job.reseed));
    for (int k = 0; k < 8; k++) begin
      axil_write(REG_SEED0 + 12'(4 * k), {job.seeds[2*k+1], job.seeds[2*k]});
    end
  endtask

  task automatic start_job();
    axil_write(REG_CONTROL, 32'h1);
  endtask

  task automatic clear_irq();
    logic [31:0] data;
    axil_write(REG_IRQ_STATUS, IRQ_ALL);
    axil_read(REG_IRQ_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("IRQ_STATUS reads %h after clearing every bit", data));
    end
    flags_expected = '0;
  endtask

  // Events cross to cfg_clk in a few cycles; the wait covers that
  task automatic check_flags(input string what);
    wait_cycles(24);
    check_register(REG_IRQ_STATUS, flags_expected, what);
  endtask

  task automatic check_irq_pin(input logic expected, input string what);
    wait_cycles(8);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  task automatic check_idle(input string what);
    wait_cycles(40);
    check_register(REG_STATUS, STATUS_ACT_ARMED | STATUS_GRAD_ARMED, what,
                   STATUS_CORE_RESET | STATUS_QUEUE_FULL | STATUS_BUSY);
  endtask

  // Both resets from the first edge; released together on a cfg_clk edge
  task automatic power_on();
    logic [31:0] data;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(12);
    align_cfg();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton;
    wait_cycles(2);
    check_register(REG_ID, ID_VALUE, "ID after reset");
    wait_core_visible();
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    wait_cycles(32);
    if (source_tready[ACT] !== 1'b0 || source_tready[GRAD] !== 1'b0) begin
      fail("stream tready before arming");
    end
  endtask

  function automatic void core_reset_model();
    model.reset();
    result_jobs.delete();
    result_index   = 0;
    flags_expected = '0;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Sustained back-to-back jobs of two passes with every stream busy. The rate
  // is taken at the activation input over whole passes in the steady state.
  // The 16-block gradient lead of the first pass reaches the activation input
  // during pass 2, once both of its buffer pairs are taken, so the window runs
  // from the start of pass 3 to the start of pass 7 and spans two job starts.
  task automatic test_workload();
    job_c   jobs [4];
    longint first;
    longint last;
    real    rate;

    watchdog_cycles = 6000;
    arm_streams(0, 0);
    axil_write(REG_IRQ_ENABLE, IRQ_JOB_DONE);
    for (int n = 0; n < 4; n++) begin
      jobs[n] = new_job(2, n == 0);
      stimulus::fill(jobs[n]);
      predict(jobs[n]);
      push_job(jobs[n]);
      expect_job(jobs[n]);
    end
    for (int n = 0; n < 4; n++) begin
      write_job(jobs[n]);
      start_job();
    end
    wait_results(4, 4000);

    first = pass_start_cycle[ACT][3];
    last  = pass_start_cycle[ACT][7];
    if (first == 0 || last <= first) begin
      fail("activation passes 3 to 7 not seen");
      finish_run();
    end
    rate = 256.0 * real'(4 * PASS_BEATS) / real'(last - first);
    if (rate == $floor(rate)) begin
      $display("FIGURE macs_per_cycle %0d", $rtoi(rate));
    end else begin
      $display("FIGURE macs_per_cycle %0.2f", $floor(rate * 100.0) / 100.0);
    end
    if (rate < 256.0) begin
      fail($sformatf("activation passes 3 to 6 took %0d cycles for %0d beats", last - first, 4 * PASS_BEATS));
    end

    check_flags("flags after the workload");
    check_irq_pin(1'b1, "JOB_DONE enabled");
    check_register(REG_JOBS_DONE, 32'd4, "JOBS_DONE after the workload");
    clear_irq();
    check_irq_pin(1'b0, "JOB_DONE cleared");
    check_idle("STATUS after the workload");
  endtask

  // ==========================================================================
  // Test: stalls
  // ==========================================================================

  // Seed 2 holds the result stream back hard, so that a drain outlasts the next
  // one-pass job and the sequencer has to wait for the result shadows.
  task automatic test_stalls();
    int   lengths [$];
    job_c jobs [$];

    watchdog_cycles = 9000;
    if (seed == 2) begin
      lengths = {1, 1, 2, 1};
      source_idle_percent[ACT]  = 10;
      source_idle_percent[GRAD] = 15;
      sink_ready_percent        = 20;
    end else begin
      lengths = {1, 2, 1};
      source_idle_percent[ACT]  = 25;
      source_idle_percent[GRAD] = 20;
      sink_ready_percent        = 65;
    end
    response_delay_percent = 40;

    arm_streams(0, 0);
    foreach (lengths[n]) begin
      job_c job;
      job = new_job(lengths[n], n % 2 == 0);
      stimulus::fill(job);
      predict(job);
      push_job(job);
      expect_job(job);
      jobs.push_back(job);
    end
    foreach (jobs[n]) begin
      write_job(jobs[n]);
      start_job();
    end
    wait_results(jobs.size(), 7500);
    check_flags("flags after the stalled jobs");
    check_register(REG_JOBS_DONE, 32'(jobs.size()), "JOBS_DONE after the stalled jobs");
    check_idle("STATUS after the stalled jobs");
  endtask

  // ==========================================================================
  // Test: limits
  // ==========================================================================

  task automatic run_single(input job_c job, input logic [31:0] extra_flags, input string what);
    clear_irq();
    write_job(job);
    start_job();
    predict(job);
    push_job(job);
    expect_job(job);
    flags_expected = flags_expected | extra_flags;
    wait_results(results_done + 1, 1500);
    check_flags(what);
    check_irq_pin(1'b1, what);
  endtask

  task automatic test_limits();
    job_c        job;
    int          positive;
    int          negative;
    int          zero;
    logic [31:0] data;

    watchdog_cycles = 9000;
    arm_streams(0, 0);
    axil_write(REG_IRQ_ENABLE, IRQ_ALL);

    // Edge blocks, no event expected
    job = new_job(1, 1'b1);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        job.act.push_back(stimulus::edge_block(k, c, 1'b0));
        job.grad.push_back(stimulus::edge_block(k, c, 1'b1));
      end
    end
    run_single(job, '0, "edge blocks");
    if (job.nonfinite || job.overflow) begin
      fail("edge-block data raises a model event");
    end

    // Inf and NaN lanes
    job = new_job(1, 1'b0);
    stimulus::fill(job);
    job.grad[37][16*3 +: 16]  = 16'h7F80;
    job.act[200][16*9 +: 16]  = 16'hFFC1;
    run_single(job, '0, "Inf and NaN lanes");
    if (!job.nonfinite) begin
      fail("the model misses the Inf and NaN lanes");
    end

    // Saturation: rows 0 to 7 against channels 0 to 7 at the largest exponent
    job = new_job(1, 1'b1);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        job.act.push_back(c < 8 ? stimulus::lanes(254, 1'b1) : stimulus::random_block(100, 4, 0));
        job.grad.push_back(c < 8 ? stimulus::lanes(254, 1'b1) : stimulus::random_block(100, 4, 0));
      end
    end
    run_single(job, '0, "saturation");
    positive = 0;
    negative = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (job.dw[i][j] == 32'h7F7F_FFFF) begin
          positive++;
        end
        if (job.dw[i][j] == 32'hFF7F_FFFF) begin
          negative++;
        end
      end
    end
    if (!job.overflow || positive == 0 || negative == 0) begin
      fail($sformatf("saturation data gives %0d positive and %0d negative saturated results", positive, negative));
    end

    // Underflow: channels and rows 0 to 7 near 2^-126, the rest far below
    job = new_job(1, 1'b0);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        job.act.push_back(c < 8 ? stimulus::random_block(66, 3, 0) : stimulus::random_block(3, 2, 0));
        job.grad.push_back(c < 8 ? stimulus::random_block(62, 3, 0) : stimulus::random_block(3, 2, 0));
      end
    end
    run_single(job, '0, "underflow");
    zero = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (job.dw[i][j] == 32'h0) begin
          zero++;
        end
        if (job.dw[i][j][30:23] == 8'h00 && job.dw[i][j] != 32'h0) begin
          fail($sformatf("model gives a subnormal or negative zero %h", job.dw[i][j]));
        end
      end
    end
    if (zero < 192 || zero == 256) begin
      fail($sformatf("underflow data gives %0d zero results", zero));
    end

    // Cancellation and a rounding carry (Specification, Sections 2.2 and 2.4).
    // Every block holds lane 0 alone, so a block adds exactly
    // 2304 x ma x mg x 2^X to dW[i][j]. Gradient rows are positive, and odd
    // rows are negated throughout, so their sums are the negated ones.
    // Channels 0 to 7: token blocks 0 to 3 add 63 x 2^(c-10), 63 x 2^(c-4),
    // 63 x 2^(c+2) and 63 x 2^(c+8), which sum to (2^24 - 1) x 2^(c-10), the
    // largest FP32 value below 2^(c+14). Token block 4 adds 1.125 x 2^(c-11),
    // over half a unit in the last place, so the sum rounds up to 2^(c+14)
    // and the exponent steps up in the rounding.
    // Channels 8 to 15: token blocks 5 and 6 add V and V x 2^-10, and token
    // block 7 subtracts V again, which leaves V x 2^-10: a difference whose
    // leading bit lies ten places below that of the larger operand.
    job = new_job(1, 1'b0);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        logic [255:0] act_block;
        logic [255:0] grad_block;
        act_block  = '0;
        grad_block = '0;
        if (c < 8 && k < 4) begin
          act_block = stimulus::lane0_block(job.signs[0], 122 + 6 * k + c, 'h28);
        end else if (c < 8 && k == 4) begin
          act_block = stimulus::lane0_block(job.signs[0], 115 + c, 'h40);
        end else if (c >= 8 && (k == 5 || k == 7)) begin
          act_block = stimulus::lane0_block(job.signs[0], 138 - c, 'h40);
        end else if (c >= 8 && k == 6) begin
          act_block = stimulus::lane0_block(job.signs[0], 128 - c, 'h40);
        end
        if (k < 8) begin
          grad_block = stimulus::lane0_block(job.signs[0] ^ (c % 2 == 1) ^ (k == 7), 127, 'h40);
        end
        job.act.push_back(act_block);
        job.grad.push_back(grad_block);
      end
    end
    run_single(job, '0, "cancellation and rounding carry");
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        logic [31:0] intended;
        intended = (j < 8) ? {i % 2 == 1, 8'(141 + j), 23'h00_0000}
                           : {i % 2 == 1, 8'(129 - j), 23'h10_0000};
        if (job.dw[i][j] !== intended) begin
          fail($sformatf("cancellation data gives dW[%0d][%0d] = %h in the model, intended %h",
                         i, j, job.dw[i][j], intended));
        end
      end
    end

    // Framing: an early TLAST on activations, none at the end of the gradient pass
    job = new_job(1, 1'b0);
    stimulus::fill(job);
    clear_irq();
    write_job(job);
    start_job();
    predict(job);
    for (int b = 0; b < PASS_BEATS; b++) begin
      source_queue[ACT].push_back({b == 17 || b == 255, job.act[b]});
      source_queue[GRAD].push_back({1'b0, job.grad[b]});
    end
    expect_job(job);
    flags_expected = flags_expected | IRQ_ACT_FRAMING | IRQ_GRAD_FRAMING;
    wait_results(results_done + 1, 1500);
    check_flags("framing");

    // Write-one-to-clear leaves the other bits
    axil_write(REG_IRQ_STATUS, IRQ_JOB_DONE | IRQ_GRAD_FRAMING);
    check_register(REG_IRQ_STATUS, flags_expected & ~(IRQ_JOB_DONE | IRQ_GRAD_FRAMING), "partial clear");
    axil_write(REG_IRQ_ENABLE, IRQ_JOB_DONE);
    check_irq_pin(1'b0, "only JOB_DONE enabled and cleared");
    axil_write(REG_IRQ_ENABLE, IRQ_ACT_FRAMING, 4'b0000);
    check_register(REG_IRQ_ENABLE, IRQ_JOB_DONE, "IRQ_ENABLE after a write with no byte enabled");
    axil_write(REG_IRQ_ENABLE, IRQ_ACT_FRAMING, 4'b0001);
    check_irq_pin(1'b1, "ACT_FRAMING enabled");
    clear_irq();
    check_irq_pin(1'b0, "every bit cleared");
    check_register(REG_JOBS_DONE, 32'd6, "JOBS_DONE after the limit jobs");
    check_idle("STATUS after the limit jobs");
  endtask

  // ==========================================================================
  // Test: jobs
  // ==========================================================================

  // A START while the queue is full waits for the sequencer to take the queued
  // job. After each accepted START the next sign vector is written 0 to 7
  // cfg_clk cycles later, which sweeps it across the 16-cycle window in which
  // the job just taken has its gradient blocks in flight and its activation
  // blocks not yet issued. An idle beat on every other pass flips the parity.
  task automatic test_jobs();
    int          lengths [10];
    job_c        jobs [10];
    int          accepted;

    watchdog_cycles = 12000;
    lengths = '{1, 1, 2, 1, 1, 1, 2, 1, 1, 1};
    arm_streams(0, 0);
    source_stop[ACT]  = 0;
    source_stop[GRAD] = 0;
    for (int n = 0; n < 10; n++) begin
      jobs[n] = new_job(lengths[n], n % 3 == 0);
      stimulus::fill(jobs[n]);
      predict(jobs[n]);
      push_job(jobs[n]);
      expect_job(jobs[n]);
    end
    for (int p = 1; p < 14; p += 2) begin
      source_idle_once[ACT].push_back(PASS_BEATS * p + 128);
      source_idle_once[GRAD].push_back(PASS_BEATS * p + 128);
    end

    // Held-off START
    write_job(jobs[0]);
    start_job();
    write_job(jobs[1]);
    wait_cycles(16);
    check_register(REG_STATUS, STATUS_QUEUE_FULL, "STATUS with a job queued and no data", STATUS_QUEUE_FULL);
    accepted = writes_accepted;
    pending_write_done = 1'b0;
    fork
      begin
        start_job();
        pending_write_done = 1'b1;
      end
    join_none
    wait_cycles(80);
    if (writes_accepted != accepted) begin
      fail("START handshake while the queue was full");
    end
    check_register(REG_STATUS, STATUS_QUEUE_FULL, "STATUS while a START is held off", STATUS_QUEUE_FULL);
    source_stop[ACT]  = -1;
    source_stop[GRAD] = -1;
    while (!pending_write_done) begin
      @(posedge clk);
    end
    if (pass_end_cycle[GRAD][0] == 0 || write_accept_cycle <= pass_end_cycle[GRAD][0]) begin
      fail("held-off START accepted before the first job could start");
    end

    // Sign vector sweep
    for (int n = 2; n < 10; n++) begin
      wait_cycles(2 * ((n - 2) % 8));
      axil_write(REG_SIGNS, 32'(jobs[n].signs));
      axil_write(REG_PASSES, 32'(jobs[n].passes - 1));
      axil_write(REG_JOB_FLAGS, 32'(jobs[n].reseed));
      for (int k = 0; k < 8; k++) begin
        axil_write(REG_SEED0 + 12'(4 * k), {jobs[n].seeds[2*k+1], jobs[n].seeds[2*k]});
      end
      start_job();
    end
    wait_results(10, 6000);
    check_flags("flags after the job sequence");
    check_register(REG_JOBS_DONE, 32'd10, "JOBS_DONE after the job sequence");
    check_idle("STATUS after the job sequence");
  endtask

  // ==========================================================================
  // Test: rows
  // ==========================================================================

  // Every token block has its own exponents, so a gradient bank one token block
  // off changes the results. The second job keeps only gradient rows 0 and 15
  // and activation channels 0 and 15; the model run with the gradients moved
  // by one token block proves that those corners see the pairing.
  task automatic test_rows();
    job_c        job;
    job_c        shifted;
    wgu_model    probe;
    int          same;

    watchdog_cycles = 5000;
    arm_streams(0, 0);

    job = new_job(2, 1'b1);
    for (int k = 0; k < 32; k++) begin
      for (int c = 0; c < 16; c++) begin
        job.act.push_back(stimulus::random_block(100 + (7 * k) % 40, 5, 3));
        job.grad.push_back(stimulus::random_block(140 - (5 * k) % 30, 5, 3));
      end
    end
    predict(job);
    push_job(job);
    expect_job(job);
    write_job(job);
    start_job();

    job = new_job(1, 1'b0);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 16; c++) begin
        bit corner;
        corner = c == 0 || c == 15;
        job.act.push_back(corner ? stimulus::random_block(110 + 2 * k, 4, 0) : '0);
        job.grad.push_back(corner ? stimulus::random_block(130 - 2 * k, 4, 0) : '0);
      end
    end
    probe      = new;
    probe.lfsr = model.lfsr;
    shifted    = new;
    shifted.passes = 1;
    shifted.signs  = job.signs;
    shifted.reseed = job.reseed;
    shifted.seeds  = job.seeds;
    shifted.act    = job.act;
    for (int n = 0; n < PASS_BEATS; n++) begin
      shifted.grad.push_back(job.grad[(n + 16) % PASS_BEATS]);
    end
    probe.run_job(shifted.act, shifted.grad, shifted.signs, 1, shifted.reseed, shifted.seeds,
                  shifted.dw, shifted.nonfinite, shifted.overflow);
    predict(job);
    same = 0;
    for (int i = 0; i < 16; i += 15) begin
      for (int j = 0; j < 16; j += 15) begin
        if (shifted.dw[i][j] == job.dw[i][j]) begin
          same++;
        end
      end
    end
    if (same != 0) begin
      fail("corner data does not depend on the token-block pairing");
    end
    push_job(job);
    expect_job(job);
    write_job(job);
    start_job();

    wait_results(2, 2500);
    check_flags("flags after the row jobs");
    check_idle("STATUS after the row jobs");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  // The core reset lands while both producers hold at fixed beats, with the
  // gradient stream one pass ahead. Each stream is then armed with the number
  // of passes that brings both back to the same pass, and the discard counters
  // must match the beats the producers sent up to that pass.
  task automatic core_reset_cycle(input logic [11:0] first_address, input logic [31:0] first_data,
                                  input bit discard_check);
    longint      release_cycle;
    logic [31:0] status;
    int          accepted;

    wait_sent(ACT, source_stop[ACT], 3000);
    wait_sent(GRAD, source_stop[GRAD], 3000);
    wait_cycles(4);

    @(posedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    source_stop[ACT]  = -1;
    source_stop[GRAD] = -1;
    core_reset_model();
    wait_cycles(6);

    // A held-off write is pending across the end of the reset
    pending_write_done = 1'b0;
    accepted           = writes_accepted;
    fork
      begin
        axil_write(first_address, first_data);
        pending_write_done = 1'b1;
      end
    join_none
    axil_read(REG_STATUS, status);
    if (status !== STATUS_CORE_RESET) begin
      fail($sformatf("STATUS reads %h during the core reset", status));
    end
    wait_cycles(8);
    if (writes_accepted != accepted) begin
      fail($sformatf("write to %h accepted during the core reset", first_address));
    end
    @(posedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    if (discard_check) begin
      check_register(REG_ACT_DISCARDED, 32'h0, "ACT_DISCARDED right after the core reset");
    end
    while (!pending_write_done) begin
      @(posedge clk);
    end
    if (write_accept_cycle <= release_cycle) begin
      fail("held-off write accepted before the core reset ended");
    end
  endtask

  task automatic test_core_reset();
    job_c jobs [8];

    watchdog_cycles = 9000;
    arm_streams(0, 0);

    // Pass 0: a complete job before the reset
    jobs[0] = new_job(1, 1'b1);
    stimulus::fill(jobs[0]);
    predict(jobs[0]);
    push_job(jobs[0]);
    expect_job(jobs[0]);
    write_job(jobs[0]);
    start_job();
    wait_results(1, 1500);
    clear_irq();

    // Passes 1 and 2 for a job of two passes, a second job queued behind it.
    // Activations stop at beat 100 of pass 1, gradients at beat 100 of pass 2.
    source_stop[ACT]  = PASS_BEATS + 100;
    source_stop[GRAD] = 2 * PASS_BEATS + 100;
    jobs[1] = new_job(2, 1'b0);
    stimulus::fill(jobs[1]);
    push_job(jobs[1]);
    jobs[2] = new_job(1, 1'b1);
    jobs[3] = new_job(1, 1'b1);
    stimulus::fill(jobs[3]);
    write_job(jobs[1]);
    start_job();
    write_job(jobs[2]);
    start_job();
    write_job(jobs[3]);
    core_reset_cycle(REG_CONTROL, 32'h1, 1'b1);

    // The START held over the reset queues job 3; pass 3 carries its data
    predict(jobs[3]);
    push_job(jobs[3]);
    expect_job(jobs[3]);
    wait_cycles(40);
    arm_streams(2, 1);
    wait_results(2, 2500);
    check_flags("flags after the first core reset");
    check_register(REG_JOBS_DONE, 32'd1, "JOBS_DONE after the first core reset");
    check_register(REG_ACT_DISCARDED, 32'(256 - 100 + 256), "ACT_DISCARDED after the first core reset");
    check_register(REG_GRAD_DISCARDED, 32'(256 - 100), "GRAD_DISCARDED after the first core reset");
    clear_irq();

    // Pass 4 for job 4, pass 5 for the queued job 5. Activations stop at beat
    // 245 of pass 4, gradients at beat 5 of pass 5. The activation ARM write
    // is held over the reset.
    source_stop[ACT]  = 4 * PASS_BEATS + 245;
    source_stop[GRAD] = 5 * PASS_BEATS + 5;
    jobs[4] = new_job(1, 1'b0);
    stimulus::fill(jobs[4]);
    push_job(jobs[4]);
    jobs[5] = new_job(1, 1'b0);
    stimulus::fill(jobs[5]);
    push_job(jobs[5]);
    write_job(jobs[4]);
    start_job();
    write_job(jobs[5]);
    start_job();
    jobs[6] = new_job(2, 1'b0);
    stimulus::fill(jobs[6]);
    core_reset_cycle(REG_ACT_STREAM, 32'h8000_0002, 1'b0);
    predict(jobs[6]);
    push_job(jobs[6]);
    expect_job(jobs[6]);
    axil_write(REG_GRAD_STREAM, 32'h8000_0001);
    write_job(jobs[6]);
    start_job();
    wait_results(3, 2500);
    check_flags("flags after the second core reset");
    check_register(REG_JOBS_DONE, 32'd1, "JOBS_DONE after the second core reset");
    check_register(REG_ACT_DISCARDED, 32'(256 - 245 + 256), "ACT_DISCARDED after the second core reset");
    check_register(REG_GRAD_DISCARDED, 32'(256 - 5), "GRAD_DISCARDED after the second core reset");
    check_idle("STATUS after the core resets");
  endtask

  // ==========================================================================
  // Test: configuration reset
  // ==========================================================================

  // Byte enables as the Interface Specification defines them (Section 4.1)
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // Every staged register is written whole and then in part, so that each
  // byte of PASSES, SIGNS and the seeds is once kept against new data.
  task automatic fill_registers(input logic [31:0] pattern);
    logic [31:0] seed_value [8];
    logic [3:0]  strobe;

    axil_write(REG_PASSES, 32'h0000_FFFF);
    axil_write(REG_PASSES, 32'h0000_0000, 4'b0010);
    axil_write(REG_PASSES, 32'h0000_3C5A, 4'b0001);
    axil_write(REG_PASSES, 32'hFFFF_FFFF, 4'b1100);
    axil_write(REG_SIGNS, pattern);
    axil_write(REG_SIGNS, ~pattern, 4'b0001);
    axil_write(REG_SIGNS, 32'hFFFF_FFFF, 4'b1100);
    axil_write(REG_JOB_FLAGS, 32'h1);
    axil_write(REG_IRQ_ENABLE, IRQ_ALL);
    axil_write(REG_ACT_STREAM, 32'h0000_0005);
    axil_write(REG_GRAD_STREAM, 32'h0000_00A0);
    axil_write(12'h034, 32'hFFFF_FFFF);
    // A kept byte is read back before the other half of the bytes is written
    for (int k = 0; k < 8; k++) begin
      seed_value[k] = pattern ^ 32'(k * 32'h0101_0101);
      axil_write(REG_SEED0 + 12'(4 * k), seed_value[k]);
      strobe        = (k % 2 == 0) ? 4'b0101 : 4'b1010;
      axil_write(REG_SEED0 + 12'(4 * k), ~seed_value[k], strobe);
      seed_value[k] = merge_bytes(seed_value[k], ~seed_value[k], strobe);
    end
    for (int k = 0; k < 8; k++) begin
      check_register(REG_SEED0 + 12'(4 * k), seed_value[k], "SEED after a write to two of its bytes");
    end
    for (int k = 0; k < 8; k++) begin
      strobe        = (k % 2 == 0) ? 4'b1010 : 4'b0101;
      axil_write(REG_SEED0 + 12'(4 * k), seed_value[k] ^ 32'h3C3C_3C3C, strobe);
      seed_value[k] = merge_bytes(seed_value[k], seed_value[k] ^ 32'h3C3C_3C3C, strobe);
    end

    // Offsets that differ from a seed word in one of address bits 7 to 11
    // hold no register and ignore writes (Interface Specification, Sections
    // 4.1 and 4.2)
    for (int b = 7; b < 12; b++) begin
      for (int k = 0; k < 8; k++) begin
        axil_write((REG_SEED0 + 12'(4 * k)) | (12'h001 << b), ~seed_value[k]);
      end
    end

    check_register(REG_PASSES, 32'h0000_005A, "PASSES after byte-enabled writes");
    check_register(REG_SIGNS, {16'h0, pattern[15:8], ~pattern[7:0]}, "SIGNS after byte-enabled writes");
    check_register(REG_JOB_FLAGS, 32'h1, "JOB_FLAGS written");
    check_register(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE written");
    check_register(REG_ACT_STREAM, 32'h8000_0005, "ACT_STREAM written");
    check_register(REG_GRAD_STREAM, 32'h8000_00A0, "GRAD_STREAM written");
    check_register(12'h034, 32'h0, "unmapped offset written");
    check_register(REG_CONTROL, 32'h0, "CONTROL read");
    for (int k = 0; k < 8; k++) begin
      check_register(REG_SEED0 + 12'(4 * k), seed_value[k], "SEED after byte-enabled writes and writes to other offsets");
    end
    for (int b = 7; b < 12; b++) begin
      check_register((REG_SEED0 + 12'(4 * (b - 7))) | (12'h001 << b), 32'h0, "offset beside a seed word");
    end
  endtask

  // The reset lands in the middle of a running job, with an odd or even number
  // of jobs completed before it, so that a crossing which relies on the count
  // shows up as a false event or a false job. The first access after it reads
  // IRQ_STATUS, which must stay clear until the running job really ends.
  task automatic cfg_reset_cycle(input int completed, input job_c running, input int act_beats);
    logic [31:0] data;
    longint      read_cycle;
    int          reads;

    wait_sent(ACT, act_beats, 1500);
    align_cfg();
    cfg_rst_n = 1'b0;
    repeat (5) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    flags_expected = '0;
    axil_read(REG_IRQ_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("IRQ_STATUS reads %h in the first access after the configuration reset", data));
    end
    if (irq !== 1'b0) begin
      fail("irq after the configuration reset");
    end

    check_register(REG_ID, ID_VALUE, "ID after the configuration reset");
    check_register(REG_CONTROL, 32'h0, "CONTROL after the configuration reset");
    check_register(REG_PASSES, 32'h0, "PASSES after the configuration reset");
    check_register(REG_SIGNS, 32'h0, "SIGNS after the configuration reset");
    check_register(REG_JOB_FLAGS, 32'h0, "JOB_FLAGS after the configuration reset");
    check_register(REG_ACT_STREAM, 32'h8000_0000, "ACT_STREAM after the configuration reset");
    check_register(REG_GRAD_STREAM, 32'h8000_0000, "GRAD_STREAM after the configuration reset");
    check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the configuration reset");
    check_register(REG_JOBS_DONE, 32'(completed), "JOBS_DONE after the configuration reset");
    check_register(REG_ACT_DISCARDED, 32'h0, "ACT_DISCARDED after the configuration reset");
    check_register(REG_GRAD_DISCARDED, 32'h0, "GRAD_DISCARDED after the configuration reset");
    check_register(12'h034, 32'h0, "unmapped offset after the configuration reset");
    for (int k = 0; k < 8; k++) begin
      check_register(REG_SEED0 + 12'(4 * k), 32'h0, "SEED after the configuration reset");
    end
    check_register(REG_STATUS, STATUS_ACT_ARMED | STATUS_GRAD_ARMED | STATUS_BUSY,
                   "STATUS after the configuration reset",
                   STATUS_CORE_RESET | STATUS_ACT_ARMED | STATUS_GRAD_ARMED | STATUS_BUSY);
    if (results_done != completed) begin
      fail("running job ended before the register checks; the reset was not mid-job");
    end

    // No JOB_DONE until the job drains
    reads = 0;
    while (results_done == completed) begin
      axil_read(REG_IRQ_STATUS, data);
      if (results_done == completed && data !== 32'h0) begin
        fail($sformatf("IRQ_STATUS reads %h before the running job ended", data));
      end
      reads++;
    end
    wait_results(completed + 1, 1500);
    flags_expected = IRQ_JOB_DONE | (running.nonfinite ? IRQ_NONFINITE : 0)
                   | (running.overflow ? IRQ_OVERFLOW : 0);
    check_flags("flags of the job across the configuration reset");
  endtask

  // Jobs of two passes keep the core busy through the register checks, and
  // the last job written leaves every staged register away from its reset value.
  task automatic test_cfg_reset();
    job_c jobs [4];

    watchdog_cycles = 9000;
    arm_streams(0, 0);
    jobs[0] = new_job(1, 1'b0);
    jobs[1] = new_job(2, 1'b1);
    jobs[2] = new_job(2, 1'b0);
    jobs[3] = new_job(2, 1'b1);
    for (int n = 0; n < 4; n++) begin
      stimulus::fill(jobs[n]);
    end

    // Odd count: one job done, the second running alone
    predict(jobs[0]);
    push_job(jobs[0]);
    expect_job(jobs[0]);
    write_job(jobs[0]);
    start_job();
    wait_results(1, 1500);
    check_flags("JOB_DONE before the first configuration reset");
    fill_registers(32'h5A5A_C3C3);
    predict(jobs[1]);
    push_job(jobs[1]);
    expect_job(jobs[1]);
    write_job(jobs[1]);
    start_job();
    cfg_reset_cycle(1, jobs[1], 2 * PASS_BEATS + 60);

    // Even count: two jobs done, the third running and the fourth queued
    fill_registers(32'hA5A5_3C3C);
    predict(jobs[2]);
    predict(jobs[3]);
    push_job(jobs[2]);
    push_job(jobs[3]);
    expect_job(jobs[2]);
    expect_job(jobs[3]);
    write_job(jobs[2]);
    start_job();
    write_job(jobs[3]);
    start_job();
    cfg_reset_cycle(2, jobs[2], 4 * PASS_BEATS + 60);
    wait_results(4, 1500);
    check_register(REG_JOBS_DONE, 32'd4, "JOBS_DONE after the configuration resets");
    check_idle("STATUS after the configuration resets");
  endtask

  // ==========================================================================
  // Test: phase
  // ==========================================================================

  // The core reset is released once on a cfg_clk edge and once between two,
  // so a START lands on either clk cycle of a cfg_clk period as the core counts
  // them. Within each part the data arrives and the last result beat is taken
  // at both parities, so the nonfinite block and JOB_DONE do too.
  task automatic phase_job(input int parity, input int stream, input int beat, input int count);
    job_c job;
    job = new_job(1, parity == 1);
    stimulus::fill(job);
    if (stream == ACT) begin
      job.act[beat][16*5 +: 16] = 16'hFF80;
    end else begin
      job.grad[beat][16*11 +: 16] = 16'h7FA0;
    end
    clear_irq();
    write_job(job);
    start_job();
    predict(job);
    wait_cycles(20);
    source_pass_phase[ACT]  = parity;
    source_pass_phase[GRAD] = parity;
    sink_last_phase         = parity;
    push_job(job);
    expect_job(job);
    wait_results(results_done + 1, 1500);
    check_flags("one JOB_DONE and NONFINITE");
    check_irq_pin(1'b1, "JOB_DONE and NONFINITE enabled");
    check_register(REG_JOBS_DONE, 32'(count), "one job per START");
    check_idle("no second job from one START");
    clear_irq();
    check_irq_pin(1'b0, "flags cleared");
    check_register(REG_IRQ_STATUS, 32'h0, "no late second event");
  endtask

  task automatic test_phase();
    watchdog_cycles = 9000;
    arm_streams(0, 0);
    axil_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_NONFINITE);
    phase_job(0, GRAD, 100, 1);
    phase_job(1, ACT, 100, 2);

    wait_cycles(8);
    @(posedge cfg_clk);
    rst_n = 1'b0;
    wait_cycles(11);
    core_reset_model();
    if (cfg_edge_now()) begin
      @(posedge clk);
    end
    rst_n = 1'b1;
    wait_core_visible();
    arm_streams(0, 0);
    phase_job(1, GRAD, 100, 1);
    phase_job(0, ACT, 100, 2);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // The design's assertions judge state that only reset defines. A run from
  // a random or all-ones start (gate level) holds arbitrary register values
  // until both resets have acted, so the assertions are switched off from
  // time 0 until power_on() releases the resets.
  initial begin
    $assertoff;
    errors                 = 0;
    seed                   = 1;
    jobs_planned           = 0;
    flags_expected         = '0;
    sink_ready_percent     = 100;
    sink_last_phase        = -1;
    result_index           = 0;
    results_done           = 0;
    core_reset_seen        = 1'b0;
    core_reset_edges       = 0;
    cfg_reset_edges        = 0;
    pending_write_done     = 1'b0;
    watchdog_cycles        = 2000;
    for (int s = 0; s < 2; s++) begin
      source_sent[s]         = 0;
      source_stop[s]         = -1;
      source_idle_percent[s] = 0;
      source_pass_phase[s]   = -1;
      armed_expected[s]      = 1'b0;
      source_tvalid[s]       = 1'b0;
      source_tlast[s]        = 1'b0;
      source_tdata[s]        = '0;
      for (int p = 0; p < 64; p++) begin
        pass_start_cycle[s][p] = 0;
        pass_end_cycle[s][p]   = 0;
      end
    end
    m_res_tready   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    rst_n_pin        = 1'b0;
    cfg_rst_n_pin    = 1'b0;
    act_tvalid_pin   = 1'b0;
    grad_tvalid_pin  = 1'b0;
    m_res_tready_pin = 1'b0;
    awvalid_pin      = 1'b0;
    wvalid_pin       = 1'b0;
    bready_pin       = 1'b0;
    arvalid_pin      = 1'b0;
    rready_pin       = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stimulus::state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    foreach (test_name[i]) begin
      stimulus::state = stimulus::state ^ (32'(test_name[i]) << (8 * (i % 4)));
    end
    if (stimulus::state == 0) begin
      stimulus::state = 1;
    end
    model = new;

    power_on();
    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "limits":     test_limits();
      "jobs":       test_jobs();
      "rows":       test_rows();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "phase":      test_phase();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(16);
    if (result_jobs.size() != 0 || result_index != 0) begin
      fail($sformatf("%0d jobs still expected at the end", result_jobs.size()));
    end
    finish_run();
  end

endmodule
