// ============================================================================
// wgu_fp32_accum.sv : pipelined FP32 accumulators of one column
// ============================================================================

module wgu_fp32_accum #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [$clog2(DEPTH)-1:0] in_address,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic                     in_negative,
  input  logic [18:0]              in_magnitude,
  input  logic signed [9:0]        in_exponent,
  output logic                     out_valid,
  output logic [$clog2(DEPTH)-1:0] out_address,
  output logic                     out_last,
  output logic [31:0]              out_result,
  output logic                     out_overflow
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // Operands are held as a 24-bit integer significand times 2^exponent. The
  // exponents are 11-bit signed, wide enough for every block exponent and
  // every intermediate, so nothing wraps before the range check at the end.

  function automatic logic [4:0] leading_zeros_19(input logic [18:0] value);
    logic [4:0] count;
    count = 5'd19;
    for (int i = 0; i < 19; i++) begin
      if (value[i]) begin
        count = 5'(18 - i);
      end
    end
    return count;
  endfunction

  function automatic logic [4:0] leading_zeros_27(input logic [26:0] value);
    logic [4:0] count;
    count = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        count = 5'(26 - i);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Each accumulator is written once in every 16 valid blocks (every 32 with
  // one column), so each has its own clock gate, open only in the cycle of
  // its write. The accumulators have no reset, and their gates no reset term.
  logic [31:0] accumulator [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : accumulator_entry
    logic        write;
    logic        gated_clk;
    logic [31:0] value;

    assign write = out_valid && (out_address == ADDRESS_BITS'(j));

    wgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= out_result;
    end

    assign accumulator[j] = value;
  end

  // --------------------------------------------------------------------------
  // Unpack and normalize the block value (stage 1)
  // --------------------------------------------------------------------------

  logic [31:0]        acc_word;
  logic               acc_zero;
  logic signed [10:0] acc_exponent;
  logic               block_zero;
  logic [4:0]         block_shift;
  logic [18:0]        block_significand;
  logic signed [10:0] block_exponent;

  assign acc_word          = in_first ? 32'h0 : accumulator[in_address];
  assign acc_zero          = (acc_word[30:23] == 8'h00);
  assign acc_exponent      = $signed({3'b0, acc_word[30:23]}) - 11'sd150;

  assign block_zero        = (in_magnitude == 19'h0);
  // The block significand has at most 19 bits, so the five below it are zero
  assign block_shift       = leading_zeros_19(in_magnitude);
  assign block_significand = in_magnitude << block_shift;
  assign block_exponent    = 11'(in_exponent) - $signed({6'b0, block_shift}) - 11'sd5;

  logic                    stage1_valid;
  logic [ADDRESS_BITS-1:0] stage1_address;
  logic                    stage1_last;
  logic                    stage1_a_sign;
  logic [23:0]             stage1_a_significand;
  logic signed [10:0]      stage1_a_exponent;
  logic                    stage1_b_sign;
  logic [18:0]             stage1_b_significand;
  logic signed [10:0]      stage1_b_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // A zero operand takes the other's exponent, so that it aligns to nothing
  always_ff @(posedge clk) begin
    stage1_address       <= in_address;
    stage1_last          <= in_last;
    stage1_a_sign        <= acc_word[31];
    stage1_a_significand <= acc_zero ? 24'h0 : {1'b1, acc_word[22:0]};
    stage1_a_exponent    <= acc_zero ? block_exponent : acc_exponent;
    stage1_b_sign        <= in_negative;
    stage1_b_significand <= block_significand;
    stage1_b_exponent    <= block_zero ? acc_exponent : block_exponent;
  end

  // --------------------------------------------------------------------------
  // Order by magnitude (stage 2)
  // --------------------------------------------------------------------------

  logic               a_larger;
  logic signed [10:0] a_minus_b;
  logic signed [10:0] b_minus_a;
  logic signed [10:0] distance;

  logic [23:0]        b_significand;

  assign b_significand = {stage1_b_significand, 5'b00000};
  assign a_larger      = {~stage1_a_exponent[10], stage1_a_exponent[9:0], stage1_a_significand}
                      >= {~stage1_b_exponent[10], stage1_b_exponent[9:0], b_significand};
  assign a_minus_b = stage1_a_exponent - stage1_b_exponent;
  assign b_minus_a = stage1_b_exponent - stage1_a_exponent;
  assign distance  = a_larger ? a_minus_b : b_minus_a;

  logic                    stage2_valid;
  logic [ADDRESS_BITS-1:0] stage2_address;
  logic                    stage2_last;
  logic                    stage2_sign;
  logic                    stage2_subtract;
  logic [23:0]             stage2_large;
  logic [23:0]             stage2_small;
  logic [4:0]              stage2_shift;
  logic signed [10:0]      stage2_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Shifts of 27 or more leave only the sticky bit, so 31 stands for all of them
  always_ff @(posedge clk) begin
    stage2_address  <= stage1_address;
    stage2_last     <= stage1_last;
    stage2_sign     <= a_larger ? stage1_a_sign : stage1_b_sign;
    stage2_subtract <= stage1_a_sign ^ stage1_b_sign;
    stage2_large    <= a_larger ? stage1_a_significand : b_significand;
    stage2_small    <= a_larger ? b_significand : stage1_a_significand;
    stage2_shift    <= (distance > 11'sd31) ? 5'd31 : distance[4:0];
    stage2_exponent <= a_larger ? stage1_a_exponent : stage1_b_exponent;
  end

  // --------------------------------------------------------------------------
  // Align (stage 3)
  // --------------------------------------------------------------------------

  // Three bits below the significand: guard, round and sticky
  logic [26:0] aligned;
  logic [30:0] shifted_out;

  assign {aligned, shifted_out} = {stage2_small, 3'b000, 31'h0} >> stage2_shift;

  logic                    stage3_valid;
  logic [ADDRESS_BITS-1:0] stage3_address;
  logic                    stage3_last;
  logic                    stage3_sign;
  logic                    stage3_subtract;
  logic [23:0]             stage3_large;
  logic [26:0]             stage3_small;
  logic signed [10:0]      stage3_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_address  <= stage2_address;
    stage3_last     <= stage2_last;
    stage3_sign     <= stage2_sign;
    stage3_subtract <= stage2_subtract;
    stage3_large    <= stage2_large;
    stage3_small    <= {aligned[26:1], aligned[0] | (|shifted_out)};
    stage3_exponent <= stage2_exponent;
  end

  // --------------------------------------------------------------------------
  // Add (stage 4)
  // --------------------------------------------------------------------------

  // The larger operand comes first, so a difference is never negative
  logic [27:0] raw_sum;

  assign raw_sum = {1'b0, stage3_large, 3'b000}
                 + ({1'b0, stage3_small} ^ {28{stage3_subtract}})
                 + {27'h0, stage3_subtract};

  logic                    stage4_valid;
  logic [ADDRESS_BITS-1:0] stage4_address;
  logic                    stage4_last;
  logic                    stage4_sign;
  logic [27:0]             stage4_sum;
  logic signed [10:0]      stage4_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_address  <= stage3_address;
    stage4_last     <= stage3_last;
    stage4_sign     <= stage3_sign;
    stage4_sum      <= raw_sum;
    stage4_exponent <= stage3_exponent;
  end

  // --------------------------------------------------------------------------
  // Normalize (stage 5)
  // --------------------------------------------------------------------------

  // The leading bit goes to position 26. Only an exact difference can need
  // more than one place of left shift, so no sticky bit is lost.
  logic [4:0]         left_shift;
  logic [26:0]        normalized;
  logic signed [10:0] normalized_exponent;

  assign left_shift          = leading_zeros_27(stage4_sum[26:0]);
  assign normalized          = stage4_sum[27] ? {stage4_sum[27:2], stage4_sum[1] | stage4_sum[0]}
                                              : stage4_sum[26:0] << left_shift;
  assign normalized_exponent = stage4_sum[27] ? stage4_exponent + 11'sd24
                                              : stage4_exponent + 11'sd23 - $signed({6'b0, left_shift});

  logic                    stage5_valid;
  logic [ADDRESS_BITS-1:0] stage5_address;
  logic                    stage5_last;
  logic                    stage5_sign;
  logic                    stage5_zero;
  logic [26:0]             stage5_significand;
  logic signed [10:0]      stage5_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_address     <= stage4_address;
    stage5_last        <= stage4_last;
    stage5_sign        <= stage4_sign;
    stage5_zero        <= (stage4_sum == 28'h0);
    stage5_significand <= normalized;
    stage5_exponent    <= normalized_exponent;
  end

  // --------------------------------------------------------------------------
  // Round, flush and saturate (stage 6)
  // --------------------------------------------------------------------------

  // The exponent here is that of the leading bit, unbiased
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] final_exponent;
  logic               underflow;
  logic               overflow;
  logic [7:0]         biased_exponent;
  logic [31:0]        result;

  assign round_up        = stage5_significand[2] & ((|stage5_significand[1:0]) | stage5_significand[3]);
  assign rounded         = {1'b0, stage5_significand[26:3]} + {24'h0, round_up};
  assign final_exponent  = rounded[24] ? stage5_exponent + 11'sd1 : stage5_exponent;
  assign underflow       = stage5_zero | (final_exponent < -11'sd126);
  assign overflow        = !stage5_zero & (final_exponent > 11'sd127);
  assign biased_exponent = 8'(final_exponent + 11'sd127);

  always_comb begin
    if (underflow) begin
      result = 32'h0000_0000;
    end else if (overflow) begin
      result = {stage5_sign, 31'h7F7F_FFFF};
    end else begin
      result = {stage5_sign, biased_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_address  <= stage5_address;
    out_last     <= stage5_last;
    out_result   <= result;
    out_overflow <= overflow;
  end

  // --------------------------------------------------------------------------
  // Update spacing
  // --------------------------------------------------------------------------

  // An accumulator is read in stage 1 and written one cycle after stage 6,
  // and nothing is forwarded. A second update of the same accumulator must
  // therefore not enter while the first is still in the pipeline. The feeder
  // spaces them by 16 cycles, or by 32 with one column per tile.
  logic in_flight;

  assign in_flight = (stage1_valid && stage1_address == in_address)
                  || (stage2_valid && stage2_address == in_address)
                  || (stage3_valid && stage3_address == in_address)
                  || (stage4_valid && stage4_address == in_address)
                  || (stage5_valid && stage5_address == in_address)
                  || (out_valid    && out_address    == in_address);

  update_spacing : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !in_flight);

endmodule
