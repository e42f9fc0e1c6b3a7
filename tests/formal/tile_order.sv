// ============================================================================
// tile_order.sv : order of the tile's loads into its result shadow
// ============================================================================

module tile_order (
  input logic        rst_n_in,
  input logic        act_valid_in,
  input logic [79:0] act_data_in,
  input logic [3:0]  act_index_in,
  input logic        act_bank_in,
  input logic        act_first_in,
  input logic        act_last_in,
  input logic        grad_valid_in,
  input logic        grad_slot_in,
  input logic        grad_bank_in,
  input logic [79:0] grad_data_in,
  input logic        res_req_in
);

  // --------------------------------------------------------------------------
  // Clock and pins
  // --------------------------------------------------------------------------

  logic clk;
  logic unused_cfg_clk;

  formal_clocks u_clocks (
    .clk     (clk),
    .cfg_clk (unused_cfg_clk)
  );

  logic        rst_n;
  logic        act_valid;
  logic [79:0] act_data;
  logic [3:0]  act_index;
  logic        act_bank;
  logic        act_first;
  logic        act_last;
  logic        grad_valid;
  logic        grad_slot;
  logic        grad_bank;
  logic [79:0] grad_data;
  logic        res_req;

  always_ff @(posedge clk) begin
    rst_n      <= rst_n_in;
    act_valid  <= act_valid_in;
    act_data   <= act_data_in;
    act_index  <= act_index_in;
    act_bank   <= act_bank_in;
    act_first  <= act_first_in;
    act_last   <= act_last_in;
    grad_valid <= grad_valid_in;
    grad_slot  <= grad_slot_in;
    grad_bank  <= grad_bank_in;
    grad_data  <= grad_data_in;
    res_req    <= res_req_in;
  end

  logic        res_valid;
  logic [31:0] res_data;
  logic        res_pending;
  logic [3:0]  scan_out;

  wgu_tile #(
    .COLUMNS (2)
  ) dut (
    .clk (clk), .rst_n (rst_n),
    .act_valid (act_valid), .act_data (act_data), .act_index (act_index),
    .act_bank (act_bank), .act_first (act_first), .act_last (act_last),
    .grad_valid (grad_valid), .grad_slot (grad_slot), .grad_bank (grad_bank),
    .grad_data (grad_data), .res_req (res_req), .res_valid (res_valid),
    .res_data (res_data), .res_pending (res_pending),
    .scan_en (1'b0), .scan_in (4'h0), .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Activation order at the pins
  // --------------------------------------------------------------------------

  // The last token block of a job comes as channels 0 to 15 in order, so a
  // last block of channel j > 0 follows the last block of channel j - 1 as
  // the previous last block that the pins have taken since the tile's reset.
  logic [4:0] pin_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_previous <= 5'd0;
    end else if (act_valid && act_last) begin
      pin_previous <= 5'(act_index) + 5'd1;
    end
  end

  always_comb begin
    last_order : assume (!(act_valid && act_last && act_index != 4'd0
                           && pin_previous != 5'(act_index)));
  end

  // --------------------------------------------------------------------------
  // Order at the shadow
  // --------------------------------------------------------------------------

  logic [4:0] shadow_previous;
  logic       ordered;

  shadow_order u_order (
    .clk        (clk),
    .rst_n      (dut.reset_n),
    .load_valid (dut.load_valid),
    .load_entry (dut.load_entry),
    .previous   (shadow_previous),
    .ordered    (ordered)
  );

  always_comb begin
    load_order : assert (ordered);
  end

  // --------------------------------------------------------------------------
  // Induction strengthening
  // --------------------------------------------------------------------------

  // Last blocks in flight from the pin registers to the shadow, youngest
  // first, in column 1
  localparam int STAGES = 11;

  logic [STAGES-1:0] stage_last;
  logic [3:0]        stage_index [STAGES];

  always_comb begin
    stage_last[0]   = dut.act_valid_q && dut.act_last_q;
    stage_index[0]  = dut.act_index_q;
    stage_last[1]   = dut.column[1].u_column.stage1_valid && dut.column[1].u_column.stage1_tag[0];
    stage_index[1]  = dut.column[1].u_column.stage1_tag[5:2];
    stage_last[2]   = dut.column[1].u_column.stage2_valid && dut.column[1].u_column.stage2_tag[0];
    stage_index[2]  = dut.column[1].u_column.stage2_tag[5:2];
    stage_last[3]   = dut.column[1].u_column.stage3_valid && dut.column[1].u_column.stage3_tag[0];
    stage_index[3]  = dut.column[1].u_column.stage3_tag[5:2];
    stage_last[4]   = dut.column[1].u_column.out_valid && dut.column[1].u_column.out_tag[0];
    stage_index[4]  = dut.column[1].u_column.out_tag[5:2];
    stage_last[5]   = dut.column[1].u_accum.stage1_valid && dut.column[1].u_accum.stage1_last;
    stage_index[5]  = dut.column[1].u_accum.stage1_address;
    stage_last[6]   = dut.column[1].u_accum.stage2_valid && dut.column[1].u_accum.stage2_last;
    stage_index[6]  = dut.column[1].u_accum.stage2_address;
    stage_last[7]   = dut.column[1].u_accum.stage3_valid && dut.column[1].u_accum.stage3_last;
    stage_index[7]  = dut.column[1].u_accum.stage3_address;
    stage_last[8]   = dut.column[1].u_accum.stage4_valid && dut.column[1].u_accum.stage4_last;
    stage_index[8]  = dut.column[1].u_accum.stage4_address;
    stage_last[9]   = dut.column[1].u_accum.stage5_valid && dut.column[1].u_accum.stage5_last;
    stage_index[9]  = dut.column[1].u_accum.stage5_address;
    stage_last[10]  = dut.column[1].u_accum.out_valid && dut.column[1].u_accum.out_last;
    stage_index[10] = dut.column[1].u_accum.out_address;
  end

  // The pins' previous last block is the youngest one in flight, or the
  // shadow's previous load when none is
  logic [4:0] flight_previous;

  always_comb begin
    flight_previous = shadow_previous;
    for (int s = STAGES - 1; s >= 0; s--) begin
      if (stage_last[s]) begin
        flight_previous = 5'(stage_index[s]) + 5'd1;
      end
    end
  end

  always_comb begin
    previous_follows : assert (!dut.reset_n || pin_previous == flight_previous);
  end

  // Both columns carry the same blocks
  always_comb begin
    columns_equal : assert (
      dut.column[0].u_column.stage1_valid == dut.column[1].u_column.stage1_valid
      && dut.column[0].u_column.stage2_valid == dut.column[1].u_column.stage2_valid
      && dut.column[0].u_column.stage3_valid == dut.column[1].u_column.stage3_valid
      && dut.column[0].u_column.out_valid == dut.column[1].u_column.out_valid
      && dut.column[0].u_column.stage1_tag == dut.column[1].u_column.stage1_tag
      && dut.column[0].u_column.stage2_tag == dut.column[1].u_column.stage2_tag
      && dut.column[0].u_column.stage3_tag == dut.column[1].u_column.stage3_tag
      && dut.column[0].u_column.out_tag == dut.column[1].u_column.out_tag
      && dut.column[0].u_accum.stage1_valid == dut.column[1].u_accum.stage1_valid
      && dut.column[0].u_accum.stage2_valid == dut.column[1].u_accum.stage2_valid
      && dut.column[0].u_accum.stage3_valid == dut.column[1].u_accum.stage3_valid
      && dut.column[0].u_accum.stage4_valid == dut.column[1].u_accum.stage4_valid
      && dut.column[0].u_accum.stage5_valid == dut.column[1].u_accum.stage5_valid
      && dut.column[0].u_accum.out_valid == dut.column[1].u_accum.out_valid
      && dut.column[0].u_accum.stage1_address == dut.column[1].u_accum.stage1_address
      && dut.column[0].u_accum.stage2_address == dut.column[1].u_accum.stage2_address
      && dut.column[0].u_accum.stage3_address == dut.column[1].u_accum.stage3_address
      && dut.column[0].u_accum.stage4_address == dut.column[1].u_accum.stage4_address
      && dut.column[0].u_accum.stage5_address == dut.column[1].u_accum.stage5_address
      && dut.column[0].u_accum.out_address == dut.column[1].u_accum.out_address
      && dut.column[0].u_accum.stage1_last == dut.column[1].u_accum.stage1_last
      && dut.column[0].u_accum.stage2_last == dut.column[1].u_accum.stage2_last
      && dut.column[0].u_accum.stage3_last == dut.column[1].u_accum.stage3_last
      && dut.column[0].u_accum.stage4_last == dut.column[1].u_accum.stage4_last
      && dut.column[0].u_accum.stage5_last == dut.column[1].u_accum.stage5_last
      && dut.column[0].u_accum.out_last == dut.column[1].u_accum.out_last);
  end

endmodule
