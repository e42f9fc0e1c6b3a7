// ============================================================================
// wgu_buffer_ctrl.sv : ping-pong buffer pairs of one operand
// ============================================================================

module wgu_buffer_ctrl #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                write_valid,
  input  logic [255:0]        write_data,
  input  logic [7:0]          write_address,
  output logic                write_ready,

  input  logic                read_issue,
  input  logic [7:0]          read_address,
  input  logic                read_final,
  input  logic [TAG_BITS-1:0] read_tag,
  output logic                read_ready,
  output logic                read_active,

  output logic [1:0]          pair_enable,
  output logic [1:0]          pair_write,
  output logic [7:0]          pair_address [2],
  output logic [255:0]        pair_write_data,
  input  logic [255:0]        pair_read_data [2],

  output logic                capture_valid,
  output logic [255:0]        capture_data,
  output logic [TAG_BITS-1:0] capture_tag
);

  typedef enum logic [1:0] {
    FILLING = 2'd0,
    FULL    = 2'd1,
    READING = 2'd2
  } pair_state_t;

  // ==========================================================================
  // Pair state
  // ==========================================================================

  pair_state_t state [2];
  logic        write_pair;
  logic        read_pair;
  logic        write_take;
  logic        write_last;

  assign write_ready = (state[write_pair] == FILLING);
  assign write_take  = write_valid && write_ready;
  assign write_last  = (write_address == 8'hFF);

  // The pair turns FULL together with the macro registers that hold its last
  // write, so the sequencer sees it in the cycle the macro writes beat 255 and
  // the first read reaches the macro in the next cycle.
  assign read_ready  = (state[read_pair] != FILLING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0]   <= FILLING;
      state[1]   <= FILLING;
      write_pair <= 1'b0;
      read_pair  <= 1'b0;
    end else begin
      if (write_take && write_last) begin
        state[write_pair] <= FULL;
        write_pair        <= !write_pair;
      end
      if (read_issue) begin
        state[read_pair] <= read_final ? FILLING : READING;
      end
      if (read_issue && read_final) begin
        read_pair <= !read_pair;
      end
    end
  end

  // ==========================================================================
  // Cycle 0: macro registers
  // ==========================================================================

  logic                read_valid_0;
  logic                read_pair_0;
  logic [TAG_BITS-1:0] tag_0;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic read_here;
    logic write_here;

    assign read_here  = read_issue && (read_pair == 1'(p));
    assign write_here = write_take && (write_pair == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_enable[p] <= 1'b0;
        pair_write[p]  <= 1'b0;
      end else begin
        pair_enable[p] <= read_here || write_here;
        pair_write[p]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        pair_address[p] <= read_address;
      end else if (write_here) begin
        pair_address[p] <= write_address;
      end
    end

    pair_single_access : assert property (@(posedge clk) disable iff (!rst_n)
      !(read_here && write_here));
  end

  // Loaded every cycle. A macro writes only in the cycle after write_take,
  // when this register holds the beat that was taken, so write_take stays off
  // a 256-bit enable.
  always_ff @(posedge clk) begin
    pair_write_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_0 <= 1'b0;
    end else begin
      read_valid_0 <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_pair_0 <= read_pair;
    tag_0       <= read_tag;
  end

  assign read_active = read_valid_0;

  // ==========================================================================
  // Cycle 1: macro read and capture
  // ==========================================================================

  logic                read_valid_1;
  logic                read_pair_1;
  logic [TAG_BITS-1:0] tag_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid_1  <= read_valid_0;
      capture_valid <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_pair_1 <= read_pair_0;
    tag_1       <= tag_0;
  end

  // The macro drives unknown data after a cycle without enable, so the
  // capture register loads only after a read.
  always_ff @(posedge clk) begin
    if (read_valid_1) begin
      capture_data <= pair_read_data[read_pair_1];
      capture_tag  <= tag_1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_only_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> read_ready);

endmodule
