// ============================================================================
// discard_miter.sv : gradient discard count crossing against a mutant
// ============================================================================

module discard_miter (
  input logic         rst_n_in,
  input logic         cfg_rst_n_in,
  input logic         start_in,
  input logic         act_arm_in,
  input logic         grad_arm_in,
  input logic [7:0]   act_staged_in,
  input logic [7:0]   grad_staged_in,
  input logic [4:0]   events_in,
  input logic [255:0] tdata_in,
  input logic         tvalid_in,
  input logic         tlast_in,
  input logic         write_ready_in
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk;
  logic cfg_clk;

  formal_clocks u_clocks (
    .clk     (clk),
    .cfg_clk (cfg_clk)
  );

  // --------------------------------------------------------------------------
  // Domain registers
  // --------------------------------------------------------------------------

  // Requests and staged counts come from cfg_clk registers, everything else
  // from clk registers. Resets are free, of any length.
  logic         cfg_rst_n;
  logic         start_request;
  logic         act_arm_request;
  logic         grad_arm_request;
  logic [7:0]   act_staged;
  logic [7:0]   grad_staged;

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n        <= cfg_rst_n_in;
    start_request    <= start_in;
    act_arm_request  <= act_arm_in;
    grad_arm_request <= grad_arm_in;
    act_staged       <= act_staged_in;
    grad_staged      <= grad_staged_in;
  end

  logic         rst_n;
  logic         core_rst_n;
  logic [4:0]   events;
  logic [255:0] tdata;
  logic         tvalid;
  logic         tlast;
  logic         write_ready;

  always_ff @(posedge clk) begin
    rst_n       <= rst_n_in;
    core_rst_n  <= rst_n;
    events      <= events_in;
    tdata       <= tdata_in;
    tvalid      <= tvalid_in;
    tlast       <= tlast_in;
    write_ready <= write_ready_in;
  end

  // --------------------------------------------------------------------------
  // Original and mutant, each with the gradient stream that takes the count
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         job_load;
    logic         act_arm;
    logic [7:0]   act_discard;
    logic         grad_arm;
    logic [4:0]   event_deliver;
    logic         core_in_reset;
    logic         tready;
    logic         armed;
    logic [15:0]  discarded;
    logic         framing;
    logic         write_valid;
    logic [255:0] write_data;
    logic [7:0]   write_address;
  } view_t;

  view_t      original_view;
  view_t      mutant_view;
  logic [7:0] original_discard;
  logic [7:0] mutant_discard;

  wgu_cfg_cross original_cross (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .start_request (start_request), .act_arm_request (act_arm_request),
    .grad_arm_request (grad_arm_request), .act_discard_staged (act_staged),
    .grad_discard_staged (grad_staged), .job_load (original_view.job_load),
    .act_arm (original_view.act_arm), .act_discard (original_view.act_discard),
    .grad_arm (original_view.grad_arm), .grad_discard (original_discard),
    .events (events), .event_deliver (original_view.event_deliver),
    .core_in_reset (original_view.core_in_reset)
  );

  wgu_stream_in original_stream (
    .clk (clk), .rst_n (core_rst_n), .port_rst_n (rst_n),
    .s_tdata (tdata), .s_tvalid (tvalid), .s_tlast (tlast), .s_tready (original_view.tready),
    .arm (original_view.grad_arm), .discard (original_discard),
    .armed (original_view.armed), .discarded (original_view.discarded),
    .framing (original_view.framing), .write_valid (original_view.write_valid),
    .write_data (original_view.write_data), .write_address (original_view.write_address),
    .write_ready (write_ready)
  );

  wgu_cfg_cross_mutant mutant_cross (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .start_request (start_request), .act_arm_request (act_arm_request),
    .grad_arm_request (grad_arm_request), .act_discard_staged (act_staged),
    .grad_discard_staged (grad_staged), .job_load (mutant_view.job_load),
    .act_arm (mutant_view.act_arm), .act_discard (mutant_view.act_discard),
    .grad_arm (mutant_view.grad_arm), .grad_discard (mutant_discard),
    .events (events), .event_deliver (mutant_view.event_deliver),
    .core_in_reset (mutant_view.core_in_reset)
  );

  wgu_stream_in mutant_stream (
    .clk (clk), .rst_n (core_rst_n), .port_rst_n (rst_n),
    .s_tdata (tdata), .s_tvalid (tvalid), .s_tlast (tlast), .s_tready (mutant_view.tready),
    .arm (mutant_view.grad_arm), .discard (mutant_discard),
    .armed (mutant_view.armed), .discarded (mutant_view.discarded),
    .framing (mutant_view.framing), .write_valid (mutant_view.write_valid),
    .write_data (mutant_view.write_data), .write_address (mutant_view.write_address),
    .write_ready (write_ready)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // Every output of the crossing but the count itself, and every output of
  // the stream that reads the count
  always_comb begin
    outputs_equal : assert (original_view == mutant_view);
  end

  // Induction strengthening: the state that decides a later output, and the
  // mutant's count in the cycle that arms the stream
  logic cfg_phase;

  assign cfg_phase = original_cross.cfg_phase;

  always_comb begin
    phase_count : assert (!cfg_phase || mutant_discard == grad_staged);
    arm_count   : assert (!original_view.grad_arm || mutant_discard == original_discard);
    phase_equal : assert (original_cross.phase_toggle == mutant_cross.phase_toggle
                          && original_cross.cfg_alive == mutant_cross.cfg_alive
                          && original_cross.toggle_sample == mutant_cross.toggle_sample
                          && original_cross.toggle_delayed == mutant_cross.toggle_delayed
                          && original_cross.phase_settled == mutant_cross.phase_settled
                          && original_cross.event_pending == mutant_cross.event_pending);
    stream_equal : assert (original_stream.discarding == mutant_stream.discarding
                           && original_stream.discard_left == mutant_stream.discard_left
                           && original_stream.count == mutant_stream.count
                           && original_stream.read_pointer == mutant_stream.read_pointer
                           && original_stream.write_pointer == mutant_stream.write_pointer
                           && original_stream.skid_data == mutant_stream.skid_data
                           && original_stream.skid_last == mutant_stream.skid_last);
  end

endmodule
