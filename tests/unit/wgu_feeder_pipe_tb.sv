// ============================================================================
// wgu_feeder_pipe_tb.sv : feeder pipelines against the reference model
// ============================================================================

module wgu_feeder_pipe_tb;

  import wgu_model_pkg::*;

  localparam int STAGES   = wgu_pkg::FEEDER_STAGES;
  localparam int TAG_BITS = 16;
  localparam int RANDOM_BLOCKS = 20000;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [255:0]        in_beat = '0;
  logic [15:0]         in_signs = '0;
  logic                in_reseed = 1'b0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [255:0]        seeds = '0;

  always #5 clk = ~clk;

  logic                act_valid;
  logic [79:0]         act_block;
  logic [TAG_BITS-1:0] act_tag;
  logic                act_nonfinite;
  logic                grad_valid;
  logic [79:0]         grad_block;
  logic [TAG_BITS-1:0] grad_tag;
  logic                grad_nonfinite;

  wgu_feeder_pipe #(
    .GRADIENT (1'b0),
    .TAG_BITS (TAG_BITS)
  ) u_act (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_beat   (in_beat),
    .in_signs  (in_signs),
    .in_reseed (in_reseed),
    .in_tag    (in_tag),
    .seeds     (seeds),
    .out_valid (act_valid),
    .out_block (act_block),
    .out_tag   (act_tag),
    .nonfinite (act_nonfinite)
  );

  wgu_feeder_pipe #(
    .GRADIENT (1'b1),
    .TAG_BITS (TAG_BITS)
  ) u_grad (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_beat   (in_beat),
    .in_signs  (in_signs),
    .in_reseed (in_reseed),
    .in_tag    (in_tag),
    .seeds     (seeds),
    .out_valid (grad_valid),
    .out_block (grad_block),
    .out_tag   (grad_tag),
    .nonfinite (grad_nonfinite)
  );

  // ==========================================================================
  // Expected blocks
  // ==========================================================================

  typedef struct {
    logic [79:0]         act;
    logic [79:0]         grad;
    bit                  nonfinite;
    logic [TAG_BITS-1:0] tag;
    longint              cycle;
    bit                  reseed;
  } expect_t;

  expect_t     pending [$];
  logic [15:0] lfsr_model [16];
  longint      cycle = 0;
  int          checked = 0;
  int          errors = 0;
  int          negative_zeros = 0;
  logic [15:0] tag_count = '0;

  // Tie coverage
  int scale_ties = 0;
  int act_ties [7];
  int grad_ties [7];
  int act_tie_targets = 0;
  int grad_tie_targets = 0;
  int unreachable = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void reset_model();
    for (int lane = 0; lane < 16; lane++) begin
      lfsr_model[lane] = 16'h0001 + 16'(lane);
    end
  endfunction

  // Expected values at issue; seeds are held while a reseed block is in flight
  function automatic expect_t predict(logic [255:0] beat, logic [15:0] signs, bit reseed, logic [255:0] seed_bus);
    expect_t     item;
    logic [15:0] state [16];
    logic [15:0] unused [16];
    bit          act_nonfinite_model;
    bit          grad_nonfinite_model;

    for (int lane = 0; lane < 16; lane++) begin
      state[lane]  = reseed ? seed_bus[16*lane +: 16] : lfsr_model[lane];
      unused[lane] = 16'hDEAD;
    end
    item.act  = quantize(beat, signs, 1'b0, unused, act_nonfinite_model);
    item.grad = quantize(beat, signs, 1'b1, state, grad_nonfinite_model);
    if (act_nonfinite_model != grad_nonfinite_model) begin
      $error("model gives two nonfinite flags for one beat");
    end
    item.nonfinite = act_nonfinite_model;
    for (int lane = 0; lane < 16; lane++) begin
      lfsr_model[lane] = lfsr_step(state[lane]);
    end
    return item;
  endfunction

  // ==========================================================================
  // Checker
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (act_valid !== grad_valid) begin
        $error("valid differs between the pipes at cycle %0d", cycle);
        errors++;
      end
      if (!act_valid && (act_nonfinite !== 1'b0 || grad_nonfinite !== 1'b0)) begin
        $error("nonfinite raised without a block at cycle %0d", cycle);
        errors++;
      end
      if (act_valid === 1'b1) begin
        if (pending.size() == 0) begin
          $error("block out with none expected at cycle %0d", cycle);
          errors++;
        end else begin
          expect_t item;
          item = pending.pop_front();
          if (cycle - item.cycle != STAGES) begin
            $error("tag %0d latency %0d, expected %0d", item.tag, cycle - item.cycle, STAGES);
            errors++;
          end
          if (act_tag !== item.tag || grad_tag !== item.tag) begin
            $error("tag %h/%h, expected %h", act_tag, grad_tag, item.tag);
            errors++;
          end
          if (act_block !== item.act) begin
            $error("tag %0d activation block %h, model %h", item.tag, act_block, item.act);
            errors++;
          end
          if (grad_block !== item.grad) begin
            $error("tag %0d gradient block %h, model %h", item.tag, grad_block, item.grad);
            errors++;
          end
          if (act_nonfinite !== item.nonfinite || grad_nonfinite !== item.nonfinite) begin
            $error("tag %0d nonfinite %b/%b, model %b", item.tag, act_nonfinite, grad_nonfinite, item.nonfinite);
            errors++;
          end
          for (int t = 0; t < 16; t++) begin
            if (act_block[4*t +: 4] === 4'b1000 || grad_block[4*t +: 4] === 4'b1000) begin
              negative_zeros++;
            end
          end
          checked++;
        end
      end
    end
  end

  // Seeds may change only while no reseed block is in flight
  function automatic int reseeds_in_flight();
    int count;
    count = 0;
    foreach (pending[i]) begin
      if (pending[i].reseed) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      in_valid  = 1'b0;
      in_reseed = 1'b0;
      in_beat   = {8{$urandom}};
    end
  endtask

  // One block in the next cycle, with a random gap before it
  task automatic issue(logic [255:0] beat, logic [15:0] signs, bit reseed, logic [255:0] seed_bus, int gap_percent);
    expect_t item;
    while ($urandom_range(99) < gap_percent) begin
      idle(1);
    end
    if (reseed) begin
      while (reseeds_in_flight() != 0) begin
        idle(1);
      end
    end
    @(negedge clk);
    if (reseed || reseeds_in_flight() == 0) begin
      seeds = seed_bus;
    end
    item          = predict(beat, signs, reseed, seeds);
    item.tag      = tag_count;
    item.cycle    = cycle;
    item.reseed   = reseed;
    in_valid      = 1'b1;
    in_beat       = beat;
    in_signs      = signs;
    in_reseed     = reseed;
    in_tag        = tag_count;
    pending.push_back(item);
    tag_count++;
  endtask

  // ==========================================================================
  // Block builders
  // ==========================================================================

  function automatic logic [15:0] bf16(bit negative, int exponent, int fraction);
    return {negative, 8'(exponent), 7'(fraction)};
  endfunction

  // Lane whose aligned magnitude is exactly x against block exponent top.
  // Representable x: below 256 any, then even, multiple of 4, multiple of 8.
  function automatic bit aligned_lane(int x, int top, bit negative, output logic [15:0] lane);
    lane = 16'h0000;
    if (x == 0) begin
      lane = {negative, 15'h0000};
      return 1'b1;
    end
    for (int shift = 0; shift <= 10; shift++) begin
      int significand;
      if (x < (2048 >> shift) && x >= (1024 >> shift)) begin
        significand = (x << shift) / 8;
        if (((significand * 8) >> shift) != x || significand < 128 || significand > 255 || top - shift < 1) begin
          return 1'b0;
        end
        lane = bf16(negative, top - shift, significand - 128);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // All lanes positive with aligned magnitudes summing to target, so M = target
  function automatic bit sum_block(int target, int top, output logic [255:0] beat);
    int remaining;
    int lane;
    int part;
    logic [15:0] word;
    beat      = '0;
    remaining = target;
    lane      = 0;
    part      = (remaining >= 2040) ? 2040 : (remaining & ~7);
    if (part < 1024) begin
      return 1'b0;
    end
    while (remaining > 0) begin
      if (lane >= 16) begin
        return 1'b0;
      end
      if (lane > 0) begin
        part = (remaining >= 2040) ? 2040 : ((remaining & ~7) != 0 ? (remaining & ~7) : remaining);
      end
      if (!aligned_lane(part, top, 1'b0, word)) begin
        return 1'b0;
      end
      beat[16*lane +: 16] = word;
      remaining = remaining - part;
      lane++;
    end
    return 1'b1;
  endfunction

  // Transform results of M on 16/n lanes and `other` on 16/n lanes, zero elsewhere.
  // Lanes 16/n apart hold (M +- other) / n, with the signs of Hadamard row 1.
  function automatic bit two_level_block(int maximum, int other, int n, int top, output logic [255:0] beat);
    int spacing;
    logic [15:0] word;
    beat    = '0;
    spacing = 16 / n;
    if ((maximum + other) % n != 0 || (maximum - other) % n != 0) begin
      return 1'b0;
    end
    if ((maximum + other) / n < 1024 || (maximum + other) / n > 2040) begin
      return 1'b0;
    end
    for (int i = 0; i < n; i++) begin
      int value;
      value = (i % 2 == 0) ? (maximum + other) / n : (maximum - other) / n;
      if (!aligned_lane(value < 0 ? -value : value, top, value < 0, word)) begin
        return 1'b0;
      end
      beat[16*i*spacing +: 16] = word;
    end
    return 1'b1;
  endfunction

  // Transform results of M on every lane group but the last, which holds
  // `other`. Lane 0 holds ((n - 1) M + other) / n and the rest +-(M - other) / n.
  function automatic bit one_low_block(int maximum, int other, int n, int top, output logic [255:0] beat);
    int spacing;
    logic [15:0] word;
    beat    = '0;
    spacing = 16 / n;
    if (((n - 1) * maximum + other) % n != 0 || (maximum - other) % n != 0) begin
      return 1'b0;
    end
    if (((n - 1) * maximum + other) / n < 1024 || ((n - 1) * maximum + other) / n > 2040) begin
      return 1'b0;
    end
    if (!aligned_lane(((n - 1) * maximum + other) / n, top, 1'b0, word)) begin
      return 1'b0;
    end
    beat[0 +: 16] = word;
    for (int i = 1; i < n; i++) begin
      if (!aligned_lane((maximum - other) / n, top, (^(4'(i) & 4'(n - 1))) == 1'b0, word)) begin
        return 1'b0;
      end
      beat[16*i*spacing +: 16] = word;
    end
    return 1'b1;
  endfunction

  // Coverage only: whether some lane's transform result has this magnitude
  function automatic bit has_magnitude(logic [255:0] beat_in, int wanted);
    int value [16];
    int top;
    top = 0;
    for (int t = 0; t < 16; t++) begin
      if (beat_in[16*t+7 +: 8] != 8'hFF && int'(beat_in[16*t+7 +: 8]) > top) begin
        top = int'(beat_in[16*t+7 +: 8]);
      end
    end
    for (int t = 0; t < 16; t++) begin
      int exponent;
      exponent = int'(beat_in[16*t+7 +: 8]);
      value[t] = 0;
      if (exponent != 0 && exponent != 255 && top - exponent < 11) begin
        value[t] = (int'({1'b1, beat_in[16*t +: 7]}) * 8) >> (top - exponent);
        if (beat_in[16*t+15]) begin
          value[t] = -value[t];
        end
      end
    end
    for (int distance = 8; distance >= 1; distance = distance / 2) begin
      for (int a = 0; a < 16; a++) begin
        if ((a & distance) == 0) begin
          int sum;
          sum                 = value[a] + value[a + distance];
          value[a + distance] = value[a] - value[a + distance];
          value[a]            = sum;
        end
      end
    end
    for (int t = 0; t < 16; t++) begin
      if (value[t] == wanted || value[t] == -wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int midpoint(int k);
    return (3 * (2 * (8 + k % 8) + 1)) << (k / 8 + 4);
  endfunction

  // First maximum in [low, high] that fits either block for this other value
  function automatic bit find_two_level(int low, int high, int other, int top, output logic [255:0] beat);
    for (int maximum = low; maximum <= high; maximum++) begin
      for (int n = 2; n <= 16; n = n * 2) begin
        if (maximum >= other && two_level_block(maximum, other, n, top, beat)) begin
          return 1'b1;
        end
        if (maximum >= other && one_low_block(maximum, other, n, top, beat)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] random_beat(int spread, int special_percent);
    logic [255:0] beat;
    int top;
    top = $urandom_range(254, 1);
    for (int t = 0; t < 16; t++) begin
      int exponent;
      exponent = top - $urandom_range(spread);
      if (exponent < 0) begin
        exponent = 0;
      end
      if ($urandom_range(99) < special_percent) begin
        case ($urandom_range(3))
          0: exponent = 0;
          1: exponent = 255;
          2: exponent = 1;
          default: exponent = 254;
        endcase
      end
      beat[16*t +: 16] = bf16($urandom_range(1), exponent, $urandom_range(127));
    end
    return beat;
  endfunction

  function automatic logic [255:0] random_seeds();
    logic [255:0] bus;
    for (int lane = 0; lane < 16; lane++) begin
      bus[16*lane +: 16] = 16'($urandom);
    end
    return bus;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [255:0] beat;
  logic [255:0] seed_bus;

  initial begin
    reset_model();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Worked scales: M = 1024 gives 0x13, all lanes of 2040 give M = 32640
    issue({240'h0, bf16(1'b0, 127, 0)}, 16'h0000, 1'b0, seeds, 0);
    issue({16{bf16(1'b0, 200, 127)}}, 16'h0000, 1'b0, seeds, 0);

    // Zero blocks: all zero, subnormals, negative zeros, all nonfinite
    issue('0, 16'h0000, 1'b0, seeds, 0);
    issue({16{16'h0055}}, 16'hA5A5, 1'b0, seeds, 0);
    issue({16{16'h8000}}, 16'hFFFF, 1'b0, seeds, 0);
    issue({16{16'h7F80}}, 16'h0000, 1'b0, seeds, 0);
    issue({16{16'hFFC1}}, 16'h1234, 1'b0, seeds, 0);

    // One nonzero lane at every position, and with a nonfinite neighbour
    for (int t = 0; t < 16; t++) begin
      beat = '0;
      beat[16*t +: 16] = bf16($urandom_range(1), $urandom_range(254, 1), $urandom_range(127));
      issue(beat, 16'($urandom), 1'b0, seeds, 0);
      beat[16*((t + 5) % 16) +: 16] = 16'h7F80;
      issue(beat, 16'($urandom), 1'b0, seeds, 30);
    end

    // Smallest maximum: one lane of 1.0, the rest truncated away or cancelled
    beat = '0;
    beat[0 +: 16] = bf16(1'b0, 127, 0);
    for (int t = 1; t < 16; t++) begin
      beat[16*t +: 16] = bf16($urandom_range(1), 127 - 11 - $urandom_range(20), $urandom_range(127));
    end
    issue(beat, 16'h0000, 1'b0, seeds, 0);
    beat = '0;
    beat[0 +: 16]  = bf16(1'b0, 126, 0);
    beat[16 +: 16] = bf16(1'b0, 126, 0);
    beat[32 +: 16] = bf16(1'b0, 126, 0);
    beat[48 +: 16] = bf16(1'b1, 126, 0);
    issue(beat, 16'h0000, 1'b0, seeds, 0);
    issue(beat, 16'h0008, 1'b0, seeds, 0);

    // Exponent extremes: 1 and 254 alone and together
    issue({16{bf16(1'b0, 1, 0)}}, 16'h0F0F, 1'b0, seeds, 0);
    issue({16{bf16(1'b1, 254, 127)}}, 16'h0000, 1'b0, seeds, 0);
    issue({16{bf16(1'b1, 254, 127)}}, 16'hFFFF, 1'b0, seeds, 0);
    issue({8{bf16(1'b0, 254, 3), bf16(1'b1, 1, 100)}}, 16'h3C3C, 1'b0, seeds, 0);
    issue({{15{bf16(1'b0, 1, 127)}}, bf16(1'b0, 2, 0)}, 16'h0000, 1'b0, seeds, 0);
    issue({{15{bf16(1'b0, 243, 127)}}, bf16(1'b0, 254, 0)}, 16'h0000, 1'b0, seeds, 0);

    // Largest magnitudes with every sign vector of one Hadamard row
    for (int row = 0; row < 16; row++) begin
      logic [15:0] signs;
      for (int t = 0; t < 16; t++) begin
        signs[t] = ^(4'(row) & 4'(t));
      end
      issue({16{bf16(1'b0, 254, 127)}}, signs, 1'b0, seeds, 0);
    end

    // E4M3 ties: M on every midpoint and either side of it
    for (int k = 3; k <= 42; k++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        if (sum_block(midpoint(k) + offset, $urandom_range(254, 12), beat)) begin
          issue(beat, 16'h0000, 1'b0, seeds, 20);
          if (offset == 0) begin
            scale_ties++;
          end
        end else begin
          unreachable++;
        end
      end
    end

    // E2M1 ties of both kinds in every scale
    for (int index = 3; index <= 43; index++) begin
      int low;
      int high;
      int mantissa;
      int exponent;
      low      = (index == 3) ? 1024 : midpoint(index - 1) + ((index - 1) % 2 == 0 ? 1 : 0);
      high     = midpoint(index) - ((index % 2 == 0) ? 0 : 1);
      mantissa = 8 + index % 8;
      exponent = 2 + index / 8;
      for (int k = 0; k < 7; k++) begin
        int other;
        int random_value;
        int step;

        // Activation: 4Y = mid4[k] * S_u
        other = MIDPOINT_QTR[k] * mantissa << exponent;
        act_tie_targets++;
        if (find_two_level(low, high, other, $urandom_range(254, 12), beat)) begin
          issue(beat, 16'h0000, 1'b0, seeds, 10);
          if (has_magnitude(beat, other) && 4 * other == MIDPOINT_QTR[k] * scale_units(model_scale(beat))) begin
            act_ties[k]++;
          end
        end

        // Gradient: 512Y = (256 g[k] + d[k] R) * S_u, R with enough trailing zeros
        grad_tie_targets++;
        step = 1 << (7 - exponent);
        for (int attempt = 0; attempt < 16; attempt++) begin
          random_value = ($urandom_range(255) / step) * step;
          other        = ((256 * GRID_HALF[k] + STEP_HALF[k] * random_value) * mantissa) >> (7 - exponent);
          if (find_two_level(low, high, other, $urandom_range(254, 12), beat)) begin
            seed_bus = random_seeds();
            for (int lane = 0; lane < 16; lane++) begin
              seed_bus[16*lane+8 +: 8] = 8'(random_value);
            end
            issue(beat, 16'h0000, 1'b1, seed_bus, 10);
            if (has_magnitude(beat, other) && 512 * other == (256 * GRID_HALF[k] + STEP_HALF[k] * random_value) * scale_units(model_scale(beat))) begin
              grad_ties[k]++;
            end
            break;
          end
        end
      end
    end

    // Random blocks with stalls, reseeds and seed changes
    for (int i = 0; i < RANDOM_BLOCKS; i++) begin
      int kind;
      kind = $urandom_range(99);
      if (kind < 10) begin
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else if (kind < 40) begin
        beat = random_beat($urandom_range(3), 2);
      end else begin
        beat = random_beat($urandom_range(14), 5);
      end
      issue(beat, 16'($urandom), $urandom_range(99) < 5, random_seeds(), 30);
    end

    // Core reset in mid-traffic, then a block in the first cycle after it
    for (int i = 0; i < 5; i++) begin
      issue(random_beat(6, 5), 16'($urandom), 1'b0, seeds, 0);
    end
    @(negedge clk);
    in_valid = 1'b0;
    rst_n    = 1'b0;
    pending.delete();
    reset_model();
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      issue(random_beat(6, 5), 16'($urandom), i == 20, random_seeds(), 0);
    end
    idle(STAGES + 4);

    // Summary
    if (pending.size() != 0) begin
      $error("%0d blocks never came out", pending.size());
      errors++;
    end
    $display("FEEDER checked %0d blocks, %0d errors", checked, errors);
    $display("FEEDER negative zero codes %0d", negative_zeros);
    $display("FEEDER ties: scale %0d of 40, unreachable scale targets %0d", scale_ties, unreachable);
    $display("FEEDER ties: %0d activation and %0d gradient threshold targets", act_tie_targets, grad_tie_targets);
    for (int k = 0; k < 7; k++) begin
      $display("FEEDER ties: threshold %0d activation %0d gradient %0d", k, act_ties[k], grad_ties[k]);
      if (act_ties[k] == 0 || grad_ties[k] == 0) begin
        $error("no tie hit at threshold %0d", k);
        errors++;
      end
    end
    if (scale_ties != 40 || checked < RANDOM_BLOCKS || negative_zeros != 0) begin
      $error("coverage short");
      errors++;
    end
    if (errors != 0) begin
      $display("FEEDER FAIL");
      $fatal(1, "wgu_feeder_pipe_tb: %0d errors", errors);
    end
    $display("FEEDER PASS");
    $finish;
  end

  // Scale byte that the model gives a beat, for tie coverage
  function automatic logic [7:0] model_scale(logic [255:0] beat_in);
    logic [15:0] unused [16];
    logic [79:0] block;
    bit          flag;
    for (int lane = 0; lane < 16; lane++) begin
      unused[lane] = '0;
    end
    block = quantize(beat_in, 16'h0000, 1'b0, unused, flag);
    return block[71:64];
  endfunction

endmodule
