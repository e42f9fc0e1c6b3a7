// ============================================================================
// wgu_top_smoke_tb.sv : two-job smoke run of the top with throughput
// ============================================================================

`timescale 1ns / 1ps

module wgu_top_smoke_tb;

  import wgu_model_pkg::*;

  localparam int JOBS                = 2;
  localparam int JOB_PASSES [JOBS]   = '{3, 3};
  localparam int TOTAL_PASSES        = 6;
  localparam int FIRST_MEASURED_PASS = 3;

  // ==========================================================================
  // Run modes
  // ==========================================================================

  // Without options the run is the sustained one and measures throughput.
  // +stall  idle beats on both streams and random m_res_tready
  // +hold   m_res_tready low until the second job must wait for the shadows
  // +discard the streams drop one and two whole passes after arming
  // +framing an extra activation TLAST on beat 100 of pass 1 and no gradient
  //         TLAST on beat 255 of pass 2, which raise the framing events only
  // +reset  a first job is cut by a core reset in mid-traffic, the streams
  //         are armed again to drop the rest of the cut pass, and the jobs
  //         run from the next pass boundary with the LFSRs at reset values
  bit stalls          = 1'b0;
  bit hold_results    = 1'b0;
  bit core_reset_test = 1'b0;
  bit framing_test    = 1'b0;
  int act_discard_passes  = 0;
  int grad_discard_passes = 0;
  int act_base;
  int grad_base;
  int act_discard_expected;
  int grad_discard_expected;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Both clocks rise together at every second clk edge.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  initial forever #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      cfg_clk = 1'b1;
      #10;
      cfg_clk = 1'b0;
      #10;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [255:0] s_act_tdata;
  logic         s_act_tvalid;
  logic         s_act_tlast;
  logic         s_act_tready;
  logic [255:0] s_grad_tdata;
  logic         s_grad_tvalid;
  logic         s_grad_tlast;
  logic         s_grad_tready;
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
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  wgu dut (.*);

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;

    @(negedge cfg_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      #1;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      @(negedge cfg_clk);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    while (!s_axil_bvalid) begin
      @(negedge cfg_clk);
    end
    if (s_axil_bresp != 2'b00) $error("write to 0x%03h answered %0d", address, s_axil_bresp);
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic address_taken;

    @(negedge cfg_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (s_axil_arvalid) begin
      #1;
      address_taken = s_axil_arready;
      @(negedge cfg_clk);
      if (address_taken) s_axil_arvalid = 1'b0;
    end
    while (!s_axil_rvalid) begin
      @(negedge cfg_clk);
    end
    data = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  logic [255:0] act_beats [$];
  logic [255:0] grad_beats [$];
  logic [15:0]  job_signs [JOBS];
  logic         job_reseed [JOBS];
  logic [15:0]  job_seeds [JOBS][16];

  // Exponents stay near 127, so no sum comes close to overflow; about one
  // lane in sixteen is zero.
  function automatic logic [15:0] random_bf16();
    logic [15:0] value;
    value[15]   = 1'($urandom);
    value[14:7] = 8'(112 + $urandom_range(0, 30));
    value[6:0]  = 7'($urandom);
    if ($urandom_range(0, 15) == 0) value = 16'h0000;
    return value;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int lane = 0; lane < 16; lane++) begin
      beat[16*lane +: 16] = random_bf16();
    end
    return beat;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  longint act_accept_cycle [$];
  int     act_index  = 0;
  int     grad_index = 0;
  bit     act_will_accept  = 1'b0;
  bit     grad_will_accept = 1'b0;
  // A beat is presented after a falling edge and counted as taken when tready
  // is high before the next rising edge. An idle cycle may follow only a
  // taken beat, so tvalid never drops under a waiting beat.
  always @(negedge clk) begin
    if (act_will_accept) act_index++;
    if (act_will_accept || !s_act_tvalid) begin
      s_act_tvalid = (act_index < act_beats.size()) && !(stalls && ($urandom_range(0, 3) == 0));
    end
    s_act_tdata  = s_act_tvalid ? act_beats[act_index] : '0;
    s_act_tlast  = s_act_tvalid && (((act_index % 256) == 255) || (framing_test && (act_index == 356)));
    act_will_accept = s_act_tvalid && s_act_tready;
    if (act_will_accept) act_accept_cycle.push_back(cycle);
  end

  always @(negedge clk) begin
    if (grad_will_accept) grad_index++;
    if (grad_will_accept || !s_grad_tvalid) begin
      s_grad_tvalid = (grad_index < grad_beats.size()) && !(stalls && ($urandom_range(0, 3) == 0));
    end
    s_grad_tdata  = s_grad_tvalid ? grad_beats[grad_index] : '0;
    s_grad_tlast  = s_grad_tvalid && ((grad_index % 256) == 255) && !(framing_test && (grad_index == 767));
    grad_will_accept = s_grad_tvalid && s_grad_tready;
  end

  always @(negedge clk) begin
    m_res_tready = !(stalls && ($urandom_range(0, 2) == 0)) && !(hold_results && (cycle < 2400));
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [127:0] result_beats [$];
  bit           result_last [$];

  always @(negedge clk) begin
    if (rst_n && m_res_tvalid && m_res_tready) begin
      result_beats.push_back(m_res_tdata);
      result_last.push_back(m_res_tlast);
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  int errors = 0;

  initial begin
    wgu_model     model;
    logic [31:0]  dw [16][16];
    logic [31:0]  value;
    bit           nonfinite;
    bit           overflow;
    bit           any_nonfinite;
    bit           any_overflow;
    int           offset;
    longint       first_cycle;
    longint       last_cycle;
    longint       beats;
    real          macs_per_cycle;
    logic [127:0] expected;

    stalls          = $test$plusargs("stall");
    hold_results    = $test$plusargs("hold");
    core_reset_test = $test$plusargs("reset");
    framing_test    = $test$plusargs("framing");
    if ($test$plusargs("discard")) begin
      act_discard_passes  = 1;
      grad_discard_passes = 2;
    end

    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_act_tvalid   = 1'b0;
    s_grad_tvalid  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;

    // Passes to discard or to cut by the reset, then the jobs
    if (core_reset_test) begin
      act_discard_passes  = 3;
      grad_discard_passes = 3;
    end
    for (int beat = 0; beat < 256 * act_discard_passes; beat++) begin
      act_beats.push_back(random_beat());
    end
    for (int beat = 0; beat < 256 * grad_discard_passes; beat++) begin
      grad_beats.push_back(random_beat());
    end
    for (int job = 0; job < JOBS; job++) begin
      job_signs[job]  = 16'($urandom);
      job_reseed[job] = (job == 0) && !core_reset_test;
      for (int lane = 0; lane < 16; lane++) begin
        job_seeds[job][lane] = 16'($urandom);
      end
      for (int beat = 0; beat < 256 * JOB_PASSES[job]; beat++) begin
        act_beats.push_back(random_beat());
        grad_beats.push_back(random_beat());
      end
    end

    repeat (20) @(negedge clk);
    if ($isunknown({s_act_tready, s_grad_tready, m_res_tvalid, irq, s_axil_awready, s_axil_wready,
                    s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      errors++;
      $error("control output unknown in reset");
    end
    if (s_act_tready || s_grad_tready || m_res_tvalid) begin
      errors++;
      $error("stream handshake high in reset");
    end
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if ($isunknown({s_act_tready, s_grad_tready, m_res_tvalid, m_res_tlast, irq})) begin
      errors++;
      $error("control output unknown after reset");
    end

    // Arm both streams
    axil_write(12'h024, 32'h0000_001F);
    if (core_reset_test) begin
      axil_write(12'h018, 32'h8000_0000);
      axil_write(12'h01C, 32'h8000_0000);
      axil_write(12'h00C, 32'd2);
      axil_write(12'h014, 32'd1);
      axil_write(12'h008, 32'h0000_0001);
      wait (cycle >= 700);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      act_base              = 256 * (act_index / 256 + 1);
      grad_base             = 256 * (grad_index / 256 + 1);
      act_discard_expected  = act_base - act_index;
      grad_discard_expected = grad_base - grad_index;
      $display("core reset at cycle %0d with activation beat %0d and gradient beat %0d next",
               cycle, act_index, grad_index);
      axil_write(12'h018, 32'h8000_0001);
      axil_write(12'h01C, 32'h8000_0001);
    end else begin
      act_base              = 256 * act_discard_passes;
      grad_base             = 256 * grad_discard_passes;
      act_discard_expected  = act_base;
      grad_discard_expected = grad_base;
      axil_write(12'h018, 32'h8000_0000 | 32'(act_discard_passes));
      axil_write(12'h01C, 32'h8000_0000 | 32'(grad_discard_passes));
    end

    // Queue both jobs; the second start waits for the queue
    for (int job = 0; job < JOBS; job++) begin
      axil_write(12'h00C, 32'(JOB_PASSES[job] - 1));
      axil_write(12'h010, {16'h0000, job_signs[job]});
      axil_write(12'h014, {31'd0, job_reseed[job]});
      for (int pair = 0; pair < 8; pair++) begin
        axil_write(12'h040 + 12'(4 * pair), {job_seeds[job][2*pair + 1], job_seeds[job][2*pair]});
      end
      axil_write(12'h008, 32'h0000_0001);
    end

    // Wait for every result beat
    fork
      begin
        wait (result_beats.size() == 64 * JOBS);
      end
      begin
        repeat (20000) @(negedge clk);
        $error("time-out with %0d of %0d result beats", result_beats.size(), 64 * JOBS);
        errors++;
      end
    join_any
    disable fork;
    repeat (50) @(negedge clk);

    // Results against the model
    model = new();
    offset = 0;
    any_nonfinite = 1'b0;
    any_overflow  = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      logic [255:0] act_job [$];
      logic [255:0] grad_job [$];
      act_job.delete();
      grad_job.delete();
      for (int beat = 0; beat < 256 * JOB_PASSES[job]; beat++) begin
        act_job.push_back(act_beats[act_base + offset + beat]);
        grad_job.push_back(grad_beats[grad_base + offset + beat]);
      end
      offset += 256 * JOB_PASSES[job];
      model.run_job(act_job, grad_job, job_signs[job], JOB_PASSES[job], job_reseed[job], job_seeds[job],
                    dw, nonfinite, overflow);
      any_nonfinite |= nonfinite;
      any_overflow  |= overflow;
      for (int beat = 0; beat < 64; beat++) begin
        if (64 * job + beat >= result_beats.size()) break;
        expected = result_beat(dw, beat);
        if (result_beats[64 * job + beat] !== expected) begin
          errors++;
          if (errors < 20) begin
            $error("job %0d beat %0d: got %032h expected %032h", job, beat,
                   result_beats[64 * job + beat], expected);
          end
        end
        if (result_last[64 * job + beat] !== (beat == 63)) begin
          errors++;
          $error("job %0d beat %0d: tlast %0b", job, beat, result_last[64 * job + beat]);
        end
      end
    end

    // Status registers
    axil_read(12'h028, value);
    if (value[15:0] != 16'(JOBS)) begin
      errors++;
      $error("JOBS_DONE reads %0d", value[15:0]);
    end
    axil_read(12'h02C, value);
    if (value[15:0] != 16'(act_discard_expected)) begin
      errors++;
      $error("ACT_DISCARDED reads %0d", value[15:0]);
    end
    axil_read(12'h030, value);
    if (value[15:0] != 16'(grad_discard_expected)) begin
      errors++;
      $error("GRAD_DISCARDED reads %0d", value[15:0]);
    end
    axil_read(12'h004, value);
    if (value[2] !== 1'b0 || value[4:3] !== 2'b11) begin
      errors++;
      $error("STATUS reads %08h", value);
    end
    axil_read(12'h020, value);
    if (value[0] !== 1'b1 || value[1] !== any_nonfinite || value[2] !== any_overflow
        || value[4:3] !== {2{framing_test}}) begin
      errors++;
      $error("IRQ_STATUS reads %08h", value);
    end
    if (irq !== 1'b1) begin
      errors++;
      $error("irq is %b with JOB_DONE enabled", irq);
    end

    // Throughput over whole passes after the first activation stall
    if (stalls || hold_results || (act_discard_passes != 0)) begin
      $display("throughput not measured with +stall, +hold, +discard or +reset");
    end else if (act_accept_cycle.size() == 256 * TOTAL_PASSES) begin
      first_cycle    = act_accept_cycle[256 * FIRST_MEASURED_PASS];
      last_cycle     = act_accept_cycle[256 * TOTAL_PASSES - 1];
      beats          = 256 * (TOTAL_PASSES - FIRST_MEASURED_PASS);
      macs_per_cycle = 256.0 * real'(beats) / real'(last_cycle - first_cycle + 1);
      $display("FIGURE macs_per_cycle %0.2f", macs_per_cycle);
      if (last_cycle - first_cycle + 1 != beats) begin
        errors++;
        $error("%0d activation beats took %0d cycles", beats, last_cycle - first_cycle + 1);
      end
    end else begin
      errors++;
      $error("%0d activation beats accepted", act_accept_cycle.size());
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
      $fatal(1, "FAIL wgu_top_smoke_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
