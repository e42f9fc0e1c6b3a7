// ============================================================================
// wgu_tile_column.sv : block dot product of one tile column
// ============================================================================

module wgu_tile_column #(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [79:0]         act_block,
  input  logic [79:0]         grad_block,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                out_negative,
  output logic [18:0]         out_magnitude,
  output logic signed [9:0]   out_exponent
);

  import wgu_pkg::*;

  // --------------------------------------------------------------------------
  // Lane products and block exponent (stage 1)
  // --------------------------------------------------------------------------

  logic [7:0]        product  [LANES];
  logic [LANES-1:0]  negative;
  logic [7:0]        scale_product;
  logic signed [9:0] exponent;

  for (genvar t = 0; t < LANES; t++) begin : lane
    logic [3:0] act_code;
    logic [3:0] grad_code;

    assign act_code    = act_block[CODE_LSB + 4 * t +: 4];
    assign grad_code   = grad_block[CODE_LSB + 4 * t +: 4];
    assign product[t]  = E2M1_HALF_UNITS[act_code[2:0]] * E2M1_HALF_UNITS[grad_code[2:0]];
    assign negative[t] = act_code[3] ^ grad_code[3];
  end

  assign scale_product = {4'b1, act_block[SCALE_LSB +: 3]} * {4'b1, grad_block[SCALE_LSB +: 3]};

  // Block exponent relative to one quarter unit: 2 * 10 for the scales, 2 * 127
  // for the block exponents and 2 for the quarter units
  assign exponent = $signed({6'b0, act_block[SCALE_LSB + 3 +: 4]})
                  + $signed({6'b0, grad_block[SCALE_LSB + 3 +: 4]})
                  + $signed({2'b0, act_block[EXP_LSB +: 8]})
                  + $signed({2'b0, grad_block[EXP_LSB +: 8]})
                  - 10'sd276;

  logic                stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [7:0]          stage1_product [LANES];
  logic [LANES-1:0]    stage1_negative;
  logic [7:0]          stage1_scale_product;
  logic signed [9:0]   stage1_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag           <= in_tag;
    stage1_product       <= product;
    stage1_negative      <= negative;
    stage1_scale_product <= scale_product;
    stage1_exponent      <= exponent;
  end

  // --------------------------------------------------------------------------
  // Compressor tree (stage 2)
  // --------------------------------------------------------------------------

  // A negative product enters the tree as its ones' complement with the sign
  // bit inverted, plus one increment bit. The inverted sign bits add 16 * 256
  // too much, which is taken off after the tree by flipping bit 12 of the sum.
  logic [8:0]  term [LANES];
  logic [12:0] sum_row;
  logic [12:0] carry_row;

  for (genvar t = 0; t < LANES; t++) begin : lane_term
    assign term[t] = {~stage1_negative[t], stage1_product[t] ^ {8{stage1_negative[t]}}};
  end

  wgu_csa_tree u_tree (
    .term      (term),
    .increment (stage1_negative),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  logic                stage2_valid;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [12:0]         stage2_sum_row;
  logic [12:0]         stage2_carry_row;
  logic [7:0]          stage2_scale_product;
  logic signed [9:0]   stage2_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag           <= stage1_tag;
    stage2_sum_row       <= sum_row;
    stage2_carry_row     <= carry_row;
    stage2_scale_product <= stage1_scale_product;
    stage2_exponent      <= stage1_exponent;
  end

  // --------------------------------------------------------------------------
  // Carry-propagate adder and magnitude (stage 3)
  // --------------------------------------------------------------------------

  logic [12:0] column_sum;
  logic [12:0] dot_product;
  logic [11:0] dot_magnitude;

  assign column_sum    = stage2_sum_row + stage2_carry_row;
  assign dot_product   = column_sum ^ 13'h1000;
  assign dot_magnitude = dot_product[12] ? 12'(-dot_product) : dot_product[11:0];

  logic                stage3_valid;
  logic [TAG_BITS-1:0] stage3_tag;
  logic                stage3_negative;
  logic [11:0]         stage3_magnitude;
  logic [7:0]          stage3_scale_product;
  logic signed [9:0]   stage3_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_tag           <= stage2_tag;
    stage3_negative      <= dot_product[12];
    stage3_magnitude     <= dot_magnitude;
    stage3_scale_product <= stage2_scale_product;
    stage3_exponent      <= stage2_exponent;
  end

  // --------------------------------------------------------------------------
  // Scale product (stage 4)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag       <= stage3_tag;
    out_negative  <= stage3_negative;
    out_magnitude <= 19'(stage3_magnitude * stage3_scale_product);
    out_exponent  <= stage3_exponent;
  end

endmodule
