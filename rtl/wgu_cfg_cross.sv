// ============================================================================
// wgu_cfg_cross.sv : cfg_clk phase and crossings to and from clk
// ============================================================================

module wgu_cfg_cross (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,

  // Requests from cfg_clk, each held until the cfg_clk edge that ends the
  // clk cycle in which the core takes it
  input  logic       start_request,
  input  logic       act_arm_request,
  input  logic       grad_arm_request,
  input  logic [7:0] act_discard_staged,
  input  logic [7:0] grad_discard_staged,

  // Requests as seen on clk
  output logic       job_load,
  output logic       act_arm,
  output logic [7:0] act_discard,
  output logic       grad_arm,
  output logic [7:0] grad_discard,

  // Events from clk, delivered on a shared edge
  input  logic [4:0] events,
  output logic [4:0] event_deliver,

  // Core reset as seen from cfg_clk
  output logic       core_in_reset
);

  // --------------------------------------------------------------------------
  // cfg_clk side
  // --------------------------------------------------------------------------

  logic phase_toggle;
  logic cfg_alive;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      phase_toggle <= 1'b0;
      cfg_alive    <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
      cfg_alive    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Phase learned on clk
  // --------------------------------------------------------------------------

  // The toggle is captured on the clk edge between two cfg_clk edges, so the
  // two samples differ exactly in a clk cycle that ends on a cfg_clk edge.
  // The capture is an ordinary timed path, because both clocks come from one
  // source. The phase is ignored until both samples have been loaded after
  // rst_n, which is also when the core is reported out of reset.
  logic toggle_sample;
  logic toggle_delayed;
  logic phase_settled;
  logic cfg_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_sample  <= 1'b0;
      toggle_delayed <= 1'b0;
      phase_settled  <= 1'b0;
      core_in_reset  <= 1'b1;
    end else begin
      toggle_sample  <= phase_toggle;
      toggle_delayed <= toggle_sample;
      phase_settled  <= 1'b1;
      core_in_reset  <= ~phase_settled;
    end
  end

  assign cfg_phase = (toggle_sample ^ toggle_delayed) & ~core_in_reset;

  // --------------------------------------------------------------------------
  // cfg_clk to clk
  // --------------------------------------------------------------------------

  assign job_load = start_request & cfg_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_arm      <= 1'b0;
      act_discard  <= 8'd0;
      grad_arm     <= 1'b0;
      grad_discard <= 8'd0;
    end else begin
      act_arm  <= act_arm_request & cfg_phase;
      grad_arm <= grad_arm_request & cfg_phase;
      if (act_arm_request & cfg_phase) begin
        act_discard <= act_discard_staged;
      end
      if (grad_arm_request & cfg_phase) begin
        grad_discard <= grad_discard_staged;
      end
    end
  end

  // --------------------------------------------------------------------------
  // clk to cfg_clk
  // --------------------------------------------------------------------------

  // An event waits in its pending flop for the next shared edge. Events are
  // dropped while the configuration domain is in reset, because nothing
  // there would take them.
  logic [4:0] event_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= 5'd0;
    end else if (!cfg_alive) begin
      event_pending <= 5'd0;
    end else if (cfg_phase) begin
      event_pending <= events;
    end else begin
      event_pending <= event_pending | events;
    end
  end

  assign event_deliver = event_pending & {5{cfg_phase}};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  phase_once : assert property (@(posedge clk) disable iff (!rst_n) cfg_phase |=> !cfg_phase);
  alive_only : assert property (@(posedge clk) disable iff (!rst_n) (event_deliver != 5'd0) |-> cfg_alive);

endmodule
