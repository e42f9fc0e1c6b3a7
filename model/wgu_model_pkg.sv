// ============================================================================
// wgu_model_pkg.sv : bit-exact reference model of the unit
// ============================================================================

package wgu_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES      = 16;
  localparam int ROWS       = 16;
  localparam int CHANNELS   = 16;
  localparam int PASS_BEATS = 256;
  localparam int WIDE_BITS  = 640;

  localparam logic [31:0] FP32_MAX = 32'h7F7F_FFFF;

  // E2M1 grid in half units, its midpoints in quarter units and its steps
  localparam int GRID_HALF [8]    = '{0, 1, 2, 3, 4, 6, 8, 12};
  localparam int MIDPOINT_QTR [7] = '{1, 3, 5, 7, 10, 14, 20};
  localparam int STEP_HALF [7]    = '{1, 1, 1, 1, 2, 2, 4};

  typedef logic [WIDE_BITS-1:0] wide_t;

  // ==========================================================================
  // Gradient LFSR
  // ==========================================================================

  // One step is eight shifts of x^16 + x^15 + x^13 + x^4 + 1.
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    logic [15:0] r;
    r = state;
    for (int shift = 0; shift < 8; shift++) begin
      r = {r[14:0], r[15] ^ r[14] ^ r[12] ^ r[3]};
    end
    return r;
  endfunction

  // ==========================================================================
  // E4M3 block scale
  // ==========================================================================

  // Nearest E4M3 value to M / 24576, ties to even mantissa. Every candidate
  // (8 + sm) * 2^(se - 10) is compared against the target after scaling both
  // sides by 24576 * 2^10, so the search is exact in integers.
  function automatic logic [7:0] block_scale(input int unsigned maximum);
    longint unsigned target;
    longint unsigned candidate;
    longint unsigned distance;
    longint unsigned best_distance;
    int              best_exponent;
    int              best_mantissa;

    if (maximum == 0) begin
      return 8'h00;
    end

    target        = longint'(maximum) << 10;
    best_distance = '1;
    best_exponent = 1;
    best_mantissa = 0;

    for (int se = 1; se <= 15; se++) begin
      for (int sm = 0; sm <= 7; sm++) begin
        candidate = ((longint'(sm) + 8) * 24576) << se;
        distance  = (candidate > target) ? candidate - target : target - candidate;
        if (distance < best_distance || (distance == best_distance && sm % 2 == 0)) begin
          best_distance = distance;
          best_exponent = se;
          best_mantissa = sm;
        end
      end
    end

    return {1'b0, 4'(best_exponent), 3'(best_mantissa)};
  endfunction

  // Scale in units of 2^-12 of the block's exponent
  function automatic int unsigned scale_units(input logic [7:0] scale);
    return (32'd8 + 32'(scale[2:0])) << (32'(scale[6:3]) + 2);
  endfunction

  // ==========================================================================
  // Feeder: one block to 80 bits
  // ==========================================================================

  function automatic logic [79:0] quantize(input  logic [255:0] beat,
                                           input  logic [15:0]  signs,
                                           input  bit           gradient,
                                           input  logic [15:0]  lfsr_state [16],
                                           output bit           nonfinite);
    int          exponent [LANES];
    bit          present [LANES];
    int          block_exponent;
    int          value [LANES];
    int          distance;
    int unsigned maximum;
    logic [7:0]  scale;
    longint      scale_u;
    longint      magnitude;
    int          index;
    logic [63:0] codes;

    // Flush
    nonfinite = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      exponent[t] = int'(beat[16*t+7 +: 8]);
      present[t]  = (exponent[t] != 0) && (exponent[t] != 255);
      if (exponent[t] == 255) begin
        nonfinite = 1'b1;
      end
    end

    // Largest exponent
    block_exponent = 0;
    for (int t = 0; t < LANES; t++) begin
      if (present[t] && exponent[t] > block_exponent) begin
        block_exponent = exponent[t];
      end
    end

    // Align with truncation, apply signs
    for (int t = 0; t < LANES; t++) begin
      int shift;
      int magnitude_t;
      value[t] = 0;
      if (present[t]) begin
        shift       = block_exponent - exponent[t];
        magnitude_t = (shift >= 11) ? 0 : ((int'({1'b1, beat[16*t +: 7]}) << 3) >> shift);
        value[t]    = (beat[16*t+15] ^ signs[t]) ? -magnitude_t : magnitude_t;
      end
    end

    // Butterflies
    distance = 8;
    while (distance >= 1) begin
      for (int a = 0; a < LANES; a++) begin
        if ((a & distance) == 0) begin
          int sum;
          int difference;
          sum                 = value[a] + value[a + distance];
          difference          = value[a] - value[a + distance];
          value[a]            = sum;
          value[a + distance] = difference;
        end
      end
      distance = distance / 2;
    end

    // Block maximum and scale
    maximum = 0;
    for (int t = 0; t < LANES; t++) begin
      int magnitude_t;
      magnitude_t = (value[t] < 0) ? -value[t] : value[t];
      if (magnitude_t > maximum) begin
        maximum = magnitude_t;
      end
    end
    scale   = block_scale(maximum);
    scale_u = longint'(scale_units(scale));

    // Threshold compares
    codes = '0;
    if (maximum != 0) begin
      for (int t = 0; t < LANES; t++) begin
        longint random_value;
        magnitude    = (value[t] < 0) ? -longint'(value[t]) : longint'(value[t]);
        random_value = longint'(lfsr_state[t][15:8]);
        index        = 0;
        for (int k = 0; k < 7; k++) begin
          bit up;
          if (gradient) begin
            up = 512 * magnitude > (256 * GRID_HALF[k] + STEP_HALF[k] * random_value) * scale_u;
          end else begin
            up = (4 * magnitude > MIDPOINT_QTR[k] * scale_u)
              || (4 * magnitude == MIDPOINT_QTR[k] * scale_u && k % 2 == 1);
          end
          if (up) begin
            index++;
          end
        end
        codes[4*t +: 4] = {(value[t] < 0) && (index != 0), 3'(index)};
      end
    end

    // Pack
    return {8'(block_exponent), scale, codes};
  endfunction

  // ==========================================================================
  // FP32 rounding of an exact value
  // ==========================================================================

  // Rounds sign * magnitude * 2^power to FP32, nearest even, with an unbounded
  // exponent. The result then flushes below 2^-126 to +0 and saturates from
  // 2^128 up.
  function automatic logic [31:0] round_fp32(input bit    negative,
                                             input wide_t magnitude,
                                             input int    power,
                                             output bit   saturated);
    int          top;
    int          drop;
    wide_t       significand;
    wide_t       remainder;
    wide_t       half;
    int          unbiased;

    saturated = 1'b0;
    if (magnitude == '0) begin
      return 32'h0000_0000;
    end

    top = 0;
    for (int bit_index = 0; bit_index < WIDE_BITS; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end

    // Keep 24 significant bits
    drop = top - 23;
    if (drop > 0) begin
      significand = magnitude >> drop;
      remainder   = magnitude - (significand << drop);
      half        = wide_t'(1) << (drop - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 1;
      end
    end else begin
      significand = magnitude << (-drop);
    end
    unbiased = top + power;
    if (significand[24]) begin
      significand = significand >> 1;
      unbiased    = unbiased + 1;
    end

    if (unbiased < -126) begin
      return 32'h0000_0000;
    end
    if (unbiased > 127) begin
      saturated = 1'b1;
      return {negative, FP32_MAX[30:0]};
    end
    return {negative, 8'(unbiased + 127), significand[22:0]};
  endfunction

  // ==========================================================================
  // Tile: one block into one accumulator
  // ==========================================================================

  function automatic logic [31:0] accumulate(input  logic [31:0] acc,
                                             input  logic [79:0] act,
                                             input  logic [79:0] grad,
                                             input  bit          first,
                                             output bit          overflow);
    int     dot;
    int     product;
    int     power;
    bit     acc_negative;
    int     acc_power;
    wide_t  acc_magnitude;
    bit     block_negative;
    wide_t  block_magnitude;
    int     low;
    wide_t  aligned_acc;
    wide_t  aligned_block;
    wide_t  sum;
    bit     sum_negative;

    // Products in quarter units
    dot = 0;
    for (int t = 0; t < LANES; t++) begin
      int term;
      term = GRID_HALF[act[4*t +: 3]] * GRID_HALF[grad[4*t +: 3]];
      dot  = (act[4*t+3] ^ grad[4*t+3]) ? dot - term : dot + term;
    end

    // Exact block value sign * product * 2^power
    block_negative  = dot < 0;
    product         = ((dot < 0) ? -dot : dot) * (8 + int'(act[66:64])) * (8 + int'(grad[66:64]));
    power           = int'(act[70:67]) + int'(grad[70:67]) + int'(act[79:72]) + int'(grad[79:72]) - 276;
    block_magnitude = wide_t'(product);

    // Accumulator as an integer times a power of two
    acc_negative  = acc[31];
    acc_power     = int'(acc[30:23]) - 150;
    acc_magnitude = wide_t'({1'b1, acc[22:0]});
    if (first || acc[30:23] == 8'd0) begin
      acc_negative  = 1'b0;
      acc_power     = power;
      acc_magnitude = '0;
    end

    // Exact sum
    low           = (acc_power < power) ? acc_power : power;
    aligned_acc   = acc_magnitude << (acc_power - low);
    aligned_block = block_magnitude << (power - low);
    if (acc_negative == block_negative) begin
      sum          = aligned_acc + aligned_block;
      sum_negative = acc_negative;
    end else if (aligned_acc >= aligned_block) begin
      sum          = aligned_acc - aligned_block;
      sum_negative = acc_negative;
    end else begin
      sum          = aligned_block - aligned_acc;
      sum_negative = block_negative;
    end

    // One rounding
    return round_fp32(sum_negative, sum, low, overflow);
  endfunction

  // ==========================================================================
  // Result stream
  // ==========================================================================

  // Field f of beat b: tile 4 * (b % 2) + f, result r = b / 2, slot-major
  function automatic logic [127:0] result_beat(input logic [31:0] dw [16][16], input int beat);
    logic [127:0] data;
    for (int field = 0; field < 4; field++) begin
      int tile;
      int result;
      int row;
      int channel;
      tile    = 4 * (beat % 2) + field;
      result  = beat / 2;
      row     = 2 * tile + result / 16;
      channel = result % 16;
      data[32*field +: 32] = dw[row][channel];
    end
    return data;
  endfunction

  // ==========================================================================
  // Whole unit
  // ==========================================================================

  class wgu_model;

    logic [15:0] lfsr [16];

    function new();
      reset();
    endfunction

    function void reset();
      for (int lane = 0; lane < LANES; lane++) begin
        lfsr[lane] = 16'h0001 + 16'(lane);
      end
    endfunction

    function void run_job(input  logic [255:0] act [$],
                          input  logic [255:0] grad [$],
                          input  logic [15:0]  signs,
                          input  int           passes,
                          input  bit           reseed,
                          input  logic [15:0]  seeds [16],
                          output logic [31:0]  dw [16][16],
                          output bit           nonfinite,
                          output bit           overflow);
      int          blocks;
      logic [79:0] act_block [$];
      logic [79:0] grad_block [$];
      logic [15:0] unused_state [16];

      blocks    = PASS_BEATS * passes;
      nonfinite = 1'b0;
      overflow  = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        unused_state[lane] = '0;
      end

      // Quantize in sequence order
      for (int n = 0; n < blocks; n++) begin
        bit act_nonfinite;
        bit grad_nonfinite;

        if (n == 0 && reseed) begin
          for (int lane = 0; lane < LANES; lane++) begin
            lfsr[lane] = seeds[lane];
          end
        end

        act_block.push_back(quantize(act[n], signs, 1'b0, unused_state, act_nonfinite));
        grad_block.push_back(quantize(grad[n], signs, 1'b1, lfsr, grad_nonfinite));
        nonfinite = nonfinite | act_nonfinite | grad_nonfinite;

        for (int lane = 0; lane < LANES; lane++) begin
          lfsr[lane] = lfsr_step(lfsr[lane]);
        end
      end

      // Accumulate token blocks in order
      for (int i = 0; i < ROWS; i++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          dw[i][j] = 32'h0000_0000;
        end
      end
      for (int k = 0; k < blocks / 16; k++) begin
        for (int i = 0; i < ROWS; i++) begin
          for (int j = 0; j < CHANNELS; j++) begin
            bit saturated;
            dw[i][j] = accumulate(dw[i][j], act_block[16*k + j], grad_block[16*k + i], k == 0, saturated);
          end
        end
      end

      // Sticky overflow as the collector sees it
      for (int i = 0; i < ROWS; i++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          if (dw[i][j][30:0] == FP32_MAX[30:0]) begin
            overflow = 1'b1;
          end
        end
      end
    endfunction

  endclass

endpackage
