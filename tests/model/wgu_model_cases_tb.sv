// ============================================================================
// wgu_model_cases_tb.sv : reference model against hand-worked cases
// ============================================================================

module wgu_model_cases_tb;

  import wgu_model_pkg::*;

  string case_dir;
  string case_files [6] = '{"lfsr.txt", "scale.txt", "quantize.txt",
                            "accumulate.txt", "result_order.txt", "job.txt"};
  int    passed;
  int    failed;

  // ==========================================================================
  // Parsing
  // ==========================================================================

  function automatic void split(input string line, ref string tokens [$]);
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      // Whitespace by code, because "\r" is not read as an escape by every simulator
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (token.len() > 0) begin
          tokens.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0) begin
      tokens.push_back(token);
    end
  endfunction

  // Hex with '_' and ':' as separators
  function automatic bit parse_hex(input string text, output logic [255:0] value);
    int digits;
    value  = '0;
    digits = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      int  digit;
      c = text.getc(i);
      if (c == "_" || c == ":") begin
        continue;
      end
      if (c >= "0" && c <= "9") begin
        digit = int'(c) - int'("0");
      end else if (c >= "a" && c <= "f") begin
        digit = int'(c) - int'("a") + 10;
      end else if (c >= "A" && c <= "F") begin
        digit = int'(c) - int'("A") + 10;
      end else begin
        return 1'b0;
      end
      value = (value << 4) | 256'(digit);
      digits++;
    end
    return digits > 0 && digits <= 64;
  endfunction

  function automatic bit parse_int(input string text, output int value);
    value = 0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (c < "0" || c > "9") begin
        return 1'b0;
      end
      value = 10 * value + int'(c) - int'("0");
    end
    return 1'b1;
  endfunction

  function automatic bit parse_bit(input string text, output bit value);
    value = (text == "1");
    return text == "0" || text == "1";
  endfunction

  // Comma list of 16-bit lanes from lane 0, or *XXXX for every lane
  function automatic bit parse_lanes(input string text, output logic [15:0] lanes [16]);
    logic [255:0] value;
    string        item;
    int           lane;
    for (int l = 0; l < 16; l++) begin
      lanes[l] = '0;
    end
    if (text.len() > 1 && text.getc(0) == "*") begin
      if (!parse_hex(text.substr(1, text.len() - 1), value) || value > 256'hFFFF) begin
        return 1'b0;
      end
      for (int l = 0; l < 16; l++) begin
        lanes[l] = value[15:0];
      end
      return 1'b1;
    end
    lane = 0;
    item = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (lane >= 16 || !parse_hex(item, value) || value > 256'hFFFF) begin
          return 1'b0;
        end
        lanes[lane] = value[15:0];
        lane++;
        item = "";
      end else begin
        item = {item, string'(text.getc(i))};
      end
    end
    return 1'b1;
  endfunction

  function automatic bit parse_beat(input string text, output logic [255:0] beat);
    logic [15:0] lanes [16];
    beat = '0;
    if (!parse_lanes(text, lanes)) begin
      return 1'b0;
    end
    for (int l = 0; l < 16; l++) begin
      beat[16*l +: 16] = lanes[l];
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void report(input string where, input bit ok, input string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH %s: %s", where, detail);
    end
  endfunction

  function automatic bit check_line(input string where, input string tokens [$]);
    string       kind;
    logic [255:0] value;
    logic [255:0] expect_value;
    kind = tokens[0];

    // LFSR step
    if (kind == "lfsr" && tokens.size() == 3) begin
      logic [15:0] next;
      if (!parse_hex(tokens[1], value) || !parse_hex(tokens[2], expect_value)) return 1'b0;
      next = lfsr_step(value[15:0]);
      report(where, next === expect_value[15:0],
             $sformatf("lfsr_step(%h) = %h, expected %h", value[15:0], next, expect_value[15:0]));
      return 1'b1;
    end

    // LFSR reset value
    if (kind == "reset" && tokens.size() == 3) begin
      wgu_model model;
      int       lane;
      if (!parse_int(tokens[1], lane) || lane > 15 || !parse_hex(tokens[2], expect_value)) return 1'b0;
      model = new();
      model.lfsr[lane] = 16'hDEAD;
      model.reset();
      report(where, model.lfsr[lane] === expect_value[15:0],
             $sformatf("lane %0d resets to %h, expected %h", lane, model.lfsr[lane], expect_value[15:0]));
      return 1'b1;
    end

    // Block scale
    if (kind == "scale" && tokens.size() == 3) begin
      int         maximum;
      logic [7:0] scale;
      if (!parse_int(tokens[1], maximum) || !parse_hex(tokens[2], expect_value)) return 1'b0;
      scale = block_scale(maximum);
      report(where, scale === expect_value[7:0],
             $sformatf("scale of M = %0d is %h, expected %h", maximum, scale, expect_value[7:0]));
      return 1'b1;
    end

    // One block
    if (kind == "quant" && tokens.size() == 7) begin
      bit           gradient;
      logic [15:0]  states [16];
      logic [255:0] beat;
      logic [79:0]  block;
      bit           nonfinite;
      bit           expect_nonfinite;
      if (tokens[1] == "act") gradient = 1'b0;
      else if (tokens[1] == "grad") gradient = 1'b1;
      else return 1'b0;
      if (!parse_hex(tokens[2], value) || !parse_lanes(tokens[3], states) || !parse_beat(tokens[4], beat)
          || !parse_hex(tokens[5], expect_value) || !parse_bit(tokens[6], expect_nonfinite)) return 1'b0;
      block = quantize(beat, value[15:0], gradient, states, nonfinite);
      report(where, block === expect_value[79:0] && nonfinite == expect_nonfinite,
             $sformatf("block %h nonfinite %0d, expected %h %0d",
                       block, nonfinite, expect_value[79:0], expect_nonfinite));
      return 1'b1;
    end

    // One accumulate
    if (kind == "accum" && tokens.size() == 7) begin
      logic [255:0] acc;
      logic [255:0] act;
      logic [255:0] grad;
      bit           first;
      bit           overflow;
      bit           expect_overflow;
      logic [31:0]  result;
      if (!parse_hex(tokens[1], acc) || !parse_hex(tokens[2], act) || !parse_hex(tokens[3], grad)
          || !parse_bit(tokens[4], first) || !parse_hex(tokens[5], expect_value)
          || !parse_bit(tokens[6], expect_overflow)) return 1'b0;
      result = accumulate(acc[31:0], act[79:0], grad[79:0], first, overflow);
      report(where, result === expect_value[31:0] && overflow == expect_overflow,
             $sformatf("acc %h overflow %0d, expected %h %0d",
                       result, overflow, expect_value[31:0], expect_overflow));
      return 1'b1;
    end

    // Result beat
    if (kind == "beat" && tokens.size() == 3) begin
      int           beat_index;
      logic [31:0]  dw [16][16];
      logic [127:0] data;
      if (!parse_int(tokens[1], beat_index) || beat_index > 63 || !parse_hex(tokens[2], expect_value)) return 1'b0;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          dw[i][j] = 32'(256 * i + j);
        end
      end
      data = result_beat(dw, beat_index);
      report(where, data === expect_value[127:0],
             $sformatf("beat %0d is %h, expected %h", beat_index, data, expect_value[127:0]));
      return 1'b1;
    end

    // Whole job
    if (kind == "job" && tokens.size() == 10) begin
      int           passes;
      bit           reseed;
      logic [15:0]  seeds [16];
      logic [255:0] act_beat;
      logic [255:0] grad_beat;
      logic [255:0] act [$];
      logic [255:0] grad [$];
      logic [31:0]  dw [16][16];
      bit           nonfinite;
      bit           overflow;
      bit           expect_nonfinite;
      bit           expect_overflow;
      int           wrong;
      wgu_model     model;
      if (!parse_int(tokens[1], passes) || passes < 1 || !parse_bit(tokens[2], reseed)
          || !parse_hex(tokens[3], value) || !parse_lanes(tokens[4], seeds)
          || !parse_beat(tokens[5], act_beat) || !parse_beat(tokens[6], grad_beat)
          || !parse_hex(tokens[7], expect_value) || !parse_bit(tokens[8], expect_nonfinite)
          || !parse_bit(tokens[9], expect_overflow)) return 1'b0;
      for (int n = 0; n < 256 * passes; n++) begin
        act.push_back(act_beat);
        grad.push_back(grad_beat);
      end
      model = new();
      model.run_job(act, grad, value[15:0], passes, reseed, seeds, dw, nonfinite, overflow);
      wrong = 0;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (dw[i][j] !== expect_value[31:0]) begin
            if (wrong == 0) $display("  dW[%0d][%0d] = %h", i, j, dw[i][j]);
            wrong++;
          end
        end
      end
      report(where, wrong == 0 && nonfinite == expect_nonfinite && overflow == expect_overflow,
             $sformatf("%0d of 256 dW differ from %h, nonfinite %0d overflow %0d, expected %0d %0d",
                       wrong, expect_value[31:0], nonfinite, overflow, expect_nonfinite, expect_overflow));
      return 1'b1;
    end

    return 1'b0;
  endfunction

  // ==========================================================================
  // Run every file
  // ==========================================================================

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end

    foreach (case_files[f]) begin
      int    handle;
      int    line_number;
      int    cases_in_file;
      string path;
      string line;
      string tokens [$];

      path   = {case_dir, "/", case_files[f]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("MISMATCH %s: cannot open", path);
        failed++;
        continue;
      end

      line_number   = 0;
      cases_in_file = 0;
      while ($fgets(line, handle) > 0) begin
        string where;
        line_number++;
        split(line, tokens);
        if (tokens.size() == 0 || tokens[0].getc(0) == "#") begin
          continue;
        end
        where = $sformatf("%s:%0d", path, line_number);
        if (check_line(where, tokens)) begin
          cases_in_file++;
        end else begin
          $display("MISMATCH %s: line not understood", where);
          failed++;
        end
      end
      $fclose(handle);

      // An empty file is a failure, never a pass
      if (cases_in_file == 0) begin
        $display("MISMATCH %s: no cases", path);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("MODEL CASES PASS");
      $finish;
    end else begin
      $display("MODEL CASES FAIL");
      $fatal(1, "reference model cases failed");
    end
  end

endmodule
