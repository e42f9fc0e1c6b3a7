// ============================================================================
// wgu_feeder_pipe.sv : block transform, scale and E2M1 quantizer
// ============================================================================

module wgu_feeder_pipe #(
  parameter bit GRADIENT = 1'b0,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [255:0]        in_beat,
  input  logic [15:0]         in_signs,
  input  logic                in_reseed,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [255:0]        seeds,
  output logic                out_valid,
  output logic [79:0]         out_block,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                nonfinite
);

  import wgu_pkg::*;

  // Data registers carry no reset. Every stage is qualified by its valid bit,
  // and nothing downstream reads a block field without out_valid.

  // ==========================================================================
  // Cycle 2: unpack, flush, largest exponent
  // ==========================================================================

  logic [LANES-1:0][7:0] lane_exponent;
  logic [LANES-1:0]      lane_nonfinite;
  logic [LANES-1:0][8:0] lane_key;
  logic [3:0][8:0]       key_group;
  logic [8:0]            key_block;
  logic [7:0]            exponent_block;

  // The maximum is taken over raw exponents with a leading bit that ranks
  // exponent 255 below every other lane, so the flush stays off the compares.
  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      lane_nonfinite[t] = &in_beat[16*t+7 +: 8];
      lane_exponent[t]  = lane_nonfinite[t] ? 8'd0 : in_beat[16*t+7 +: 8];
      lane_key[t]       = {~lane_nonfinite[t], in_beat[16*t+7 +: 8]};
    end
  end

  // Exponent maximum, two rounds of four
  for (genvar g = 0; g < 4; g++) begin : g_exponent_group
    wgu_feeder_largest #(
      .WIDTH (9)
    ) u_largest (
      .value   (lane_key[4*g +: 4]),
      .largest (key_group[g])
    );
  end

  wgu_feeder_largest #(
    .WIDTH (9)
  ) u_exponent_largest (
    .value   (key_group),
    .largest (key_block)
  );

  assign exponent_block = key_block[8] ? key_block[7:0] : 8'd0;

  logic                  unpack_valid;
  logic [LANES-1:0][7:0] unpack_exponent;
  logic [LANES-1:0][6:0] unpack_fraction;
  logic [LANES-1:0]      unpack_negative;
  logic [7:0]            unpack_largest;
  logic                  unpack_nonfinite;
  logic [TAG_BITS-1:0]   unpack_tag;

  always_ff @(posedge clk) begin
    for (int t = 0; t < LANES; t++) begin
      unpack_exponent[t] <= lane_exponent[t];
      unpack_fraction[t] <= in_beat[16*t +: 7];
      unpack_negative[t] <= in_beat[16*t+15] ^ in_signs[t];
    end
    unpack_largest   <= exponent_block;
    unpack_nonfinite <= |lane_nonfinite;
    unpack_tag       <= in_tag;
  end

  // ==========================================================================
  // Cycle 3: align, truncate, apply signs
  // ==========================================================================

  logic [LANES-1:0][7:0]  align_distance;
  logic [LANES-1:0][10:0] align_magnitude;
  logic [LANES-1:0][11:0] align_signed;

  // A flushed lane has exponent 0 and aligns to 0 whatever the distance
  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      align_distance[t]  = unpack_largest - unpack_exponent[t];
      align_magnitude[t] = {1'b1, unpack_fraction[t], 3'b000} >> align_distance[t][3:0];
      if (unpack_exponent[t] == 8'd0 || align_distance[t][7:4] != 4'd0) begin
        align_magnitude[t] = '0;
      end
      align_signed[t] = unpack_negative[t] ? -{1'b0, align_magnitude[t]} : {1'b0, align_magnitude[t]};
    end
  end

  logic                   align_valid;
  logic [LANES-1:0][11:0] align_value;
  logic [7:0]             align_largest;
  logic                   align_nonfinite;
  logic [TAG_BITS-1:0]    align_tag;

  always_ff @(posedge clk) begin
    align_value     <= align_signed;
    align_largest   <= unpack_largest;
    align_nonfinite <= unpack_nonfinite;
    align_tag       <= unpack_tag;
  end

  // ==========================================================================
  // Cycle 4: butterflies 1 and 2 (lanes 8 and 4 apart)
  // ==========================================================================

  // Operands are sign-extended by hand, so the sums are plain modular adds
  logic [LANES-1:0][12:0] butterfly_1;
  logic [LANES-1:0][13:0] butterfly_2;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      if ((a & 8) == 0) begin
        butterfly_1[a]     = {align_value[a][11], align_value[a]} + {align_value[a+8][11], align_value[a+8]};
        butterfly_1[a + 8] = {align_value[a][11], align_value[a]} - {align_value[a+8][11], align_value[a+8]};
      end
    end
    for (int a = 0; a < LANES; a++) begin
      if ((a & 4) == 0) begin
        butterfly_2[a]     = {butterfly_1[a][12], butterfly_1[a]} + {butterfly_1[a+4][12], butterfly_1[a+4]};
        butterfly_2[a + 4] = {butterfly_1[a][12], butterfly_1[a]} - {butterfly_1[a+4][12], butterfly_1[a+4]};
      end
    end
  end

  logic                   half_valid;
  logic [LANES-1:0][13:0] half_value;
  logic [7:0]             half_largest;
  logic                   half_nonfinite;
  logic [TAG_BITS-1:0]    half_tag;

  always_ff @(posedge clk) begin
    half_value     <= butterfly_2;
    half_largest   <= align_largest;
    half_nonfinite <= align_nonfinite;
    half_tag       <= align_tag;
  end

  // ==========================================================================
  // Cycle 5: butterflies 3 and 4 (lanes 2 and 1 apart)
  // ==========================================================================

  logic [LANES-1:0][14:0] butterfly_3;
  logic [LANES-1:0][15:0] butterfly_4;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      if ((a & 2) == 0) begin
        butterfly_3[a]     = {half_value[a][13], half_value[a]} + {half_value[a+2][13], half_value[a+2]};
        butterfly_3[a + 2] = {half_value[a][13], half_value[a]} - {half_value[a+2][13], half_value[a+2]};
      end
    end
    for (int a = 0; a < LANES; a++) begin
      if ((a & 1) == 0) begin
        butterfly_4[a]     = {butterfly_3[a][14], butterfly_3[a]} + {butterfly_3[a+1][14], butterfly_3[a+1]};
        butterfly_4[a + 1] = {butterfly_3[a][14], butterfly_3[a]} - {butterfly_3[a+1][14], butterfly_3[a+1]};
      end
    end
  end

  logic                   transform_valid;
  logic [LANES-1:0][15:0] transform_value;
  logic [7:0]             transform_largest;
  logic                   transform_nonfinite;
  logic [TAG_BITS-1:0]    transform_tag;

  always_ff @(posedge clk) begin
    transform_value     <= butterfly_4;
    transform_largest   <= half_largest;
    transform_nonfinite <= half_nonfinite;
    transform_tag       <= half_tag;
  end

  // ==========================================================================
  // Cycle 6: magnitudes, maximum of each group of four lanes
  // ==========================================================================

  // Results lie within +-32752, so 15 bits hold every magnitude
  logic [LANES-1:0][15:0] lane_negated;
  logic [LANES-1:0][14:0] lane_magnitude;
  logic [LANES-1:0]       lane_negative;
  logic [3:0][14:0]       magnitude_group;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      lane_negated[t]   = -transform_value[t];
      lane_negative[t]  = transform_value[t][15];
      lane_magnitude[t] = lane_negative[t] ? lane_negated[t][14:0] : transform_value[t][14:0];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_magnitude_group
    wgu_feeder_largest #(
      .WIDTH (15)
    ) u_largest (
      .value   (lane_magnitude[4*g +: 4]),
      .largest (magnitude_group[g])
    );
  end

  logic                   maximum_valid;
  logic [3:0][14:0]       maximum_group;
  logic [LANES-1:0][14:0] maximum_magnitude;
  logic [LANES-1:0]       maximum_negative;
  logic [7:0]             maximum_largest;
  logic                   maximum_nonfinite;
  logic [TAG_BITS-1:0]    maximum_tag;

  always_ff @(posedge clk) begin
    maximum_group     <= magnitude_group;
    maximum_magnitude <= lane_magnitude;
    maximum_negative  <= lane_negative;
    maximum_largest   <= transform_largest;
    maximum_nonfinite <= transform_nonfinite;
    maximum_tag       <= transform_tag;
  end

  // ==========================================================================
  // Cycle 7: block maximum, E4M3 scale
  // ==========================================================================

  logic [14:0] block_maximum;
  logic [5:0]  block_scale;
  logic [2:0]  block_shift;
  logic [2:0]  block_fraction;

  wgu_feeder_largest #(
    .WIDTH (15)
  ) u_block_largest (
    .value   (maximum_group),
    .largest (block_maximum)
  );

  wgu_feeder_scale u_scale (
    .maximum  (block_maximum),
    .scale    (block_scale),
    .shift    (block_shift),
    .fraction (block_fraction)
  );

  // The scale significand 8 + sm is rebuilt from sm where it is used
  logic                   scale_valid;
  logic [5:0]             scale_byte;
  logic [2:0]             scale_shift;
  logic [2:0]             scale_mantissa;
  logic [LANES-1:0][14:0] scale_magnitude;
  logic [LANES-1:0]       scale_negative;
  logic [7:0]             scale_largest;
  logic                   scale_nonfinite;
  logic [TAG_BITS-1:0]    scale_tag;

  always_ff @(posedge clk) begin
    scale_byte      <= block_scale;
    scale_shift     <= block_shift;
    scale_mantissa  <= block_fraction;
    scale_magnitude <= maximum_magnitude;
    scale_negative  <= maximum_negative;
    scale_largest   <= maximum_largest;
    scale_nonfinite <= maximum_nonfinite;
    scale_tag       <= maximum_tag;
  end

  // ==========================================================================
  // Cycle 8: magnitudes in threshold units, random products
  // ==========================================================================

  // Magnitudes are shifted left by 7 - se, which turns the compare
  // 512 * Y > (256 * g + d * R) * (8 + sm) * 2^(se + 2) into integers.
  // A magnitude never exceeds the midpoint above the block's scale, at most
  // 3 * 31 * 512 after the shift, so 16 bits hold it exactly.
  logic [LANES-1:0][15:0] lane_scaled;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      lane_scaled[t] = {1'b0, scale_magnitude[t]} << scale_shift;
    end
  end

  logic                   round_valid;
  logic [LANES-1:0][15:0] round_magnitude;
  logic [LANES-1:0]       round_negative;
  logic [2:0]             round_mantissa;
  logic [5:0]             round_scale;
  logic [7:0]             round_largest;
  logic                   round_nonfinite;
  logic [TAG_BITS-1:0]    round_tag;

  always_ff @(posedge clk) begin
    round_magnitude <= lane_scaled;
    round_negative  <= scale_negative;
    round_mantissa  <= scale_mantissa;
    round_scale     <= scale_byte;
    round_largest   <= scale_largest;
    round_nonfinite <= scale_nonfinite;
    round_tag       <= scale_tag;
  end

  // ==========================================================================
  // Cycle 9: threshold compares, codes, pack
  // ==========================================================================

  logic [LANES-1:0][6:0][15:0] lane_threshold;
  logic [LANES-1:0][3:0]       lane_code;

  if (GRADIENT) begin : g_stochastic

    // Per-lane random value times the scale mantissa, from the state the
    // block uses. The LFSRs step once for every block, zero blocks included.
    logic [6:1]             reseed_stage;
    logic [LANES-1:0][15:0] lane_state;
    logic [LANES-1:0][11:0] lane_product;
    logic [LANES-1:0][11:0] round_product;

    // Reseed flag, one register per stage up to the rounding stage
    always_ff @(posedge clk) begin
      reseed_stage <= {reseed_stage[5:1], in_reseed};
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      wgu_lfsr #(
        .RESET_STATE (16'h0001 + 16'(l))
      ) u_lfsr (
        .clk     (clk),
        .rst_n   (rst_n),
        .advance (scale_valid),
        .reseed  (reseed_stage[6]),
        .seed    (seeds[16*l +: 16]),
        .current (lane_state[l])
      );

      assign lane_product[l] = 12'(lane_state[l][15:8]) * 12'({1'b1, scale_mantissa});
    end

    always_ff @(posedge clk) begin
      round_product <= lane_product;
    end

    // Threshold k is (g[k] * (8 + sm)) << 8 plus (g[k+1] - g[k]) * R * (8 + sm)
    always_comb begin
      for (int t = 0; t < LANES; t++) begin
        for (int k = 0; k < 7; k++) begin
          lane_threshold[t][k] = ((16'(E2M1_HALF_UNITS[k]) * 16'({1'b1, round_mantissa})) << 8)
                               + 16'(E2M1_HALF_UNITS[k+1] - E2M1_HALF_UNITS[k]) * 16'(round_product[t]);
        end
      end
    end

  end else begin : g_nearest

    // Threshold k is ((g[k] + g[k+1]) * (8 + sm)) << 7, shared by every lane
    logic [6:0][15:0] block_threshold;

    always_comb begin
      for (int k = 0; k < 7; k++) begin
        block_threshold[k] = (16'(E2M1_HALF_UNITS[k] + E2M1_HALF_UNITS[k+1]) * 16'({1'b1, round_mantissa})) << 7;
      end
      for (int t = 0; t < LANES; t++) begin
        lane_threshold[t] = block_threshold;
      end
    end

  end

  for (genvar t = 0; t < LANES; t++) begin : g_round
    wgu_feeder_round #(
      .TIES_TO_EVEN (!GRADIENT)
    ) u_round (
      .magnitude (round_magnitude[t]),
      .negative  (round_negative[t]),
      .threshold (lane_threshold[t]),
      .code      (lane_code[t])
    );
  end

  logic [7:0]  out_largest;
  logic [5:0]  out_scale;
  logic [63:0] out_codes;

  always_ff @(posedge clk) begin
    out_largest <= round_largest;
    out_scale   <= round_scale;
    out_codes   <= lane_code;
    out_tag     <= round_tag;
  end

  assign out_block = {out_largest, 2'b00, out_scale, out_codes};

  // ==========================================================================
  // Valid and event flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid    <= 1'b0;
      align_valid     <= 1'b0;
      half_valid      <= 1'b0;
      transform_valid <= 1'b0;
      maximum_valid   <= 1'b0;
      scale_valid     <= 1'b0;
      round_valid     <= 1'b0;
      out_valid       <= 1'b0;
      nonfinite       <= 1'b0;
    end else begin
      unpack_valid    <= in_valid;
      align_valid     <= unpack_valid;
      half_valid      <= align_valid;
      transform_valid <= half_valid;
      maximum_valid   <= transform_valid;
      scale_valid     <= maximum_valid;
      round_valid     <= scale_valid;
      out_valid       <= round_valid;
      nonfinite       <= round_valid & round_nonfinite;
    end
  end

endmodule
