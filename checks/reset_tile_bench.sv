// ============================================================================
// reset_tile_bench.sv : tile outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tile_bench;

  localparam real CLK_PERIOD   = 0.941;
  localparam int  RESET_CYCLES = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        act_valid = 1'b0;
  logic [3:0]  act_index = '0;
  logic        act_first = 1'b0;
  logic        act_last = 1'b0;
  logic        grad_valid = 1'b0;
  logic        grad_slot = 1'b0;
  logic        res_req = 1'b0;

  wire         res_valid;
  wire [31:0]  res_data;
  wire         res_pending;
  wire [3:0]   scan_out;

  bit          check = 1'b0;
  int          misses = 0;
  int          checked = 0;
  int          results = 0;

  wgu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_data    (80'd0),
    .act_index   (act_index),
    .act_bank    (1'b0),
    .act_first   (act_first),
    .act_last    (act_last),
    .grad_valid  (grad_valid),
    .grad_slot   (grad_slot),
    .grad_bank   (1'b0),
    .grad_data   (80'd0),
    .res_req     (res_req),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pending (res_pending),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Outputs sampled ahead of every clk edge
  // ==========================================================================
  task automatic expect_known(input string name, input logic [31:0] value);
    checked++;
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 20)
        $display("%t  %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (check) begin
      expect_known("res_valid", res_valid);
      expect_known("res_pending", res_pending);
      if (res_valid === 1'b1) begin
        results++;
        expect_known("res_data", res_data);
      end
    end
  end

  task automatic cycle;
    @(posedge clk);
    #0.1;
  endtask

  // Requests without a pending job return nothing. A job of one token block
  // of zero blocks fills the shadow and drains through the requests.
  task automatic traffic;
    repeat (4) begin
      res_req = 1'b1;
      cycle();
      res_req = 1'b0;
      cycle();
    end
    for (int slot = 0; slot < 2; slot++) begin
      grad_valid = 1'b1;
      grad_slot  = slot[0];
      cycle();
    end
    grad_valid = 1'b0;
    repeat (16) cycle();
    for (int channel = 0; channel < 16; channel++) begin
      act_valid = 1'b1;
      act_index = channel[3:0];
      act_first = 1'b1;
      act_last  = 1'b1;
      cycle();
    end
    act_valid = 1'b0;
    act_first = 1'b0;
    act_last  = 1'b0;
    repeat (48) cycle();
    repeat (32) begin
      res_req = 1'b1;
      cycle();
      res_req = 1'b0;
      cycle();
    end
    repeat (8) cycle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    check = 1'b1;
    rst_n = 1'b1;
    traffic();

    // reset in the middle of a job
    grad_valid = 1'b1;
    act_valid  = 1'b1;
    act_first  = 1'b1;
    cycle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) cycle();
    grad_valid = 1'b0;
    act_valid  = 1'b0;
    act_first  = 1'b0;
    rst_n = 1'b1;
    traffic();

    if (misses == 0 && checked > 0)
      $display("RESET X PASS: wgu_tile, %0d output samples known after reset, %0d results", checked, results);
    else begin
      $display("RESET X FAIL: wgu_tile, %0d of %0d samples unknown", misses, checked);
      $error("reset check");
    end
    $finish;
  end

endmodule
