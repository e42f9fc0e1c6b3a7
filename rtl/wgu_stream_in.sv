// ============================================================================
// wgu_stream_in.sv : operand stream input with arming and skid buffer
// ============================================================================

module wgu_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [255:0] s_tdata,
  input  logic         s_tvalid,
  input  logic         s_tlast,
  output logic         s_tready,

  input  logic         arm,
  input  logic [7:0]   discard,
  output logic         armed,
  output logic [15:0]  discarded,
  output logic         framing,

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic [7:0]   write_address,
  input  logic         write_ready
);

  // Two entries hold every beat that the registered tready can let in after
  // the buffer pair stops taking writes, so the stream restarts at full rate
  // in the cycle the pair is released.
  localparam int SKID_DEPTH = 2;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // The entry under the write pointer is free and loads the port in every
  // cycle, so the entries are the port registers and s_tvalid reaches only
  // the pointers.
  logic [255:0] skid_data [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         head_last;
  logic         discarding;

  assign push       = s_tvalid && s_tready;
  assign head_valid = (count != 2'd0);
  assign head_last  = skid_last[read_pointer];
  assign pop        = head_valid && (discarding || write_ready);

  always_ff @(posedge clk) begin
    if (count != 2'(SKID_DEPTH)) begin
      skid_data[write_pointer] <= s_tdata;
      skid_last[write_pointer] <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count + 2'(push) - 2'(pop);
    end
  end

  assign write_valid = head_valid && !discarding;
  assign write_data  = skid_data[read_pointer];

  // ==========================================================================
  // Credit tready
  // ==========================================================================

  // Every beat in the buffer, and one more if tready stays high, must fit
  // even if no write is taken from now on.
  logic [1:0] committed;

  assign committed = count + 2'(s_tready) - 2'(pop);

  // The pin reset clears tready in its first cycle, one cycle ahead of the
  // registered reset that the rest of the logic uses.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= armed && (committed < 2'(SKID_DEPTH));
    end
  end

  // ==========================================================================
  // Arming and discard
  // ==========================================================================

  // Beats are discarded as they leave the skid buffer, up to and including
  // the given number of TLASTs.
  logic [7:0] discard_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      discarding   <= 1'b0;
      discard_left <= 8'd0;
    end else if (arm && !armed) begin
      armed        <= 1'b1;
      discarding   <= (discard != 8'd0);
      discard_left <= discard;
    end else if (pop && discarding && head_last) begin
      discarding   <= (discard_left != 8'd1);
      discard_left <= discard_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= 16'd0;
    end else if (pop && discarding && (discarded != 16'hFFFF)) begin
      discarded <= discarded + 16'd1;
    end
  end

  // ==========================================================================
  // Write counter and framing
  // ==========================================================================

  logic write_take;

  assign write_take = pop && !discarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (write_take) begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else begin
      framing <= write_take && (head_last != (write_address == 8'hFF));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (count == 2'(SKID_DEPTH))));

endmodule
