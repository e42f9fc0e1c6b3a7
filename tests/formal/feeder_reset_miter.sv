// ============================================================================
// feeder_reset_miter.sv : activation pipeline valid reset against a mutant
// ============================================================================

module feeder_reset_miter (
  input logic         rst_n_in,
  input logic         in_valid_in,
  input logic [255:0] in_beat_in,
  input logic [15:0]  in_signs_in,
  input logic [6:0]   in_tag_in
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

  // The pipeline takes the core reset through one register, so its reset is
  // the pin's, one cycle later, and just as long.
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_beat;
  logic [15:0]  in_signs;
  logic [6:0]   in_tag;

  always_ff @(posedge clk) begin
    rst_n    <= rst_n_in;
    in_valid <= in_valid_in;
    in_beat  <= in_beat_in;
    in_signs <= in_signs_in;
    in_tag   <= in_tag_in;
  end

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // rst_n is sampled low on at least three successive clk edges. The count
  // holds the edges that have sampled it low so far, up to three.
  logic [1:0] low_edges;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  always_comb begin
    reset_length : assume (!(rst_n_in && !rst_n && low_edges < 2'd2));
  end

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        out_valid;
    logic [79:0] out_block;
    logic [6:0]  out_tag;
    logic        nonfinite;
  } view_t;

  view_t original_view;
  view_t mutant_view;

  wgu_feeder_pipe #(
    .GRADIENT (1'b0),
    .TAG_BITS (7)
  ) original_pipe (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_beat (in_beat),
    .in_signs (in_signs), .in_reseed (1'b0), .in_tag (in_tag), .seeds ('0),
    .out_valid (original_view.out_valid), .out_block (original_view.out_block),
    .out_tag (original_view.out_tag), .nonfinite (original_view.nonfinite)
  );

  wgu_feeder_pipe_mutant #(
    .GRADIENT (1'b0),
    .TAG_BITS (7)
  ) mutant_pipe (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_beat (in_beat),
    .in_signs (in_signs), .in_reseed (1'b0), .in_tag (in_tag), .seeds ('0),
    .out_valid (mutant_view.out_valid), .out_block (mutant_view.out_block),
    .out_tag (mutant_view.out_tag), .nonfinite (mutant_view.nonfinite)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    outputs_equal : assert (original_view == mutant_view);
  end

  // Induction strengthening: every register is equal, except the mutated
  // flag in the cycle after the first edge of a reset
  always_comb begin
    valid_equal : assert (original_pipe.unpack_valid == mutant_pipe.unpack_valid
                          && original_pipe.align_valid == mutant_pipe.align_valid
                          && original_pipe.half_valid == mutant_pipe.half_valid
                          && original_pipe.maximum_valid == mutant_pipe.maximum_valid
                          && original_pipe.scale_valid == mutant_pipe.scale_valid
                          && original_pipe.round_valid == mutant_pipe.round_valid);
    transform_equal : assert (original_pipe.transform_valid == mutant_pipe.transform_valid
                              || low_edges == 2'd1);
    data_equal : assert (
      original_pipe.align_largest == mutant_pipe.align_largest
      && original_pipe.align_nonfinite == mutant_pipe.align_nonfinite
      && original_pipe.align_tag == mutant_pipe.align_tag
      && original_pipe.align_value == mutant_pipe.align_value
      && original_pipe.half_largest == mutant_pipe.half_largest
      && original_pipe.half_nonfinite == mutant_pipe.half_nonfinite
      && original_pipe.half_tag == mutant_pipe.half_tag
      && original_pipe.half_value == mutant_pipe.half_value
      && original_pipe.maximum_group == mutant_pipe.maximum_group
      && original_pipe.maximum_largest == mutant_pipe.maximum_largest
      && original_pipe.maximum_magnitude == mutant_pipe.maximum_magnitude
      && original_pipe.maximum_negative == mutant_pipe.maximum_negative
      && original_pipe.maximum_nonfinite == mutant_pipe.maximum_nonfinite
      && original_pipe.maximum_tag == mutant_pipe.maximum_tag
      && original_pipe.out_codes == mutant_pipe.out_codes
      && original_pipe.out_largest == mutant_pipe.out_largest
      && original_pipe.out_scale == mutant_pipe.out_scale
      && original_pipe.round_largest == mutant_pipe.round_largest
      && original_pipe.round_magnitude == mutant_pipe.round_magnitude
      && original_pipe.round_mantissa == mutant_pipe.round_mantissa
      && original_pipe.round_negative == mutant_pipe.round_negative
      && original_pipe.round_nonfinite == mutant_pipe.round_nonfinite
      && original_pipe.round_scale == mutant_pipe.round_scale
      && original_pipe.round_tag == mutant_pipe.round_tag
      && original_pipe.scale_byte == mutant_pipe.scale_byte
      && original_pipe.scale_largest == mutant_pipe.scale_largest
      && original_pipe.scale_magnitude == mutant_pipe.scale_magnitude
      && original_pipe.scale_mantissa == mutant_pipe.scale_mantissa
      && original_pipe.scale_negative == mutant_pipe.scale_negative
      && original_pipe.scale_nonfinite == mutant_pipe.scale_nonfinite
      && original_pipe.scale_shift == mutant_pipe.scale_shift
      && original_pipe.scale_tag == mutant_pipe.scale_tag
      && original_pipe.transform_largest == mutant_pipe.transform_largest
      && original_pipe.transform_nonfinite == mutant_pipe.transform_nonfinite
      && original_pipe.transform_tag == mutant_pipe.transform_tag
      && original_pipe.transform_value == mutant_pipe.transform_value
      && original_pipe.unpack_exponent == mutant_pipe.unpack_exponent
      && original_pipe.unpack_fraction == mutant_pipe.unpack_fraction
      && original_pipe.unpack_largest == mutant_pipe.unpack_largest
      && original_pipe.unpack_negative == mutant_pipe.unpack_negative
      && original_pipe.unpack_nonfinite == mutant_pipe.unpack_nonfinite
      && original_pipe.unpack_tag == mutant_pipe.unpack_tag
    );
  end

endmodule
