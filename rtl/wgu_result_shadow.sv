// ============================================================================
// wgu_result_shadow.sv : result shadow and drain port of a tile
// ============================================================================

module wgu_result_shadow #(
  parameter int COLUMNS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [COLUMNS-1:0] load_valid,
  input  logic [4:0]         load_entry [COLUMNS],
  input  logic [31:0]        load_data  [COLUMNS],
  input  logic               request,
  output logic               res_valid,
  output logic [31:0]        res_data,
  output logic               res_pending
);

  localparam int ENTRIES = 32;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry r (16 * slot + channel) is written only by the column of its slot,
  // or by the single column, so each entry has its own gate and no hold path.
  logic [31:0] entry [ENTRIES];

  for (genvar r = 0; r < ENTRIES; r++) begin : shadow_entry
    localparam int SOURCE = (COLUMNS == 2) ? r / 16 : 0;

    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = load_valid[SOURCE] && (load_entry[SOURCE] == 5'(r));

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 32'h0;
      end else begin
        value <= load_data[SOURCE];
      end
    end

    assign entry[r] = value;
  end

  // --------------------------------------------------------------------------
  // Pending
  // --------------------------------------------------------------------------

  // The job is complete when entry 31 (slot 1, channel 15) is written
  logic [4:0] read_pointer;
  logic       take;
  logic       complete;

  assign take     = request && res_pending;
  assign complete = load_valid[COLUMNS-1] && (load_entry[COLUMNS-1] == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pending <= 1'b0;
    end else if (complete) begin
      res_pending <= 1'b1;
    end else if (take && read_pointer == 5'd31) begin
      res_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      res_valid    <= 1'b0;
      res_data     <= 32'h0;
    end else begin
      res_valid <= take;
      if (take) begin
        read_pointer <= read_pointer + 5'd1;
        res_data     <= entry[read_pointer];
      end
    end
  end

  // A new job's results must not arrive before the last one has drained
  load_while_pending : assert property (@(posedge clk) disable iff (!rst_n) |load_valid |-> !res_pending);

endmodule
