// ============================================================================
// wgu_tile.sv : weight-gradient tile, two dot-product columns
// ============================================================================

module wgu_tile #(
  parameter int COLUMNS = wgu_pkg::TILE_COLUMNS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        act_valid,
  input  logic [79:0] act_data,
  input  logic [3:0]  act_index,
  input  logic        act_bank,
  input  logic        act_first,
  input  logic        act_last,

  input  logic        grad_valid,
  input  logic        grad_slot,
  input  logic        grad_bank,
  input  logic [79:0] grad_data,

  input  logic        res_req,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_pending,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Accumulator address within a column: the channel, and the slot as well
  // when one column serves both slots
  localparam int ADDRESS_BITS = (COLUMNS == 2) ? 4 : 5;
  localparam int TAG_BITS     = ADDRESS_BITS + 2;

  // --------------------------------------------------------------------------
  // Pin-edge registers
  // --------------------------------------------------------------------------

  // Only the pin registers take rst_n directly. The rest of the tile takes
  // the registered copy, which gives the reset net a whole cycle. A transfer
  // in the first cycle after rst_n rises is captured, and the rest of the
  // tile leaves reset in the cycle in which it is used. rst_n must be low
  // for at least two cycles.
  logic        reset_n;
  logic        act_valid_q;
  logic [79:0] act_data_q;
  logic [3:0]  act_index_q;
  logic        act_bank_q;
  logic        act_first_q;
  logic        act_last_q;
  logic        grad_valid_q;
  logic        grad_slot_q;
  logic        grad_bank_q;
  logic [79:0] grad_data_q;
  logic        res_req_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q  <= 1'b0;
      grad_valid_q <= 1'b0;
      res_req_q    <= 1'b0;
    end else begin
      act_valid_q  <= act_valid;
      grad_valid_q <= grad_valid;
      res_req_q    <= res_req;
    end
  end

  always_ff @(posedge clk) begin
    act_data_q  <= act_data;
    act_index_q <= act_index;
    act_bank_q  <= act_bank;
    act_first_q <= act_first;
    act_last_q  <= act_last;
    grad_slot_q <= grad_slot;
    grad_bank_q <= grad_bank;
    grad_data_q <= grad_data;
  end

  // --------------------------------------------------------------------------
  // Gradient registers
  // --------------------------------------------------------------------------

  logic [79:0] grad_block [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : grad_bank_regs
    for (genvar slot = 0; slot < 2; slot++) begin : grad_slot_regs
      logic        write;
      logic        gated_clk;
      logic [79:0] block;

      assign write = grad_valid_q && (grad_bank_q == 1'(bank)) && (grad_slot_q == 1'(slot));

      wgu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
          block <= 80'h0;
        end else begin
          block <= grad_data_q;
        end
      end

      assign grad_block[bank][slot] = block;
    end
  end

  // --------------------------------------------------------------------------
  // Columns and accumulators
  // --------------------------------------------------------------------------

  logic                    result_valid   [COLUMNS];
  logic [ADDRESS_BITS-1:0] result_address [COLUMNS];
  logic                    result_last    [COLUMNS];
  logic [31:0]             result_data    [COLUMNS];

  logic [COLUMNS-1:0]      load_valid;
  logic [4:0]              load_entry     [COLUMNS];

  logic [COLUMNS-1:0]      column_slot;

  if (COLUMNS == 2) begin : two_columns
    assign column_slot = 2'b10;
  end else begin : one_column
    // The feeder issues every activation block twice, for slot 0 and then 1
    logic slot;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot <= 1'b0;
      end else if (act_valid_q) begin
        slot <= !slot;
      end
    end

    assign column_slot = slot;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic [ADDRESS_BITS-1:0] address;
    logic [TAG_BITS-1:0]     in_tag;
    logic                    product_valid;
    logic [TAG_BITS-1:0]     product_tag;
    logic                    product_negative;
    logic [18:0]             product_magnitude;
    logic signed [9:0]       product_exponent;

    if (COLUMNS == 2) begin : channel_address
      assign address = act_index_q;
    end else begin : slot_address
      assign address = {column_slot[c], act_index_q};
    end

    assign in_tag = {address, act_first_q, act_last_q};

    wgu_tile_column #(
      .TAG_BITS (TAG_BITS)
    ) u_column (
      .clk           (clk),
      .rst_n         (reset_n),
      .in_valid      (act_valid_q),
      .in_tag        (in_tag),
      .act_block     (act_data_q),
      .grad_block    (grad_block[act_bank_q][column_slot[c]]),
      .out_valid     (product_valid),
      .out_tag       (product_tag),
      .out_negative  (product_negative),
      .out_magnitude (product_magnitude),
      .out_exponent  (product_exponent)
    );

    // The tile has no overflow port. A saturated result drains as 0x7F7FFFFF
    // or 0xFF7FFFFF, which is where the top detects overflow.
    wgu_fp32_accum #(
      .DEPTH (2 ** ADDRESS_BITS)
    ) u_accum (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .in_valid     (product_valid),
      .in_address   (product_tag[TAG_BITS-1:2]),
      .in_first     (product_tag[1]),
      .in_last      (product_tag[0]),
      .in_negative  (product_negative),
      .in_magnitude (product_magnitude),
      .in_exponent  (product_exponent),
      .out_valid    (result_valid[c]),
      .out_address  (result_address[c]),
      .out_last     (result_last[c]),
      .out_result   (result_data[c]),
      .out_overflow ()
    );

    assign load_valid[c] = result_valid[c] && result_last[c];

    if (COLUMNS == 2) begin : column_entry
      assign load_entry[c] = {1'(c), result_address[c]};
    end else begin : slot_entry
      assign load_entry[c] = result_address[c];
    end
  end

  // --------------------------------------------------------------------------
  // Result shadow
  // --------------------------------------------------------------------------

  wgu_result_shadow #(
    .COLUMNS (COLUMNS)
  ) u_shadow (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .load_valid  (load_valid),
    .load_entry  (load_entry),
    .load_data   (result_data),
    .request     (res_req_q),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pending (res_pending)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = 4'h0;

endmodule
