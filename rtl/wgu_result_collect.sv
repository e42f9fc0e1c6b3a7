// ============================================================================
// wgu_result_collect.sv : result drain from the tiles to m_res
// ============================================================================

module wgu_result_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [7:0]   res_pending,
  input  logic [7:0]   res_valid,
  input  logic [31:0]  res_data [8],
  output logic [7:0]   res_req,

  output logic [127:0] m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  output logic         shadow_busy,
  output logic         job_done,
  output logic         overflow,
  output logic [15:0]  jobs_done
);

  // Eight entries cover the round trip from a request to its response (five
  // cycles through both column registers and the tile) with room to spare,
  // so the drain runs at one beat per cycle while m_res_tready is high.
  localparam int DEPTH = 8;

  localparam logic [31:0] POSITIVE_MAX = 32'h7F7F_FFFF;
  localparam logic [31:0] NEGATIVE_MAX = 32'hFF7F_FFFF;

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    DRAIN      = 2'd1,
    WAIT_CLEAR = 2'd2
  } drain_state_t;

  // ==========================================================================
  // Requests
  // ==========================================================================

  drain_state_t state;
  logic [5:0]   request_beat;
  logic [3:0]   in_flight;
  logic [3:0]   count;
  logic         credit;
  logic         request;
  logic         arrival;
  logic         pop;

  assign credit  = (count + in_flight) < 4'(DEPTH);
  assign request = (state == DRAIN) && credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      request_beat <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (&res_pending) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (request) begin
            request_beat <= request_beat + 6'd1;
            if (request_beat == 6'd63) begin
              state <= WAIT_CLEAR;
            end
          end
        end
        default: begin
          if (!(|res_pending)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Even beats take the north row, odd beats the south row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_req <= 8'd0;
    end else begin
      res_req[3:0] <= {4{request && !request_beat[0]}};
      res_req[7:4] <= {4{request && request_beat[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(request) - 4'(arrival);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_busy <= 1'b0;
    end else begin
      shadow_busy <= |res_pending;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [5:0]   response_beat;
  logic [127:0] response_data;
  logic [3:0]   field_max;

  assign arrival = res_valid[0] || res_valid[4];

  for (genvar f = 0; f < 4; f++) begin : g_field
    assign response_data[32*f +: 32] = response_beat[0] ? res_data[4 + f] : res_data[f];
    assign field_max[f] = (response_data[32*f +: 32] == POSITIVE_MAX) ||
                          (response_data[32*f +: 32] == NEGATIVE_MAX);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_beat <= 6'd0;
      overflow      <= 1'b0;
    end else begin
      if (arrival) begin
        response_beat <= response_beat + 6'd1;
      end
      overflow <= arrival && (|field_max);
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [127:0] buffer_data [DEPTH];
  logic         buffer_last [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;

  // The free entry under the write pointer loads in every cycle and counts
  // only on arrival, so the response valid from the far columns drives the
  // pointers alone and no 128-bit enable.
  always_ff @(posedge clk) begin
    if (count != 4'(DEPTH)) begin
      buffer_data[write_pointer] <= response_data;
      buffer_last[write_pointer] <= (response_beat == 6'd63);
    end
  end

  // The output register loads whenever it is free or taken, also from an
  // empty buffer, so m_res_tready passes one gate before the 128-bit enable.
  logic load;

  assign load = !m_res_tvalid || m_res_tready;
  assign pop  = load && (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(arrival);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count + 4'(arrival) - 4'(pop);
    end
  end

  // ==========================================================================
  // m_res
  // ==========================================================================

  // The pin reset clears tvalid in its first cycle, one cycle ahead of the
  // registered reset that the rest of the logic uses.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      m_res_tvalid <= 1'b0;
      m_res_tlast  <= 1'b0;
    end else if (load) begin
      m_res_tvalid <= (count != 4'd0);
      m_res_tlast  <= (count != 4'd0) && buffer_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_res_tdata <= buffer_data[read_pointer];
    end
  end

  // ==========================================================================
  // Job completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done  <= 1'b0;
      jobs_done <= 16'd0;
    end else begin
      job_done <= m_res_tvalid && m_res_tready && m_res_tlast;
      if (job_done) begin
        jobs_done <= jobs_done + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  row_responds_together : assert property (@(posedge clk) disable iff (!rst_n)
    arrival |-> (response_beat[0] ? (res_valid == 8'hF0) : (res_valid == 8'h0F)));

  buffer_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(arrival && !pop && (count == 4'(DEPTH))));

endmodule
