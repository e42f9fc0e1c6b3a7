// ============================================================================
// shadow_miter.sv : result shadow against an entry reset mutant
// ============================================================================

module shadow_miter (
  input logic        rst_n_in,
  input logic [1:0]  load_valid_in,
  input logic [4:0]  load_entry_in [2],
  input logic [31:0] load_data_in [2],
  input logic        request_in
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  logic clk;
  logic unused_cfg_clk;

  formal_clocks u_clocks (
    .clk     (clk),
    .cfg_clk (unused_cfg_clk)
  );

  logic        rst_n;
  logic [1:0]  load_valid;
  logic [4:0]  load_entry [2];
  logic [31:0] load_data [2];
  logic        request;

  always_ff @(posedge clk) begin
    rst_n      <= rst_n_in;
    load_valid <= load_valid_in;
    load_entry <= load_entry_in;
    load_data  <= load_data_in;
    request    <= request_in;
  end

  // --------------------------------------------------------------------------
  // Load order
  // --------------------------------------------------------------------------

  // The tile's own proof (tile_order.sby) shows that its loads keep this order.
  logic [4:0] previous;
  logic       ordered;

  shadow_order u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_entry (load_entry),
    .previous   (previous),
    .ordered    (ordered)
  );

  always_comb begin
    load_order : assume (ordered);
  end

  // Entries loaded since the last reset
  logic [31:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_valid[c]) begin
          written[load_entry[c]] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        res_valid;
    logic [31:0] res_data;
    logic        res_pending;
  } view_t;

  view_t original_view;
  view_t mutant_view;

  wgu_result_shadow #(
    .COLUMNS (2)
  ) original_shadow (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .load_valid (load_valid),
    .load_entry (load_entry), .load_data (load_data), .request (request),
    .res_valid (original_view.res_valid), .res_data (original_view.res_data),
    .res_pending (original_view.res_pending)
  );

  wgu_result_shadow_mutant #(
    .COLUMNS (2)
  ) mutant_shadow (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .load_valid (load_valid),
    .load_entry (load_entry), .load_data (load_data), .request (request),
    .res_valid (mutant_view.res_valid), .res_data (mutant_view.res_data),
    .res_pending (mutant_view.res_pending)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    outputs_equal : assert (original_view == mutant_view);
  end

  // Induction strengthening: a load of channel k has been preceded by the
  // loads of channels 0 to k - 1 in both columns, a pending job has every
  // entry loaded, and a loaded entry is equal in both copies
  logic [31:0] expected;

  always_comb begin
    expected = '0;
    for (int r = 0; r < 16; r++) begin
      if (5'(r) < previous) begin
        expected[r]      = 1'b1;
        expected[16 + r] = 1'b1;
      end
    end
  end

  always_comb begin
    loads_before   : assert ((written & expected) == expected);
    pending_loaded : assert (!original_view.res_pending || written == '1);
    pointer_equal  : assert (original_shadow.read_pointer == mutant_shadow.read_pointer);
    for (int r = 0; r < 32; r++) begin
      assert (!written[r] || original_shadow.entry[r] == mutant_shadow.entry[r]);
    end
  end

endmodule
