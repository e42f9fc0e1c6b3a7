// ============================================================================
// wgu_csa_tree.sv : delay-balanced compressor tree for the column sum
// ============================================================================

// The tree follows the three-greedy method of the Three Dimensional Method
// ("MULLET, a parallel multiplier generator", Section 2.2). Columns are taken
// from the least significant up. In each column the three earliest signals
// feed a full adder, the latest of the three on carry_in, which is the fast
// input. The sum returns to the column and the carry joins the next column
// with its own delay. A column left with three signals takes a half adder on
// its two earliest instead, so the latest reaches the carry-propagate adder
// without another gate. Every column ends with at most two signals.

module wgu_csa_tree (
  input  logic [8:0]  term [16],
  input  logic [15:0] increment,
  output logic [12:0] sum_row,
  output logic [12:0] carry_row
);

  // --------------------------------------------------------------------------
  // Bit matrix and plan layout
  // --------------------------------------------------------------------------

  localparam int TERMS      = 16;
  localparam int TERM_BITS  = 9;
  localparam int WIDTH      = 13;
  localparam int INPUTS     = TERMS * TERM_BITS + TERMS;
  localparam int MAX_CELLS  = INPUTS;
  localparam int MAX_NODES  = INPUTS + 2 * MAX_CELLS;

  localparam int FIELD      = 10;
  localparam int NONE       = 2 ** FIELD - 1;
  localparam int CELL_BITS  = 4 * FIELD;
  localparam int ROW_BASE   = MAX_CELLS * CELL_BITS;
  localparam int COUNT_BASE = ROW_BASE + 2 * WIDTH * FIELD;
  localparam int PLAN_BITS  = COUNT_BASE + FIELD;

  // Delays in XOR levels
  localparam int FULL_SLOW  = 2;
  localparam int FULL_FAST  = 1;
  localparam int HALF       = 1;

  // Term bits are nodes 0 to 143 (term t, bit b at 9t + b), increments follow
  function automatic int input_column(input int node);
    if (node < TERMS * TERM_BITS) begin
      return node % TERM_BITS;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Three-greedy plan, evaluated at elaboration
  // --------------------------------------------------------------------------

  // Cell k reads nodes {a, b, carry_in} and drives sum node INPUTS + 2k and
  // carry node INPUTS + 2k + 1. Ties between equal delays go to the lower node.
  function automatic logic [PLAN_BITS-1:0] plan();
    logic [PLAN_BITS-1:0] result;
    int                   delay  [MAX_NODES];
    int                   column [MAX_NODES];
    bit                   live   [MAX_NODES];
    int                   nodes;
    int                   cells;

    result = '1;
    for (int n = 0; n < MAX_NODES; n++) begin
      delay[n]  = 0;
      column[n] = WIDTH;
      live[n]   = 1'b0;
    end
    for (int n = 0; n < INPUTS; n++) begin
      column[n] = input_column(n);
      live[n]   = 1'b1;
    end
    nodes = INPUTS;
    cells = 0;

    for (int c = 0; c < WIDTH; c++) begin
      int count;
      int row;

      count = 0;
      for (int n = 0; n < nodes; n++) begin
        if (live[n] && column[n] == c) begin
          count++;
        end
      end

      while (count > 2) begin
        int pick [3];
        int take;
        int ready;

        // earliest signals of the column
        take = (count == 3) ? 2 : 3;
        for (int i = 0; i < take; i++) begin
          int best;
          best = -1;
          for (int n = 0; n < nodes; n++) begin
            if (live[n] && column[n] == c) begin
              if (best < 0 || delay[n] < delay[best]) begin
                best = n;
              end
            end
          end
          pick[i] = best;
          live[best] = 1'b0;
        end

        // full adder with the latest on carry_in, or half adder
        if (take == 3) begin
          ready = delay[pick[1]] + FULL_SLOW;
          if (delay[pick[2]] + FULL_FAST > ready) begin
            ready = delay[pick[2]] + FULL_FAST;
          end
          result[cells*CELL_BITS +: CELL_BITS] = {FIELD'(1), FIELD'(pick[0]), FIELD'(pick[1]), FIELD'(pick[2])};
        end else begin
          ready = delay[pick[1]] + HALF;
          result[cells*CELL_BITS +: CELL_BITS] = {FIELD'(0), FIELD'(pick[0]), FIELD'(pick[1]), FIELD'(NONE)};
        end

        // sum stays, carry moves up; carries out of the top column are dropped
        delay[nodes]      = ready;
        column[nodes]     = c;
        live[nodes]       = 1'b1;
        delay[nodes + 1]  = ready;
        column[nodes + 1] = c + 1;
        live[nodes + 1]   = (c + 1 < WIDTH);
        nodes = nodes + 2;
        cells = cells + 1;
        count = count - take + 1;
      end

      // two rows to the carry-propagate adder
      row = 0;
      for (int n = 0; n < nodes; n++) begin
        if (live[n] && column[n] == c) begin
          result[ROW_BASE + (2 * c + row) * FIELD +: FIELD] = FIELD'(n);
          row++;
        end
      end
    end

    result[COUNT_BASE +: FIELD] = FIELD'(cells);
    return result;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN  = plan();
  localparam int                   CELLS = int'(PLAN[COUNT_BASE +: FIELD]);
  localparam int                   NODES = INPUTS + 2 * CELLS;

  // --------------------------------------------------------------------------
  // Nodes
  // --------------------------------------------------------------------------

  logic node [NODES];

  for (genvar t = 0; t < TERMS; t++) begin : term_bits
    for (genvar b = 0; b < TERM_BITS; b++) begin : bits
      assign node[t * TERM_BITS + b] = term[t][b];
    end
  end

  for (genvar t = 0; t < TERMS; t++) begin : increment_bits
    assign node[TERMS * TERM_BITS + t] = increment[t];
  end

  // --------------------------------------------------------------------------
  // Cells
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < CELLS; k++) begin : compressor
    localparam int KIND  = int'(PLAN[k * CELL_BITS + 3 * FIELD +: FIELD]);
    localparam int IN_A  = int'(PLAN[k * CELL_BITS + 2 * FIELD +: FIELD]);
    localparam int IN_B  = int'(PLAN[k * CELL_BITS + FIELD +: FIELD]);
    localparam int IN_C  = int'(PLAN[k * CELL_BITS +: FIELD]);
    localparam int SUM   = INPUTS + 2 * k;
    localparam int CARRY = INPUTS + 2 * k + 1;

    if (KIND == 1) begin : full
      wgu_full_adder u_adder (
        .a         (node[IN_A]),
        .b         (node[IN_B]),
        .carry_in  (node[IN_C]),
        .sum       (node[SUM]),
        .carry_out (node[CARRY])
      );
    end else begin : half
      wgu_half_adder u_adder (
        .a         (node[IN_A]),
        .b         (node[IN_B]),
        .sum       (node[SUM]),
        .carry_out (node[CARRY])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < WIDTH; c++) begin : rows
    localparam int FIRST  = int'(PLAN[ROW_BASE + 2 * c * FIELD +: FIELD]);
    localparam int SECOND = int'(PLAN[ROW_BASE + (2 * c + 1) * FIELD +: FIELD]);

    if (FIRST == NONE) begin : first_empty
      assign sum_row[c] = 1'b0;
    end else begin : first_used
      assign sum_row[c] = node[FIRST];
    end

    if (SECOND == NONE) begin : second_empty
      assign carry_row[c] = 1'b0;
    end else begin : second_used
      assign carry_row[c] = node[SECOND];
    end
  end

endmodule
