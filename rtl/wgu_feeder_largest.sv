// ============================================================================
// wgu_feeder_largest.sv : largest of four unsigned values
// ============================================================================

module wgu_feeder_largest #(
  parameter int WIDTH = 8
) (
  input  logic [3:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0]      largest
);

  // All six compares run side by side, then one select, which is shallower
  // than two rounds of compare and multiplex.
  logic a_b;
  logic a_c;
  logic a_d;
  logic b_c;
  logic b_d;
  logic c_d;
  logic pick_a;
  logic pick_b;
  logic pick_c;
  logic pick_d;

  assign a_b = value[0] >= value[1];
  assign a_c = value[0] >= value[2];
  assign a_d = value[0] >= value[3];
  assign b_c = value[1] >= value[2];
  assign b_d = value[1] >= value[3];
  assign c_d = value[2] >= value[3];

  assign pick_a = a_b & a_c & a_d;
  assign pick_b = ~a_b & b_c & b_d;
  assign pick_c = ~a_c & ~b_c & c_d;
  assign pick_d = ~a_d & ~b_d & ~c_d;

  assign largest = ({WIDTH{pick_a}} & value[0])
                 | ({WIDTH{pick_b}} & value[1])
                 | ({WIDTH{pick_c}} & value[2])
                 | ({WIDTH{pick_d}} & value[3]);

endmodule
