// ============================================================================
// reset_wgu_bench.sv : top level outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_wgu_bench;

  localparam real CLK_PERIOD   = 0.941;
  localparam int  RESET_CYCLES = 24;
  localparam int  WAIT_LIMIT   = 64;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 1'b0;

  wire          s_act_tready;
  wire          s_grad_tready;
  wire [127:0]  m_res_tdata;
  wire          m_res_tvalid;
  wire          m_res_tlast;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire [1:0]    s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire [31:0]   s_axil_rdata;
  wire [1:0]    s_axil_rresp;
  wire          s_axil_rvalid;
  wire          irq;
  wire [44:0]   scan_out;

  bit           check_core = 1'b0;
  bit           check_cfg = 1'b0;
  int           misses = 0;
  int           checked = 0;

  wgu dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_act_tdata    (256'd0),
    .s_act_tvalid   (1'b0),
    .s_act_tlast    (1'b0),
    .s_act_tready   (s_act_tready),
    .s_grad_tdata   (256'd0),
    .s_grad_tvalid  (1'b0),
    .s_grad_tlast   (1'b0),
    .s_grad_tready  (s_grad_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tlast    (m_res_tlast),
    .m_res_tready   (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (45'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // cfg_clk is clk divided by two, rising edges aligned.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) cfg_clk <= ~cfg_clk;

  // ==========================================================================
  // Outputs sampled ahead of every clk edge
  // ==========================================================================
  task automatic expect_known(input string name, input logic [127:0] value);
    checked++;
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 20)
        $display("%t  %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      expect_known("s_act_tready", s_act_tready);
      expect_known("s_grad_tready", s_grad_tready);
      expect_known("m_res_tvalid", m_res_tvalid);
      expect_known("m_res_tlast", m_res_tlast);
      if (m_res_tvalid === 1'b1)
        expect_known("m_res_tdata", m_res_tdata);
    end
    if (check_cfg) begin
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      expect_known("irq", irq);
      if (s_axil_rvalid === 1'b1)
        expect_known("s_axil_rdata", s_axil_rdata);
    end
  end

  // ==========================================================================
  // AXI4-Lite accesses on cfg_clk
  // ==========================================================================
  task automatic cfg_cycle;
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    for (int cycle = 0; cycle < WAIT_LIMIT && !(address_done && data_done); cycle++) begin
      @(posedge cfg_clk);
      address_done |= s_axil_awready === 1'b1;
      data_done    |= s_axil_wready === 1'b1;
      #0.1;
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done)    s_axil_wvalid = 1'b0;
    end
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_bvalid === 1'b1) break;
    end
    #0.1;
    s_axil_bready = 1'b0;
    if (!(address_done && data_done)) begin
      misses++;
      $display("%t  write to 0x%03h was not accepted", $realtime, address);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit done = 1'b0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    for (int cycle = 0; cycle < WAIT_LIMIT && !done; cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1) begin
        #0.1;
        s_axil_arvalid = 1'b0;
        done = 1'b1;
      end
    end
    data = 'x;
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
    end
    #0.1;
    s_axil_rready = 1'b0;
    if ($isunknown(data)) begin
      misses++;
      $display("%t  read of 0x%03h returned no data", $realtime, address);
    end
  endtask

  task automatic traffic;
    logic [31:0] data;
    read(12'h000, data);
    if (data !== 32'h5747_5501) begin
      misses++;
      $display("%t  ID reads %h", $realtime, data);
    end
    write(12'h024, 32'h0000_001f);
    write(12'h018, 32'h8000_0000);
    write(12'h01c, 32'h8000_0000);
    read(12'h004, data);
    read(12'h020, data);
    repeat (8) cfg_cycle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // both resets from unknown state
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    check_core = 1'b1;
    check_cfg  = 1'b1;
    cfg_cycle();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) cfg_cycle();
    traffic();

    // core reset alone
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    traffic();

    // configuration reset alone
    cfg_cycle();
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES / 2) cfg_cycle();
    cfg_rst_n = 1'b1;
    cfg_cycle();
    traffic();
    repeat (64) @(posedge clk);

    if (misses == 0 && checked > 0)
      $display("RESET X PASS: wgu, %0d output samples known after reset", checked);
    else begin
      $display("RESET X FAIL: wgu, %0d of %0d samples unknown or accesses lost", misses, checked);
      $error("reset check");
    end
    $finish;
  end

endmodule
