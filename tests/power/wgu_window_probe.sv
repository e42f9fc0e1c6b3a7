// ============================================================================
// wgu_window_probe.sv : times of the workload's power windows
// ============================================================================
// Bound into the top of the design while the locked bench runs its workload,
// this probe prints, in ns, the events from which the power windows of the
// sign-off's own configurations are taken (Eisenach-WGU Specification,
// Section 13):
//   - the start of each activation pass, counted as the bench counts it: the
//     cycle in which beat 256 p of the activation stream is accepted;
//   - the last result beat, the last stream beat and the last change of the
//     core reset.
// It only reads the top's ports and drives nothing.

module wgu_window_probe (
  input logic clk,
  input logic rst_n,
  input logic s_act_tvalid,
  input logic s_act_tready,
  input logic s_grad_tvalid,
  input logic s_grad_tready,
  input logic m_res_tvalid,
  input logic m_res_tready,
  input logic m_res_tlast
);

  int unsigned act_beats  = 0;
  int unsigned res_beats  = 0;
  realtime     last_result = 0.0;
  realtime     last_beat   = 0.0;
  logic        rst_seen    = 1'b0;

  always @(posedge clk) begin
    if (s_act_tvalid && s_act_tready) begin
      if (act_beats % 256 == 0) begin
        $display("WINDOW act_pass %0d start_ns %0.3f", act_beats / 256, $realtime);
      end
      act_beats = act_beats + 1;
      last_beat = $realtime;
    end
    if (s_grad_tvalid && s_grad_tready) begin
      last_beat = $realtime;
    end
    if (m_res_tvalid && m_res_tready) begin
      res_beats   = res_beats + 1;
      last_result = $realtime;
      if (m_res_tlast) begin
        $display("WINDOW result_last_beat %0d ns %0.3f", res_beats, $realtime);
      end
    end
  end

  always @(rst_n) begin
    $display("WINDOW rst_n %b ns %0.3f", rst_n, $realtime);
  end

  final begin
    $display("WINDOW last_stream_beat_ns %0.3f", last_beat);
    $display("WINDOW last_result_ns %0.3f", last_result);
    $display("WINDOW end_ns %0.3f", $realtime);
  end

endmodule

bind wgu wgu_window_probe u_window_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_act_tvalid  (s_act_tvalid),
  .s_act_tready  (s_act_tready),
  .s_grad_tvalid (s_grad_tvalid),
  .s_grad_tready (s_grad_tready),
  .m_res_tvalid  (m_res_tvalid),
  .m_res_tready  (m_res_tready),
  .m_res_tlast   (m_res_tlast)
);
