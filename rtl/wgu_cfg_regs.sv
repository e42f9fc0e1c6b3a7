// ============================================================================
// wgu_cfg_regs.sv : AXI4-Lite slave and configuration registers
// ============================================================================

module wgu_cfg_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  // AXI4-Lite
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

  // Staged job and stream arming
  output logic [15:0]  passes_m1,
  output logic [15:0]  signs,
  output logic         reseed,
  output logic [255:0] seeds,
  output logic         start_request,
  output logic [7:0]   act_discard,
  output logic [7:0]   grad_discard,
  output logic         act_arm_request,
  output logic         grad_arm_request,

  // Status from clk
  input  logic [4:0]   event_deliver,
  input  logic         core_in_reset,
  input  logic         queue_full,
  input  logic         busy,
  input  logic         act_armed,
  input  logic         grad_armed,
  input  logic [15:0]  jobs_done,
  input  logic [15:0]  act_discarded,
  input  logic [15:0]  grad_discarded
);

  // --------------------------------------------------------------------------
  // Register map (word index)
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_STATUS         = 10'h001;
  localparam logic [9:0] WORD_CONTROL        = 10'h002;
  localparam logic [9:0] WORD_PASSES         = 10'h003;
  localparam logic [9:0] WORD_SIGNS          = 10'h004;
  localparam logic [9:0] WORD_JOB_FLAGS      = 10'h005;
  localparam logic [9:0] WORD_ACT_STREAM     = 10'h006;
  localparam logic [9:0] WORD_GRAD_STREAM    = 10'h007;
  localparam logic [9:0] WORD_IRQ_STATUS     = 10'h008;
  localparam logic [9:0] WORD_IRQ_ENABLE     = 10'h009;
  localparam logic [9:0] WORD_JOBS_DONE      = 10'h00A;
  localparam logic [9:0] WORD_ACT_DISCARDED  = 10'h00B;
  localparam logic [9:0] WORD_GRAD_DISCARDED = 10'h00C;
  localparam logic [9:0] WORD_SEED0          = 10'h010;

  localparam logic [31:0] ID_VALUE           = 32'h5747_5501;

  function automatic logic [31:0] byte_merge(input logic [31:0] old_value,
                                             input logic [31:0] new_value,
                                             input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // --------------------------------------------------------------------------
  // Core status as seen here
  // --------------------------------------------------------------------------

  // The registered copy resets to "in reset" with this domain, and the live
  // level covers the cycle in which the copy lags behind a new core reset.
  logic core_reset_seen;
  logic core_reset_view;
  logic queue_view;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_in_reset;
    end
  end

  assign core_reset_view = core_reset_seen | core_in_reset;

  // A START still on its way to the queue counts as a full queue.
  assign queue_view = queue_full | start_request;

  // A stream counts as armed here from its ARM request on: while the request
  // waits for the core, and after its delivery until the core's armed level
  // comes back. Only the core reset disarms a stream, and it clears the
  // delivered flag.
  logic act_arm_sent;
  logic grad_arm_sent;
  logic streams_armed_view;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      act_arm_sent  <= 1'b0;
      grad_arm_sent <= 1'b0;
    end else begin
      act_arm_sent  <= (act_arm_sent | act_arm_request) & ~act_armed & ~core_in_reset;
      grad_arm_sent <= (grad_arm_sent | grad_arm_request) & ~grad_armed & ~core_in_reset;
    end
  end

  assign streams_armed_view = (act_armed | act_arm_request | act_arm_sent)
                            & (grad_armed | grad_arm_request | grad_arm_sent);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Address and data are taken together, in whichever order they arrive.
  // Ready is raised for one cycle after both are seen and the write is
  // allowed, so a held-off write sees no handshake at all. A write is held
  // off only on a condition that clears without a later write: the core
  // reset, a full queue whose job has both streams armed, and a START on its
  // way to the queue, whose staged values a parameter write must not change.
  // A START that meets a full queue with a stream not armed is refused with
  // SLVERR and queues nothing, since only a later ARM could empty the queue.
  logic [9:0] write_word;
  logic       write_job_control;
  logic       write_job_params;
  logic       write_start_bit;
  logic       write_held_off;
  logic       write_refuse;
  logic       write_ready;
  logic       write_refused;
  logic       write_accept;
  logic [1:0] write_response;

  assign write_word        = s_axil_awaddr[11:2];
  assign write_job_control = (write_word == WORD_CONTROL) | (write_word == WORD_ACT_STREAM) | (write_word == WORD_GRAD_STREAM);
  assign write_job_params  = (write_word == WORD_PASSES) | (write_word == WORD_SIGNS) | (write_word == WORD_JOB_FLAGS)
                           | (write_word[9:3] == WORD_SEED0[9:3]);
  assign write_start_bit   = (write_word == WORD_CONTROL) & s_axil_wstrb[0] & s_axil_wdata[0];
  assign write_held_off    = (write_job_control & core_reset_view)
                           | (write_start_bit & queue_view & streams_armed_view)
                           | (write_job_params & start_request);
  assign write_refuse      = write_start_bit & queue_view & ~streams_armed_view & ~core_reset_view;
  assign write_accept      = write_ready & s_axil_awvalid & s_axil_wvalid;

  // The refusal is decided with the ready, on the same edge.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready    <= 1'b0;
      write_refused  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      write_response <= 2'b00;
    end else begin
      write_ready   <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid & ~write_held_off;
      write_refused <= write_refuse;
      if (write_accept) begin
        s_axil_bvalid  <= 1'b1;
        write_response <= write_refused ? 2'b10 : 2'b00;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = write_response;

  // --------------------------------------------------------------------------
  // Write strobes per register
  // --------------------------------------------------------------------------

  logic       write_passes;
  logic       write_signs;
  logic       write_job_flags;
  logic       write_act_stream;
  logic       write_grad_stream;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_control;
  logic [7:0] write_seed;

  assign write_control     = write_accept & (write_word == WORD_CONTROL);
  assign write_passes      = write_accept & (write_word == WORD_PASSES);
  assign write_signs       = write_accept & (write_word == WORD_SIGNS);
  assign write_job_flags   = write_accept & (write_word == WORD_JOB_FLAGS);
  assign write_act_stream  = write_accept & (write_word == WORD_ACT_STREAM);
  assign write_grad_stream = write_accept & (write_word == WORD_GRAD_STREAM);
  assign write_irq_status  = write_accept & (write_word == WORD_IRQ_STATUS);
  assign write_irq_enable  = write_accept & (write_word == WORD_IRQ_ENABLE);

  for (genvar k = 0; k < 8; k++) begin : g_seed_write
    assign write_seed[k] = write_accept & (write_word == WORD_SEED0 + 10'(k));
  end

  // --------------------------------------------------------------------------
  // Gated configuration registers
  // --------------------------------------------------------------------------

  // Each gate opens on a write to its registers and while cfg_rst_n is low,
  // so every gated flop sees its reset. A register with a gate of its own
  // loads without a write qualifier, because its clock runs only on a write.
  logic passes_clk;
  logic signs_clk;
  logic stream_clk;
  logic flags_clk;

  wgu_clock_gate u_gate_passes (
    .clk         (cfg_clk),
    .enable      (write_passes | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (passes_clk)
  );

  wgu_clock_gate u_gate_signs (
    .clk         (cfg_clk),
    .enable      (write_signs | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (signs_clk)
  );

  wgu_clock_gate u_gate_stream (
    .clk         (cfg_clk),
    .enable      (write_act_stream | write_grad_stream | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  wgu_clock_gate u_gate_flags (
    .clk         (cfg_clk),
    .enable      (write_job_flags | write_irq_enable | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  // Job parameters
  always_ff @(posedge passes_clk) begin
    if (!cfg_rst_n) begin
      passes_m1 <= 16'd0;
    end else begin
      if (s_axil_wstrb[0]) begin
        passes_m1[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        passes_m1[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  always_ff @(posedge signs_clk) begin
    if (!cfg_rst_n) begin
      signs <= 16'd0;
    end else begin
      if (s_axil_wstrb[0]) begin
        signs[7:0] <= s_axil_wdata[7:0];
      end
      if (s_axil_wstrb[1]) begin
        signs[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  // Discard counts of both streams
  always_ff @(posedge stream_clk) begin
    if (!cfg_rst_n) begin
      act_discard  <= 8'd0;
      grad_discard <= 8'd0;
    end else begin
      if (write_act_stream & s_axil_wstrb[0]) begin
        act_discard <= s_axil_wdata[7:0];
      end
      if (write_grad_stream & s_axil_wstrb[0]) begin
        grad_discard <= s_axil_wdata[7:0];
      end
    end
  end

  // Reseed flag and interrupt enables
  logic [4:0] irq_enable;

  always_ff @(posedge flags_clk) begin
    if (!cfg_rst_n) begin
      reseed     <= 1'b0;
      irq_enable <= 5'd0;
    end else begin
      if (write_job_flags & s_axil_wstrb[0]) begin
        reseed <= s_axil_wdata[0];
      end
      if (write_irq_enable & s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[4:0];
      end
    end
  end

  // Seeds, one gate per word
  for (genvar k = 0; k < 8; k++) begin : g_seed
    logic        seed_clk;
    logic [31:0] seed_word;

    wgu_clock_gate u_gate_seed (
      .clk         (cfg_clk),
      .enable      (write_seed[k] | ~cfg_rst_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!cfg_rst_n) begin
        seed_word <= 32'd0;
      end else begin
        seed_word <= byte_merge(seed_word, s_axil_wdata, s_axil_wstrb);
      end
    end

    assign seeds[32*k +: 32] = seed_word;
  end

  // --------------------------------------------------------------------------
  // Requests to the core
  // --------------------------------------------------------------------------

  // The crossing takes a request on the clk edge that ends this cfg_clk
  // cycle unless the core is in reset in the clk cycle before it, which is
  // the core_in_reset level sampled on this same edge. A request that the
  // core did not take is held until it does, so a START or ARM accepted
  // while the core reset starts takes effect once the core has left it.
  logic start_taken;

  assign start_taken = write_control & s_axil_wstrb[0] & s_axil_wdata[0] & ~write_refused;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      start_request    <= 1'b0;
      act_arm_request  <= 1'b0;
      grad_arm_request <= 1'b0;
    end else begin
      start_request    <= start_taken | (start_request & core_in_reset);
      act_arm_request  <= (write_act_stream & s_axil_wstrb[3] & s_axil_wdata[31]) | (act_arm_request & core_in_reset);
      grad_arm_request <= (write_grad_stream & s_axil_wstrb[3] & s_axil_wdata[31]) | (grad_arm_request & core_in_reset);
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  // A clearing write loses against an event delivered on the same edge.
  logic [4:0] irq_status;
  logic [4:0] irq_clear;

  assign irq_clear = (write_irq_status & s_axil_wstrb[0]) ? s_axil_wdata[4:0] : 5'd0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_deliver;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Revision bits
  // --------------------------------------------------------------------------

  // Each bit of the revision byte is a tie-high and tie-low pair that
  // synthesis and layout keep, and the read takes the net of one of them, so
  // that a change in metal only sets the revision.
  logic [7:0] revision_high;
  logic [7:0] revision_low;
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    (* dont_touch *) TIEHIx1_ASAP7_75t_R u_high (.H(revision_high[b]));
    (* dont_touch *) TIELOx1_ASAP7_75t_R u_low  (.L(revision_low[b]));
    assign revision[b] = ID_VALUE[b] ? revision_high[b] : revision_low[b];
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_accept;
  logic        read_pending;

  assign read_word   = s_axil_araddr[11:2];
  assign read_accept = s_axil_arready & s_axil_arvalid;
  assign read_pending = read_accept | (s_axil_rvalid & ~s_axil_rready);

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:             read_value = {ID_VALUE[31:8], revision};
      WORD_STATUS:         read_value = {27'd0, grad_armed, act_armed, busy, queue_view, core_reset_view};
      WORD_PASSES:         read_value = {16'd0, passes_m1};
      WORD_SIGNS:          read_value = {16'd0, signs};
      WORD_JOB_FLAGS:      read_value = {31'd0, reseed};
      WORD_ACT_STREAM:     read_value = {act_armed, 23'd0, act_discard};
      WORD_GRAD_STREAM:    read_value = {grad_armed, 23'd0, grad_discard};
      WORD_IRQ_STATUS:     read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:     read_value = {27'd0, irq_enable};
      WORD_JOBS_DONE:      read_value = {16'd0, jobs_done};
      WORD_ACT_DISCARDED:  read_value = {16'd0, act_discarded};
      WORD_GRAD_DISCARDED: read_value = {16'd0, grad_discarded};
      default: begin
        if (read_word[9:3] == WORD_SEED0[9:3]) begin
          read_value = seeds[32*read_word[2:0] +: 32];
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rdata   <= 32'd0;
    end else begin
      s_axil_arready <= ~read_pending;
      s_axil_rvalid  <= read_pending;
      if (read_accept) begin
        s_axil_rdata <= read_value;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  start_single : assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) start_request & !core_in_reset |=> !start_request);
  start_spaced : assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) write_accept & (write_job_control | write_job_params) |-> !start_request);
  held_off     : assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) write_ready & !write_refused |-> !(write_start_bit & queue_full));
  refused_only : assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) write_ready & write_refused |-> write_start_bit);

endmodule
