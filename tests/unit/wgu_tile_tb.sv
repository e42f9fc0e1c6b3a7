// ============================================================================
// wgu_tile_tb.sv : self-checking unit testbench of the tile
// ============================================================================

module wgu_tile_tb #(
  parameter int COLUMNS = wgu_pkg::TILE_COLUMNS,
  parameter int TILE    = 7,
  parameter int SEED    = 1,
  parameter int JOBS    = 40
);

  import wgu_pkg::*;

  // Pin to result shadow: pin register, four column stages, six accumulate
  // stages, then the shadow write
  localparam int LOAD_LATENCY = 12;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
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
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_pending;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  wgu_tile #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_index   (act_index),
    .act_bank    (act_bank),
    .act_first   (act_first),
    .act_last    (act_last),
    .grad_valid  (grad_valid),
    .grad_slot   (grad_slot),
    .grad_bank   (grad_bank),
    .grad_data   (grad_data),
    .res_req     (res_req),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pending (res_pending),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Jobs
  // ==========================================================================

  typedef enum int {
    NORMAL,
    ROUNDING,
    WIDE,
    OVERFLOW,
    UNDERFLOW,
    CANCEL,
    BOUNDARY,
    CARRY,
    ZERO,
    KINDS
  } kind_t;

  // Blocks of this tile's two gradient rows (2 * TILE and 2 * TILE + 1) and
  // of all sixteen channels, by token block
  class tile_job;
    kind_t       kind;
    int          blocks;
    bit          gap_after;
    logic [79:0] act  [];
    logic [79:0] grad [];
    logic [31:0] expected [32];
  endclass

  int errors;
  int checks;
  int saturated_seen;
  int flushed_seen;
  int cancelled_seen;
  int positive_seen;
  int negative_seen;
  int added_seen;
  int boundary_jobs = 0;
  int jobs_made     = 0;
  int smallest_seen;
  int largest_seen;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [79:0] random_block(input kind_t kind);
    logic [79:0] block;
    logic [3:0]  scale_exponent;
    logic [2:0]  scale_mantissa;
    logic [7:0]  exponent;

    for (int t = 0; t < LANES; t++) begin
      block[4*t +: 4] = 4'($urandom);
      if ($urandom % 4 == 0) begin
        block[4*t +: 3] = 3'b000;
      end
    end
    scale_exponent = 4'(random_range(2, 7));
    scale_mantissa = 3'($urandom);
    case (kind)
      NORMAL:    exponent = 8'(random_range(124, 130));
      ROUNDING:  exponent = 8'(random_range(112, 142));
      WIDE:      exponent = 8'($urandom);
      OVERFLOW:  exponent = 8'(random_range(246, 255));
      UNDERFLOW: exponent = 8'(random_range(0, 12));
      default:   exponent = 8'(random_range(120, 134));
    endcase
    if (kind == WIDE) begin
      scale_exponent = 4'($urandom);
    end
    if (kind == ZERO || $urandom % 40 == 0) begin
      block[63:0]    = 64'h0;
      scale_exponent = 4'h0;
      scale_mantissa = 3'h0;
    end
    block[71:64] = {1'b0, scale_exponent, scale_mantissa};
    block[79:72] = exponent;
    return block;
  endfunction

  // Dot product in quarter units, for classifying results only
  function automatic int dot_product(input logic [79:0] act, input logic [79:0] grad);
    int dot;
    dot = 0;
    for (int t = 0; t < LANES; t++) begin
      int term;
      term = int'(E2M1_HALF_UNITS[act[4*t +: 3]]) * int'(E2M1_HALF_UNITS[grad[4*t +: 3]]);
      dot  = (act[4*t+3] ^ grad[4*t+3]) ? dot - term : dot + term;
    end
    return dot;
  endfunction

  function automatic tile_job make_job(input kind_t kind, input int blocks, input bit gap_after);
    tile_job job;
    bit      high;
    high          = boundary_jobs % 2 == 1;
    job           = new();
    if (kind == BOUNDARY) begin
      boundary_jobs++;
    end
    job.kind      = kind;
    job.blocks    = blocks;
    job.gap_after = gap_after;
    job.act       = new[16 * blocks];
    job.grad      = new[2 * blocks];
    for (int k = 0; k < blocks; k++) begin
      for (int j = 0; j < 16; j++) begin
        job.act[16*k + j] = random_block(kind);
      end
      for (int s = 0; s < 2; s++) begin
        job.grad[2*k + s] = random_block(kind);
      end
      // Block values whose leading bit sits at 2^-128 to 2^-125, or at 2^126
      // to 2^128, taking the first gradient row as reference
      if (kind == BOUNDARY) begin
        for (int s = 0; s < 2; s++) begin
          job.grad[2*k + s][79:72] = high ? 8'd247 : 8'd8;
        end
        for (int j = 0; j < 16; j++) begin
          int magnitude;
          int leading;
          int target;
          int exponent;
          logic [79:0] act;
          logic [79:0] grad;
          act       = job.act[16*k + j];
          grad      = job.grad[2*k];
          magnitude = dot_product(act, grad);
          magnitude = (magnitude < 0) ? -magnitude : magnitude;
          magnitude = magnitude * (8 + int'(act[66:64])) * (8 + int'(grad[66:64]));
          leading   = 0;
          for (int b = 0; b < 31; b++) begin
            if (magnitude >= (1 << b)) begin
              leading = b;
            end
          end
          target   = high ? random_range(126, 128) : random_range(-128, -125);
          exponent = target - leading + 276 - int'(act[70:67]) - int'(grad[70:67]) - int'(grad[79:72]);
          exponent = (exponent < 0) ? 0 : (exponent > 255) ? 255 : exponent;
          job.act[16*k + j][79:72] = 8'(exponent);
        end
      end

      // Single-lane blocks of 2^10, then -2^-14, which leaves a significand
      // of all ones, then 2^-15 (a tie, rounded up into the next binade) or
      // 2^-16 or 3 * 2^-16 by channel
      if (kind == CARRY && k < 3) begin
        for (int s = 0; s < 2; s++) begin
          job.grad[2*k + s] = {8'd137, 8'h10, 60'h0, 4'h2};
        end
        for (int j = 0; j < 16; j++) begin
          case (k)
            0:       job.act[16*k + j] = {8'd137, 8'h10, 60'h0, 4'h2};
            1:       job.act[16*k + j] = {8'd113, 8'h10, 60'h0, 4'hA};
            default: job.act[16*k + j] = (j % 3 == 0) ? {8'd112, 8'h10, 60'h0, 4'h2}
                                       : (j % 3 == 1) ? {8'd111, 8'h10, 60'h0, 4'h2}
                                                      : {8'd110, 8'h10, 56'h0, 8'h33};
          endcase
        end
      end

      // Odd token blocks repeat the one before with the gradient signs
      // flipped, so that the sum returns to zero exactly
      if (kind == CANCEL && k % 2 == 1) begin
        for (int j = 0; j < 16; j++) begin
          job.act[16*k + j] = job.act[16*(k-1) + j];
        end
        for (int s = 0; s < 2; s++) begin
          job.grad[2*k + s] = job.grad[2*(k-1) + s] ^ 80'h8888_8888_8888_8888;
        end
      end
    end

    // Reference: one model accumulate per token block
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 16; j++) begin
        logic [31:0] acc;
        acc = 32'h0;
        for (int k = 0; k < blocks; k++) begin
          logic [31:0] next;
          bit          overflow;
          int          dot;
          next = wgu_model_pkg::accumulate(acc, job.act[16*k + j], job.grad[2*k + s], k == 0, overflow);
          dot  = dot_product(job.act[16*k + j], job.grad[2*k + s]);
          if (overflow) begin
            saturated_seen++;
          end
          if (dot != 0 && next == 32'h0 && (k == 0 || acc == 32'h0)) begin
            flushed_seen++;
          end
          if (dot != 0 && next == 32'h0 && k > 0 && acc != 32'h0) begin
            cancelled_seen++;
          end
          if (dot != 0 && next != 32'h0 && acc != 32'h0 && k > 0) begin
            added_seen++;
          end
          acc = next;
        end
        job.expected[16*s + j] = acc;
        if (acc[30:23] == 8'd1) begin
          smallest_seen++;
        end
        if (acc[30:23] == 8'd254 && acc[22:0] != 23'h7F_FFFF) begin
          largest_seen++;
        end
        if (acc[31]) begin
          negative_seen++;
        end else if (acc != 32'h0) begin
          positive_seen++;
        end
      end
    end
    return job;
  endfunction

  // ==========================================================================
  // Feeder model
  // ==========================================================================

  // Gradient block n + 16 issues with activation block n, both sides stall
  // together, and a job's last token block waits for a free result shadow.
  tile_job jobs [$];
  int      gradient_job;
  int      gradient_block;
  int      activation_job;
  int      activation_block;
  bit      second_copy;
  bit      shadow_busy;
  int      gap_cycles;
  int      cycle = 0;

  int      load_cycles    [$];
  tile_job finished_jobs  [$];

  // Drain state
  tile_job draining_job;
  int      requests_left;
  int      request_gap;
  int      expected_due   [$];
  logic [31:0] expected_data [$];
  int      fall_due;
  bit      pending_seen;

  task automatic idle_pins();
    act_valid  = 1'b0;
    act_data   = 80'h0;
    act_index  = 4'h0;
    act_bank   = 1'b0;
    act_first  = 1'b0;
    act_last   = 1'b0;
    grad_valid = 1'b0;
    grad_slot  = 1'b0;
    grad_bank  = 1'b0;
    grad_data  = 80'h0;
  endtask

  function automatic bit gradient_ready();
    if (gradient_job >= jobs.size()) begin
      return 1'b0;
    end
    if (gap_cycles > 0) begin
      return 1'b0;
    end
    if (gradient_job > 0 && jobs[gradient_job - 1].gap_after && activation_job < gradient_job) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit activation_has_block();
    if (activation_job >= jobs.size() || activation_job > gradient_job) begin
      return 1'b0;
    end
    if (activation_job < gradient_job) begin
      return 1'b1;
    end
    return activation_block + 16 <= gradient_block;
  endfunction

  task automatic issue_gradient();
    tile_job job;
    int      row;
    int      k;
    job = jobs[gradient_job];
    row = gradient_block % 16;
    k   = gradient_block / 16;
    if (row / 2 == TILE) begin
      grad_valid = 1'b1;
      grad_slot  = 1'(row % 2);
      grad_bank  = 1'(k % 2);
      grad_data  = job.grad[2*k + row % 2];
    end
    gradient_block++;
    if (gradient_block == 16 * job.blocks) begin
      gradient_job++;
      gradient_block = 0;
      gap_cycles = random_range(0, 3);
    end
  endtask

  task automatic issue_activation(input bit copy);
    tile_job job;
    int      k;
    int      j;
    job = jobs[activation_job];
    k   = activation_block / 16;
    j   = activation_block % 16;
    act_valid = 1'b1;
    act_data  = job.act[activation_block];
    act_index = 4'(j);
    act_bank  = 1'(k % 2);
    act_first = (k == 0);
    act_last  = (k == job.blocks - 1);
    if (j == 0 && k == job.blocks - 1 && !copy) begin
      shadow_busy = 1'b1;
    end
    if (COLUMNS == 2 || copy) begin
      if (j == 15 && k == job.blocks - 1) begin
        load_cycles.push_back(cycle);
        finished_jobs.push_back(job);
      end
      activation_block++;
      if (activation_block == 16 * job.blocks) begin
        activation_job++;
        activation_block = 0;
      end
    end
  endtask

  // One decision per cycle, made at the falling edge for the next rising edge
  task automatic drive_feeder();
    bit act_waits;
    bit act_blocked;

    idle_pins();

    // The second copy of an activation block for one column
    if (second_copy) begin
      if ($urandom % 8 != 0) begin
        issue_activation(1'b1);
        second_copy = 1'b0;
      end
      return;
    end

    if (gap_cycles > 0) begin
      gap_cycles--;
    end

    act_waits   = activation_has_block();
    act_blocked = act_waits && shadow_busy && activation_block == 16 * (jobs[activation_job].blocks - 1);
    if ($urandom % 10 == 0) begin
      return;
    end

    if (gradient_ready() && act_waits) begin
      if (!act_blocked) begin
        issue_gradient();
        issue_activation(1'b0);
        second_copy = (COLUMNS == 1);
      end
    end else if (gradient_ready()) begin
      issue_gradient();
    end else if (act_waits && !act_blocked) begin
      issue_activation(1'b0);
      second_copy = (COLUMNS == 1);
    end
  endtask

  // ==========================================================================
  // Result drain
  // ==========================================================================

  task automatic drive_drain();
    res_req = 1'b0;

    if (draining_job == null && pending_seen && finished_jobs.size() > 0) begin
      draining_job  = finished_jobs.pop_front();
      requests_left = 32;
      request_gap   = random_range(0, 6);
    end

    if (draining_job != null) begin
      if (request_gap > 0) begin
        request_gap--;
        return;
      end
      res_req = 1'b1;
      expected_due.push_back(cycle + TILE_RES_LATENCY);
      expected_data.push_back(draining_job.expected[32 - requests_left]);
      requests_left--;
      request_gap = ($urandom % 3 == 0) ? random_range(0, 3) : 1;
      if (requests_left == 0) begin
        fall_due     = cycle + TILE_RES_LATENCY;
        draining_job = null;
        pending_seen = 1'b0;
        shadow_busy  = 1'b0;
      end
      return;
    end

    // A request while nothing is pending returns nothing
    if (!shadow_busy && !pending_seen && $urandom % 16 == 0) begin
      res_req = 1'b1;
    end
  endtask

  // ==========================================================================
  // Checks at the rising edge
  // ==========================================================================

  bit          checking;
  logic        pending_before = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (checking) begin
      // Known control outputs
      if ($isunknown({res_valid, res_pending, scan_out})) begin
        fail("control output unknown");
      end

      // Results, exactly TILE_RES_LATENCY cycles after their requests
      if (res_valid) begin
        if (expected_due.size() == 0) begin
          fail("res_valid without a request");
        end else begin
          checks++;
          if (expected_due[0] != cycle) begin
            fail($sformatf("result due at cycle %0d", expected_due[0]));
          end
          if (res_data !== expected_data[0]) begin
            fail($sformatf("result %h, expected %h", res_data, expected_data[0]));
          end
          void'(expected_due.pop_front());
          void'(expected_data.pop_front());
        end
      end else if (expected_due.size() > 0 && expected_due[0] <= cycle) begin
        fail("result missing");
        void'(expected_due.pop_front());
        void'(expected_data.pop_front());
      end

      // res_pending rises when the last channel is written to the shadow
      if (res_pending && !pending_before) begin
        checks++;
        if (load_cycles.size() == 0) begin
          fail("res_pending without a finished job");
        end else begin
          if (cycle != load_cycles[0] + LOAD_LATENCY) begin
            fail($sformatf("res_pending rose %0d cycles after the last block", cycle - load_cycles[0]));
          end
          void'(load_cycles.pop_front());
        end
        pending_seen = 1'b1;
      end
      if (!res_pending && pending_before) begin
        checks++;
        if (cycle != fall_due) begin
          fail($sformatf("res_pending fell at cycle %0d, due %0d", cycle, fall_due));
        end
      end
      if (!res_pending && load_cycles.size() > 0 && cycle > load_cycles[0] + LOAD_LATENCY) begin
        fail("res_pending late");
        void'(load_cycles.pop_front());
      end
    end
    pending_before <= checking ? res_pending : 1'b0;
  end

  always @(negedge clk) begin
    if (checking) begin
      drive_feeder();
      drive_drain();
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_tile(input int cycles);
    checking = 1'b0;
    rst_n    = 1'b0;
    idle_pins();
    res_req  = 1'b0;
    repeat (cycles) @(posedge clk);
    jobs.delete();
    load_cycles.delete();
    finished_jobs.delete();
    expected_due.delete();
    expected_data.delete();
    gradient_job     = 0;
    gradient_block   = 0;
    activation_job   = 0;
    activation_block = 0;
    second_copy      = 1'b0;
    shadow_busy      = 1'b0;
    gap_cycles       = 0;
    draining_job     = null;
    requests_left    = 0;
    pending_seen     = 1'b0;
  endtask

  function automatic void add_jobs(input int count, input bit first_is_normal);
    for (int i = 0; i < count; i++) begin
      kind_t kind;
      int    blocks;
      bit    gap_after;
      kind      = kind_t'((jobs_made < 2 * KINDS) ? jobs_made % KINDS : $urandom % KINDS);
      jobs_made++;
      blocks    = 2 * random_range(1, 3);
      gap_after = 1'b0;
      if (first_is_normal && i == 0) begin
        kind = NORMAL;
      end
      case ($urandom % 8)
        0: blocks = 16;
        1: begin
          blocks    = random_range(1, 3);
          gap_after = 1'b1;
        end
        default: ;
      endcase
      if (kind == CANCEL && blocks % 2 == 1) begin
        blocks++;
      end
      if (kind == CARRY) begin
        blocks = 4;
      end
      jobs.push_back(make_job(kind, blocks, gap_after | (blocks % 2 == 1)));
    end
  endfunction

  // Released just after a rising edge, so that the next falling edge drives
  // the first cycle after reset
  task automatic release_reset();
    #1;
    rst_n    = 1'b1;
    checking = 1'b1;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((activation_job < jobs.size() || draining_job != null || finished_jobs.size() > 0
            || expected_due.size() > 0 || res_pending) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("sequence did not finish");
    end
  endtask

  initial begin
    void'($urandom(SEED));
    errors         = 0;
    checks         = 0;
    saturated_seen = 0;
    flushed_seen   = 0;
    cancelled_seen = 0;
    positive_seen  = 0;
    negative_seen  = 0;
    added_seen     = 0;
    smallest_seen  = 0;
    largest_seen   = 0;
    scan_en        = 1'b0;
    scan_in        = 4'h0;
    checking       = 1'b0;

    // Reset, then traffic from the first cycle after it
    @(negedge clk);
    reset_tile(4);
    add_jobs(1, 1'b1);
    release_reset();
    @(negedge clk);
    @(negedge clk);
    if (res_pending !== 1'b0 || res_valid !== 1'b0) begin
      fail("outputs not cleared by reset");
    end
    add_jobs(JOBS / 2, 1'b0);
    wait_idle(200000);

    // Reset in the middle of a job
    add_jobs(3, 1'b0);
    for (int i = 0; i < 100000 && !(activation_job == jobs.size() - 1 && activation_block >= 8); i++) begin
      @(negedge clk);
    end
    reset_tile(random_range(2, 4));
    add_jobs(JOBS - JOBS / 2, 1'b1);
    release_reset();
    @(negedge clk);
    if (res_pending !== 1'b0 || res_valid !== 1'b0 || $isunknown(res_data)) begin
      fail("outputs not cleared by reset in mid-traffic");
    end
    wait_idle(200000);

    repeat (20) @(negedge clk);
    $display("coverage: saturated %0d flushed %0d cancelled %0d added %0d positive %0d negative %0d smallest %0d largest %0d",
             saturated_seen, flushed_seen, cancelled_seen, added_seen, positive_seen, negative_seen,
             smallest_seen, largest_seen);
    if (saturated_seen == 0 || flushed_seen == 0 || cancelled_seen == 0 || added_seen == 0
        || smallest_seen == 0 || largest_seen == 0
        || positive_seen == 0 || negative_seen == 0) begin
      fail("a result class was never exercised");
    end
    if (checks < 32 * JOBS) begin
      fail($sformatf("only %0d checks", checks));
    end
    $display("wgu_tile_tb COLUMNS=%0d TILE=%0d SEED=%0d: %0d checks", COLUMNS, TILE, SEED, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors > 0) begin
      $display("TILE BENCH FAIL");
      $fatal(1, "wgu_tile_tb failed");
    end
    $display("TILE BENCH PASS");
    $finish;
  end

endmodule
