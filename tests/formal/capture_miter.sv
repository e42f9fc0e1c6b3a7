// ============================================================================
// capture_miter.sv : activation capture register against a load mutant
// ============================================================================

module capture_miter (
  input logic         rst_n_in,
  input logic         write_valid_in,
  input logic [255:0] write_data_in,
  input logic [7:0]   write_address_in,
  input logic         read_issue_in,
  input logic [7:0]   read_address_in,
  input logic         read_final_in,
  input logic [22:0]  read_tag_in,
  input logic [255:0] read_data_in [2]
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

  // The macro outputs are free in every cycle, which covers the unknown data
  // after a cycle without enable.
  logic         rst_n;
  logic         write_valid;
  logic [255:0] write_data;
  logic [7:0]   write_address;
  logic         read_issue;
  logic [7:0]   read_address;
  logic         read_final;
  logic [22:0]  read_tag;
  logic [255:0] read_data [2];

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_in;
    write_valid   <= write_valid_in;
    write_data    <= write_data_in;
    write_address <= write_address_in;
    read_issue    <= read_issue_in;
    read_address  <= read_address_in;
    read_final    <= read_final_in;
    read_tag      <= read_tag_in;
    read_data     <= read_data_in;
  end

  // --------------------------------------------------------------------------
  // Original and mutant, each with its pipeline and column repeater
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         write_ready;
    logic         read_ready;
    logic         read_active;
    logic [1:0]   pair_enable;
    logic [1:0]   pair_write;
    logic [15:0]  pair_address;
    logic [255:0] pair_write_data;
    logic         capture_valid;
  } control_t;

  control_t     original_control;
  control_t     mutant_control;
  logic [255:0] original_capture;
  logic [255:0] mutant_capture;
  logic [22:0]  original_tag;
  logic [22:0]  mutant_tag;
  logic [7:0]   original_pair_address [2];
  logic [7:0]   mutant_pair_address [2];

  assign original_control.pair_address = {original_pair_address[1], original_pair_address[0]};
  assign mutant_control.pair_address   = {mutant_pair_address[1], mutant_pair_address[0]};

  wgu_buffer_ctrl #(
    .TAG_BITS (23)
  ) original_buffer (
    .clk (clk), .rst_n (rst_n), .write_valid (write_valid), .write_data (write_data),
    .write_address (write_address), .write_ready (original_control.write_ready),
    .read_issue (read_issue), .read_address (read_address), .read_final (read_final),
    .read_tag (read_tag), .read_ready (original_control.read_ready),
    .read_active (original_control.read_active), .pair_enable (original_control.pair_enable),
    .pair_write (original_control.pair_write), .pair_address (original_pair_address),
    .pair_write_data (original_control.pair_write_data), .pair_read_data (read_data),
    .capture_valid (original_control.capture_valid), .capture_data (original_capture),
    .capture_tag (original_tag)
  );

  wgu_buffer_ctrl_mutant #(
    .TAG_BITS (23)
  ) mutant_buffer (
    .clk (clk), .rst_n (rst_n), .write_valid (write_valid), .write_data (write_data),
    .write_address (write_address), .write_ready (mutant_control.write_ready),
    .read_issue (read_issue), .read_address (read_address), .read_final (read_final),
    .read_tag (read_tag), .read_ready (mutant_control.read_ready),
    .read_active (mutant_control.read_active), .pair_enable (mutant_control.pair_enable),
    .pair_write (mutant_control.pair_write), .pair_address (mutant_pair_address),
    .pair_write_data (mutant_control.pair_write_data), .pair_read_data (read_data),
    .capture_valid (mutant_control.capture_valid), .capture_data (mutant_capture),
    .capture_tag (mutant_tag)
  );

  logic        original_out_valid;
  logic [79:0] original_out_block;
  logic [6:0]  original_out_tag;
  logic        original_nonfinite;
  logic        mutant_out_valid;
  logic [79:0] mutant_out_block;
  logic [6:0]  mutant_out_tag;
  logic        mutant_nonfinite;

  wgu_feeder_pipe #(
    .GRADIENT (1'b0),
    .TAG_BITS (7)
  ) original_pipe (
    .clk (clk), .rst_n (rst_n), .in_valid (original_control.capture_valid),
    .in_beat (original_capture), .in_signs (original_tag[22:7]), .in_reseed (1'b0),
    .in_tag (original_tag[6:0]), .seeds ('0), .out_valid (original_out_valid),
    .out_block (original_out_block), .out_tag (original_out_tag),
    .nonfinite (original_nonfinite)
  );

  wgu_feeder_pipe #(
    .GRADIENT (1'b0),
    .TAG_BITS (7)
  ) mutant_pipe (
    .clk (clk), .rst_n (rst_n), .in_valid (mutant_control.capture_valid),
    .in_beat (mutant_capture), .in_signs (mutant_tag[22:7]), .in_reseed (1'b0),
    .in_tag (mutant_tag[6:0]), .seeds ('0), .out_valid (mutant_out_valid),
    .out_block (mutant_out_block), .out_tag (mutant_out_tag),
    .nonfinite (mutant_nonfinite)
  );

  logic [87:0] original_column;
  logic [87:0] mutant_column;

  wgu_repeater #(
    .WIDTH      (88),
    .RESET_BITS (1)
  ) original_repeater (
    .clk (clk), .rst_n (rst_n),
    .data_in ({original_out_block, original_out_tag, original_out_valid}),
    .data_out (original_column)
  );

  wgu_repeater #(
    .WIDTH      (88),
    .RESET_BITS (1)
  ) mutant_repeater (
    .clk (clk), .rst_n (rst_n),
    .data_in ({mutant_out_block, mutant_out_tag, mutant_out_valid}),
    .data_out (mutant_column)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // The buffer's macro side, the pipeline's flags and the tiles' activation
  // bus, whose fields count only with its valid bit
  always_comb begin
    control_equal : assert (original_control == mutant_control);
    flags_equal   : assert (original_out_valid == mutant_out_valid
                            && original_nonfinite == mutant_nonfinite);
    column_equal  : assert (original_column[0] == mutant_column[0]
                            && (!original_column[0] || original_column == mutant_column));
  end

  // Induction strengthening: buffer state, and each stage's data where its
  // valid flag is set
  always_comb begin
    assert (2'(original_buffer.state[0]) == 2'(mutant_buffer.state[0])
            && 2'(original_buffer.state[1]) == 2'(mutant_buffer.state[1])
            && original_buffer.write_pair == mutant_buffer.write_pair
            && original_buffer.read_pair == mutant_buffer.read_pair
            && original_buffer.read_valid_0 == mutant_buffer.read_valid_0
            && original_buffer.read_pair_0 == mutant_buffer.read_pair_0
            && original_buffer.tag_0 == mutant_buffer.tag_0
            && original_buffer.read_valid_1 == mutant_buffer.read_valid_1
            && original_buffer.read_pair_1 == mutant_buffer.read_pair_1
            && original_buffer.tag_1 == mutant_buffer.tag_1);
    assert (!original_control.capture_valid
            || (original_capture == mutant_capture && original_tag == mutant_tag));
    assert (original_pipe.unpack_valid == mutant_pipe.unpack_valid
              && original_pipe.align_valid == mutant_pipe.align_valid
              && original_pipe.half_valid == mutant_pipe.half_valid
              && original_pipe.transform_valid == mutant_pipe.transform_valid
              && original_pipe.maximum_valid == mutant_pipe.maximum_valid
              && original_pipe.scale_valid == mutant_pipe.scale_valid
              && original_pipe.round_valid == mutant_pipe.round_valid
              && original_pipe.out_valid == mutant_pipe.out_valid);
    assert (!original_pipe.unpack_valid
              || (original_pipe.unpack_exponent == mutant_pipe.unpack_exponent
                  && original_pipe.unpack_fraction == mutant_pipe.unpack_fraction
                  && original_pipe.unpack_negative == mutant_pipe.unpack_negative
                  && original_pipe.unpack_largest == mutant_pipe.unpack_largest
                  && original_pipe.unpack_nonfinite == mutant_pipe.unpack_nonfinite
                  && original_pipe.unpack_tag == mutant_pipe.unpack_tag));
    assert (!original_pipe.align_valid
              || (original_pipe.align_value == mutant_pipe.align_value
                  && original_pipe.align_largest == mutant_pipe.align_largest
                  && original_pipe.align_nonfinite == mutant_pipe.align_nonfinite
                  && original_pipe.align_tag == mutant_pipe.align_tag));
    assert (!original_pipe.half_valid
              || (original_pipe.half_value == mutant_pipe.half_value
                  && original_pipe.half_largest == mutant_pipe.half_largest
                  && original_pipe.half_nonfinite == mutant_pipe.half_nonfinite
                  && original_pipe.half_tag == mutant_pipe.half_tag));
    assert (!original_pipe.transform_valid
              || (original_pipe.transform_value == mutant_pipe.transform_value
                  && original_pipe.transform_largest == mutant_pipe.transform_largest
                  && original_pipe.transform_nonfinite == mutant_pipe.transform_nonfinite
                  && original_pipe.transform_tag == mutant_pipe.transform_tag));
    assert (!original_pipe.maximum_valid
              || (original_pipe.maximum_group == mutant_pipe.maximum_group
                  && original_pipe.maximum_largest == mutant_pipe.maximum_largest
                  && original_pipe.maximum_magnitude == mutant_pipe.maximum_magnitude
                  && original_pipe.maximum_negative == mutant_pipe.maximum_negative
                  && original_pipe.maximum_nonfinite == mutant_pipe.maximum_nonfinite
                  && original_pipe.maximum_tag == mutant_pipe.maximum_tag));
    assert (!original_pipe.scale_valid
              || (original_pipe.scale_byte == mutant_pipe.scale_byte
                  && original_pipe.scale_largest == mutant_pipe.scale_largest
                  && original_pipe.scale_magnitude == mutant_pipe.scale_magnitude
                  && original_pipe.scale_mantissa == mutant_pipe.scale_mantissa
                  && original_pipe.scale_negative == mutant_pipe.scale_negative
                  && original_pipe.scale_nonfinite == mutant_pipe.scale_nonfinite
                  && original_pipe.scale_shift == mutant_pipe.scale_shift
                  && original_pipe.scale_tag == mutant_pipe.scale_tag));
    assert (!original_pipe.round_valid
              || (original_pipe.round_largest == mutant_pipe.round_largest
                  && original_pipe.round_magnitude == mutant_pipe.round_magnitude
                  && original_pipe.round_mantissa == mutant_pipe.round_mantissa
                  && original_pipe.round_negative == mutant_pipe.round_negative
                  && original_pipe.round_nonfinite == mutant_pipe.round_nonfinite
                  && original_pipe.round_scale == mutant_pipe.round_scale
                  && original_pipe.round_tag == mutant_pipe.round_tag));
    assert (!original_pipe.out_valid
              || (original_pipe.out_codes == mutant_pipe.out_codes
                  && original_pipe.out_largest == mutant_pipe.out_largest
                  && original_pipe.out_scale == mutant_pipe.out_scale
                  && original_pipe.out_tag == mutant_pipe.out_tag));
  end

endmodule
