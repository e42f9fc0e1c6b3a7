// ============================================================================
// wgu.sv : weight-gradient unit, feeder top and eight tiles
// ============================================================================

module wgu (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] s_act_tdata,
  input  logic         s_act_tvalid,
  input  logic         s_act_tlast,
  output logic         s_act_tready,

  input  logic [255:0] s_grad_tdata,
  input  logic         s_grad_tvalid,
  input  logic         s_grad_tlast,
  output logic         s_grad_tready,

  output logic [127:0] m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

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

  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out
);

  // Issue to tile port, and macro read to tile operand register
  localparam int ISSUE_TO_TILE_PORT    = 12;
  localparam int READ_TO_TILE_REGISTER = 12;

  localparam int ACT_TAG_BITS  = 7;
  localparam int GRAD_TAG_BITS = 5;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The feeder logic takes rst_n through one register, so its large reset
  // tree gets a whole cycle instead of half of one. The tiles take a further
  // column register. The configuration block takes the pin, and the stream
  // handshakes are cleared from the pin as well.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic         job_valid;
  logic [15:0]  job_passes_m1;
  logic [15:0]  job_signs;
  logic         job_reseed;
  logic [255:0] job_seeds;
  logic         job_take;
  logic         act_arm;
  logic [7:0]   act_discard;
  logic         grad_arm;
  logic [7:0]   grad_discard;
  logic         ev_job_done;
  logic         ev_overflow;
  logic         ev_act_framing;
  logic         ev_grad_framing;
  logic         act_nonfinite;
  logic         grad_nonfinite;
  logic         st_busy;
  logic         st_act_armed;
  logic         st_grad_armed;
  logic [15:0]  jobs_done;
  logic [15:0]  act_discarded;
  logic [15:0]  grad_discarded;

  wgu_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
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
    .ev_job_done     (ev_job_done),
    .ev_nonfinite    (act_nonfinite || grad_nonfinite),
    .ev_overflow     (ev_overflow),
    .ev_act_framing  (ev_act_framing),
    .ev_grad_framing (ev_grad_framing),
    .st_busy         (st_busy),
    .st_act_armed    (st_act_armed),
    .st_grad_armed   (st_grad_armed),
    .jobs_done       (jobs_done),
    .act_discarded   (act_discarded),
    .grad_discarded  (grad_discarded)
  );

  // ==========================================================================
  // Stream inputs
  // ==========================================================================

  logic         act_write_valid;
  logic [255:0] act_write_data;
  logic [7:0]   act_write_address;
  logic         act_write_ready;
  logic         grad_write_valid;
  logic [255:0] grad_write_data;
  logic [7:0]   grad_write_address;
  logic         grad_write_ready;

  wgu_stream_in u_act_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .s_tdata       (s_act_tdata),
    .s_tvalid      (s_act_tvalid),
    .s_tlast       (s_act_tlast),
    .s_tready      (s_act_tready),
    .arm           (act_arm),
    .discard       (act_discard),
    .armed         (st_act_armed),
    .discarded     (act_discarded),
    .framing       (ev_act_framing),
    .write_valid   (act_write_valid),
    .write_data    (act_write_data),
    .write_address (act_write_address),
    .write_ready   (act_write_ready)
  );

  wgu_stream_in u_grad_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (rst_n),
    .s_tdata       (s_grad_tdata),
    .s_tvalid      (s_grad_tvalid),
    .s_tlast       (s_grad_tlast),
    .s_tready      (s_grad_tready),
    .arm           (grad_arm),
    .discard       (grad_discard),
    .armed         (st_grad_armed),
    .discarded     (grad_discarded),
    .framing       (ev_grad_framing),
    .write_valid   (grad_write_valid),
    .write_data    (grad_write_data),
    .write_address (grad_write_address),
    .write_ready   (grad_write_ready)
  );

  // ==========================================================================
  // Issue sequencer
  // ==========================================================================

  logic         shadow_busy;
  logic         act_ready;
  logic         act_issue;
  logic [7:0]   act_address;
  logic         act_final;
  logic [15:0]  act_signs;
  logic [3:0]   act_index;
  logic         act_bank;
  logic         act_first;
  logic         act_last;
  logic         grad_ready;
  logic         grad_issue;
  logic [7:0]   grad_address;
  logic         grad_final;
  logic [15:0]  grad_signs;
  logic         grad_reseed;
  logic [3:0]   grad_row;
  logic         grad_bank;
  logic [255:0] seeds;

  wgu_issue_seq u_issue_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .job_valid     (job_valid),
    .job_passes_m1 (job_passes_m1),
    .job_signs     (job_signs),
    .job_reseed    (job_reseed),
    .job_seeds     (job_seeds),
    .job_take      (job_take),
    .act_ready     (act_ready),
    .grad_ready    (grad_ready),
    .shadow_busy   (shadow_busy),
    .job_done      (ev_job_done),
    .act_issue     (act_issue),
    .act_address   (act_address),
    .act_final     (act_final),
    .act_signs     (act_signs),
    .act_index     (act_index),
    .act_bank      (act_bank),
    .act_first     (act_first),
    .act_last      (act_last),
    .grad_issue    (grad_issue),
    .grad_address  (grad_address),
    .grad_final    (grad_final),
    .grad_signs    (grad_signs),
    .grad_reseed   (grad_reseed),
    .grad_row      (grad_row),
    .grad_bank     (grad_bank),
    .seeds         (seeds),
    .busy          (st_busy)
  );

  // ==========================================================================
  // Activation buffers
  // ==========================================================================

  logic [1:0]                 act_pair_enable;
  logic [1:0]                 act_pair_write;
  logic [7:0]                 act_pair_address [2];
  logic [255:0]               act_pair_write_data;
  logic [255:0]               act_pair_read_data [2];
  logic                       act_read_active;
  logic                       act_capture_valid;
  logic [255:0]               act_capture_data;
  logic [15:0]                act_capture_signs;
  logic [ACT_TAG_BITS-1:0]    act_capture_tag;

  wgu_buffer_ctrl #(
    .TAG_BITS (16 + ACT_TAG_BITS)
  ) u_act_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (act_write_valid),
    .write_data      (act_write_data),
    .write_address   (act_write_address),
    .write_ready     (act_write_ready),
    .read_issue      (act_issue),
    .read_address    (act_address),
    .read_final      (act_final),
    .read_tag        ({act_signs, act_last, act_first, act_bank, act_index}),
    .read_ready      (act_ready),
    .read_active     (act_read_active),
    .pair_enable     (act_pair_enable),
    .pair_write      (act_pair_write),
    .pair_address    (act_pair_address),
    .pair_write_data (act_pair_write_data),
    .pair_read_data  (act_pair_read_data),
    .capture_valid   (act_capture_valid),
    .capture_data    (act_capture_data),
    .capture_tag     ({act_capture_signs, act_capture_tag})
  );

  wgu_sram u_act_pair_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (act_pair_enable[0]),
    .write      (act_pair_write[0]),
    .address    (act_pair_address[0]),
    .write_data (act_pair_write_data),
    .read_data  (act_pair_read_data[0])
  );

  wgu_sram u_act_pair_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (act_pair_enable[1]),
    .write      (act_pair_write[1]),
    .address    (act_pair_address[1]),
    .write_data (act_pair_write_data),
    .read_data  (act_pair_read_data[1])
  );

  // ==========================================================================
  // Gradient buffers
  // ==========================================================================

  logic [1:0]                 grad_pair_enable;
  logic [1:0]                 grad_pair_write;
  logic [7:0]                 grad_pair_address [2];
  logic [255:0]               grad_pair_write_data;
  logic [255:0]               grad_pair_read_data [2];
  logic                       grad_read_active;
  logic                       grad_capture_valid;
  logic [255:0]               grad_capture_data;
  logic [15:0]                grad_capture_signs;
  logic                       grad_capture_reseed;
  logic [GRAD_TAG_BITS-1:0]   grad_capture_tag;

  wgu_buffer_ctrl #(
    .TAG_BITS (17 + GRAD_TAG_BITS)
  ) u_grad_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (grad_write_valid),
    .write_data      (grad_write_data),
    .write_address   (grad_write_address),
    .write_ready     (grad_write_ready),
    .read_issue      (grad_issue),
    .read_address    (grad_address),
    .read_final      (grad_final),
    .read_tag        ({grad_signs, grad_reseed, grad_bank, grad_row}),
    .read_ready      (grad_ready),
    .read_active     (grad_read_active),
    .pair_enable     (grad_pair_enable),
    .pair_write      (grad_pair_write),
    .pair_address    (grad_pair_address),
    .pair_write_data (grad_pair_write_data),
    .pair_read_data  (grad_pair_read_data),
    .capture_valid   (grad_capture_valid),
    .capture_data    (grad_capture_data),
    .capture_tag     ({grad_capture_signs, grad_capture_reseed, grad_capture_tag})
  );

  wgu_sram u_grad_pair_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (grad_pair_enable[0]),
    .write      (grad_pair_write[0]),
    .address    (grad_pair_address[0]),
    .write_data (grad_pair_write_data),
    .read_data  (grad_pair_read_data[0])
  );

  wgu_sram u_grad_pair_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (grad_pair_enable[1]),
    .write      (grad_pair_write[1]),
    .address    (grad_pair_address[1]),
    .write_data (grad_pair_write_data),
    .read_data  (grad_pair_read_data[1])
  );

  // ==========================================================================
  // Feeder pipelines
  // ==========================================================================

  logic                       act_out_valid;
  logic [79:0]                act_out_block;
  logic [ACT_TAG_BITS-1:0]    act_out_tag;
  logic                       grad_out_valid;
  logic [79:0]                grad_out_block;
  logic [GRAD_TAG_BITS-1:0]   grad_out_tag;

  wgu_feeder_pipe #(
    .GRADIENT (1'b0),
    .TAG_BITS (ACT_TAG_BITS)
  ) u_act_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (act_capture_valid),
    .in_beat   (act_capture_data),
    .in_signs  (act_capture_signs),
    .in_reseed (1'b0),
    .in_tag    (act_capture_tag),
    .seeds     ('0),
    .out_valid (act_out_valid),
    .out_block (act_out_block),
    .out_tag   (act_out_tag),
    .nonfinite (act_nonfinite)
  );

  wgu_feeder_pipe #(
    .GRADIENT (1'b1),
    .TAG_BITS (GRAD_TAG_BITS)
  ) u_grad_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (grad_capture_valid),
    .in_beat   (grad_capture_data),
    .in_signs  (grad_capture_signs),
    .in_reseed (grad_capture_reseed),
    .in_tag    (grad_capture_tag),
    .seeds     (seeds),
    .out_valid (grad_out_valid),
    .out_block (grad_out_block),
    .out_tag   (grad_out_tag),
    .nonfinite (grad_nonfinite)
  );

  // ==========================================================================
  // Column repeaters
  // ==========================================================================

  // Column c serves north tile c and south tile c + 4. The activation and
  // gradient buses take one register each here, so both paths keep the same
  // depth to every tile.
  logic [7:0]  tile_rst_n;
  logic [7:0]  tile_act_valid;
  logic [79:0] tile_act_data [8];
  logic [3:0]  tile_act_index [8];
  logic [7:0]  tile_act_bank;
  logic [7:0]  tile_act_first;
  logic [7:0]  tile_act_last;
  logic [7:0]  tile_grad_valid;
  logic [7:0]  tile_grad_slot;
  logic [7:0]  tile_grad_bank;
  logic [79:0] tile_grad_data [8];
  logic [7:0]  tile_res_req;
  logic [7:0]  tile_res_valid;
  logic [31:0] tile_res_data [8];
  logic [7:0]  tile_res_pending;

  logic [7:0]  collect_req;
  logic [7:0]  collect_valid;
  logic [7:0]  collect_pending;
  logic [31:0] collect_data [8];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [87:0] act_column;
    logic [83:0] grad_column;
    logic [1:0]  request_column;
    logic [67:0] response_column;

    logic        reset_column;

    // The tiles take the core reset through the column's own register, so the
    // reset crosses the band with a whole cycle like the operands.
    wgu_repeater #(
      .WIDTH      (1),
      .RESET_BITS (0)
    ) u_reset_repeater (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (core_rst_n),
      .data_out (reset_column)
    );

    wgu_repeater #(
      .WIDTH      (88),
      .RESET_BITS (1)
    ) u_act_repeater (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({act_out_block, act_out_tag, act_out_valid}),
      .data_out (act_column)
    );

    wgu_repeater #(
      .WIDTH      (84),
      .RESET_BITS (2)
    ) u_grad_repeater (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({grad_out_block,
                  grad_out_tag[4],
                  grad_out_tag[0],
                  grad_out_valid && (grad_out_tag[3:1] == 3'(c + 4)),
                  grad_out_valid && (grad_out_tag[3:1] == 3'(c))}),
      .data_out (grad_column)
    );

    wgu_repeater #(
      .WIDTH      (2),
      .RESET_BITS (2)
    ) u_request_repeater (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({collect_req[c + 4], collect_req[c]}),
      .data_out (request_column)
    );

    wgu_repeater #(
      .WIDTH      (68),
      .RESET_BITS (4)
    ) u_response_repeater (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({tile_res_data[c + 4],
                  tile_res_data[c],
                  tile_res_pending[c + 4],
                  tile_res_pending[c],
                  tile_res_valid[c + 4],
                  tile_res_valid[c]}),
      .data_out (response_column)
    );

    // North tile c and south tile c + 4
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign tile_rst_n[c + 4*r]      = reset_column;
      assign tile_act_valid[c + 4*r]  = act_column[0];
      assign tile_act_index[c + 4*r]  = act_column[4:1];
      assign tile_act_bank[c + 4*r]   = act_column[5];
      assign tile_act_first[c + 4*r]  = act_column[6];
      assign tile_act_last[c + 4*r]   = act_column[7];
      assign tile_act_data[c + 4*r]   = act_column[87:8];
      assign tile_grad_valid[c + 4*r] = grad_column[r];
      assign tile_grad_slot[c + 4*r]  = grad_column[2];
      assign tile_grad_bank[c + 4*r]  = grad_column[3];
      assign tile_grad_data[c + 4*r]  = grad_column[83:4];
      assign tile_res_req[c + 4*r]    = request_column[r];
      assign collect_valid[c + 4*r]   = response_column[r];
      assign collect_pending[c + 4*r] = response_column[2 + r];
      assign collect_data[c + 4*r]    = response_column[4 + 32*r +: 32];
    end
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tiles 0 to 3 form the north row, tiles 4 to 7 the south row.
  wgu_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .act_valid   (tile_act_valid[0]),
    .act_data    (tile_act_data[0]),
    .act_index   (tile_act_index[0]),
    .act_bank    (tile_act_bank[0]),
    .act_first   (tile_act_first[0]),
    .act_last    (tile_act_last[0]),
    .grad_valid  (tile_grad_valid[0]),
    .grad_slot   (tile_grad_slot[0]),
    .grad_bank   (tile_grad_bank[0]),
    .grad_data   (tile_grad_data[0]),
    .res_req     (tile_res_req[0]),
    .res_valid   (tile_res_valid[0]),
    .res_data    (tile_res_data[0]),
    .res_pending (tile_res_pending[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16:13]),
    .scan_out    (scan_out[16:13])
  );

  wgu_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .act_valid   (tile_act_valid[1]),
    .act_data    (tile_act_data[1]),
    .act_index   (tile_act_index[1]),
    .act_bank    (tile_act_bank[1]),
    .act_first   (tile_act_first[1]),
    .act_last    (tile_act_last[1]),
    .grad_valid  (tile_grad_valid[1]),
    .grad_slot   (tile_grad_slot[1]),
    .grad_bank   (tile_grad_bank[1]),
    .grad_data   (tile_grad_data[1]),
    .res_req     (tile_res_req[1]),
    .res_valid   (tile_res_valid[1]),
    .res_data    (tile_res_data[1]),
    .res_pending (tile_res_pending[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20:17]),
    .scan_out    (scan_out[20:17])
  );

  wgu_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .act_valid   (tile_act_valid[2]),
    .act_data    (tile_act_data[2]),
    .act_index   (tile_act_index[2]),
    .act_bank    (tile_act_bank[2]),
    .act_first   (tile_act_first[2]),
    .act_last    (tile_act_last[2]),
    .grad_valid  (tile_grad_valid[2]),
    .grad_slot   (tile_grad_slot[2]),
    .grad_bank   (tile_grad_bank[2]),
    .grad_data   (tile_grad_data[2]),
    .res_req     (tile_res_req[2]),
    .res_valid   (tile_res_valid[2]),
    .res_data    (tile_res_data[2]),
    .res_pending (tile_res_pending[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:21]),
    .scan_out    (scan_out[24:21])
  );

  wgu_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .act_valid   (tile_act_valid[3]),
    .act_data    (tile_act_data[3]),
    .act_index   (tile_act_index[3]),
    .act_bank    (tile_act_bank[3]),
    .act_first   (tile_act_first[3]),
    .act_last    (tile_act_last[3]),
    .grad_valid  (tile_grad_valid[3]),
    .grad_slot   (tile_grad_slot[3]),
    .grad_bank   (tile_grad_bank[3]),
    .grad_data   (tile_grad_data[3]),
    .res_req     (tile_res_req[3]),
    .res_valid   (tile_res_valid[3]),
    .res_data    (tile_res_data[3]),
    .res_pending (tile_res_pending[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[28:25]),
    .scan_out    (scan_out[28:25])
  );

  wgu_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .act_valid   (tile_act_valid[4]),
    .act_data    (tile_act_data[4]),
    .act_index   (tile_act_index[4]),
    .act_bank    (tile_act_bank[4]),
    .act_first   (tile_act_first[4]),
    .act_last    (tile_act_last[4]),
    .grad_valid  (tile_grad_valid[4]),
    .grad_slot   (tile_grad_slot[4]),
    .grad_bank   (tile_grad_bank[4]),
    .grad_data   (tile_grad_data[4]),
    .res_req     (tile_res_req[4]),
    .res_valid   (tile_res_valid[4]),
    .res_data    (tile_res_data[4]),
    .res_pending (tile_res_pending[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32:29]),
    .scan_out    (scan_out[32:29])
  );

  wgu_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .act_valid   (tile_act_valid[5]),
    .act_data    (tile_act_data[5]),
    .act_index   (tile_act_index[5]),
    .act_bank    (tile_act_bank[5]),
    .act_first   (tile_act_first[5]),
    .act_last    (tile_act_last[5]),
    .grad_valid  (tile_grad_valid[5]),
    .grad_slot   (tile_grad_slot[5]),
    .grad_bank   (tile_grad_bank[5]),
    .grad_data   (tile_grad_data[5]),
    .res_req     (tile_res_req[5]),
    .res_valid   (tile_res_valid[5]),
    .res_data    (tile_res_data[5]),
    .res_pending (tile_res_pending[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[36:33]),
    .scan_out    (scan_out[36:33])
  );

  wgu_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .act_valid   (tile_act_valid[6]),
    .act_data    (tile_act_data[6]),
    .act_index   (tile_act_index[6]),
    .act_bank    (tile_act_bank[6]),
    .act_first   (tile_act_first[6]),
    .act_last    (tile_act_last[6]),
    .grad_valid  (tile_grad_valid[6]),
    .grad_slot   (tile_grad_slot[6]),
    .grad_bank   (tile_grad_bank[6]),
    .grad_data   (tile_grad_data[6]),
    .res_req     (tile_res_req[6]),
    .res_valid   (tile_res_valid[6]),
    .res_data    (tile_res_data[6]),
    .res_pending (tile_res_pending[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[40:37]),
    .scan_out    (scan_out[40:37])
  );

  wgu_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .act_valid   (tile_act_valid[7]),
    .act_data    (tile_act_data[7]),
    .act_index   (tile_act_index[7]),
    .act_bank    (tile_act_bank[7]),
    .act_first   (tile_act_first[7]),
    .act_last    (tile_act_last[7]),
    .grad_valid  (tile_grad_valid[7]),
    .grad_slot   (tile_grad_slot[7]),
    .grad_bank   (tile_grad_bank[7]),
    .grad_data   (tile_grad_data[7]),
    .res_req     (tile_res_req[7]),
    .res_valid   (tile_res_valid[7]),
    .res_data    (tile_res_data[7]),
    .res_pending (tile_res_pending[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[44:41]),
    .scan_out    (scan_out[44:41])
  );

  // Top chains are stitched after synthesis.
  assign scan_out[12:0] = '0;

  // ==========================================================================
  // Result collection
  // ==========================================================================

  wgu_result_collect u_result_collect (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .res_pending  (collect_pending),
    .res_valid    (collect_valid),
    .res_data     (collect_data),
    .res_req      (collect_req),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (m_res_tready),
    .shadow_busy  (shadow_busy),
    .job_done     (ev_job_done),
    .overflow     (ev_overflow),
    .jobs_done    (jobs_done)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A reset inside the window clears the blocks in flight. The window starts
  // one cycle early because the feeder sees the pin reset through a register.
  let reset_held = $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
    && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12)
    && $past(rst_n, 13);

  // Both buses reach every tile port 12 cycles after issue, so a gradient
  // block lands exactly one token block ahead of its activations. The tile
  // operand register loads at the end of the port cycle, 12 cycles after the
  // macro read.
  for (genvar t = 0; t < 8; t++) begin : g_check
    act_issue_to_tile : assert property (@(posedge clk) disable iff (!rst_n)
      ($past(act_issue, ISSUE_TO_TILE_PORT) && reset_held) |-> tile_act_valid[t]);

    act_tile_from_issue : assert property (@(posedge clk) disable iff (!rst_n)
      tile_act_valid[t] |-> $past(act_issue, ISSUE_TO_TILE_PORT));

    grad_issue_to_tile : assert property (@(posedge clk) disable iff (!rst_n)
      ($past(grad_issue && (grad_row[3:1] == 3'(t)), ISSUE_TO_TILE_PORT) && reset_held)
        |-> tile_grad_valid[t]);

    grad_tile_from_issue : assert property (@(posedge clk) disable iff (!rst_n)
      tile_grad_valid[t] |-> $past(grad_issue && (grad_row[3:1] == 3'(t)), ISSUE_TO_TILE_PORT));

    act_read_to_tile : assert property (@(posedge clk) disable iff (!rst_n)
      ($past(act_read_active, READ_TO_TILE_REGISTER - 1) && reset_held) |-> tile_act_valid[t]);

    act_tile_from_read : assert property (@(posedge clk) disable iff (!rst_n)
      tile_act_valid[t] |-> $past(act_read_active, READ_TO_TILE_REGISTER - 1));
  end

  grad_read_to_tile : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(grad_read_active, READ_TO_TILE_REGISTER - 1) && reset_held) |-> (|tile_grad_valid));

  grad_tile_from_read : assert property (@(posedge clk) disable iff (!rst_n)
    (|tile_grad_valid) |-> $past(grad_read_active, READ_TO_TILE_REGISTER - 1));

endmodule
