// Eight-tap product sum of a filter lane: Booth rows, carry-save tree and final add.
module tap_sum
  import subpel_filters::*;
#(
  parameter int OPERAND_BITS = 16,  // signed operand width
  parameter int SUM_BITS = 23
) (
  input  logic                         clk,
  input  logic                         load,          // loads the carry-save registers

  // TREE STAGE
  input  logic [7:0][7:0]              coefficients,  // signed half coefficients
  input  logic [7:0][OPERAND_BITS-1:0] operands,      // signed
  input  logic [SUM_BITS-1:0]          rounding,      // bits 0, 2, 4 and 6 held at 0

  // ADD STAGE
  output logic [SUM_BITS-1:0]          total
);

  localparam int ROW_BITS = OPERAND_BITS + 1;  // twice an operand, signed
  localparam int LEVELS = tree_levels(TREE_ROWS);

  // Each Booth row starts at bit 2i and has its sign bit inverted in place of a sign
  // extension. The constant row takes back the 2^(ROW_BITS-1+2i) that each inversion adds.
  function automatic logic [SUM_BITS-1:0] tree_constant();
    logic [SUM_BITS-1:0] value;
    value = '0;
    for (int tap = 0; tap < 8; tap++) begin
      for (int digit = 0; digit < BOOTH_DIGITS[tap]; digit++) begin
        value -= SUM_BITS'(1) << (ROW_BITS - 1 + 2 * digit);
      end
    end
    return value;
  endfunction

  // BOOTH ROWS
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] leaves;
  logic [7:0]                         last_negative;

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    localparam int DIGITS = BOOTH_DIGITS[tap];

    logic [2*DIGITS:0]       recoded;
    logic [DIGITS-1:0]       negative;
    logic [OPERAND_BITS-1:0] operand;

    assign recoded = {coefficients[tap][2*DIGITS-1:0], 1'b0};
    assign operand = operands[tap];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]          triplet;
      logic                one;
      logic                two;
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] partial;
      logic [SUM_BITS-1:0] placed;

      assign triplet = recoded[2*digit +: 3];
      assign one = triplet[1] ^ triplet[0];
      assign two = (triplet == 3'b100) || (triplet == 3'b011);
      assign negative[digit] = triplet[2];
      assign magnitude = one ? {operand[OPERAND_BITS-1], operand} : (two ? {operand, 1'b0} : '0);
      assign partial = magnitude ^ {ROW_BITS{negative[digit]}};
      assign placed = SUM_BITS'({~partial[ROW_BITS-1], partial[ROW_BITS-2:0]}) << (2 * digit);

      // A negated row needs a one at its lowest bit, which goes into the free bits
      // below the tap's next row.
      if (digit == 0) begin : g_first
        assign leaves[FIRST_ROW[tap]] = placed;
      end else begin : g_next
        assign leaves[FIRST_ROW[tap] + digit] = placed | (SUM_BITS'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign last_negative[tap] = negative[DIGITS-1];
  end

  // NEGATION AND ROUNDING ROWS
  // Taps t and 7-t have the same digit count, so each half of the taps puts its last
  // negation bits at bits 0, 2, 4 and 6 of one row. The constant row is zero there, and
  // the rounding bits take other places of the second row.
  logic [SUM_BITS-1:0] low_negatives;
  logic [SUM_BITS-1:0] high_negatives;

  always_comb begin
    low_negatives = '0;
    high_negatives = rounding;
    for (int tap = 0; tap < 4; tap++) begin
      low_negatives[2*BOOTH_DIGITS[tap]-2] = last_negative[tap];
      high_negatives[2*BOOTH_DIGITS[7-tap]-2] = last_negative[7-tap];
    end
  end

  assign leaves[BOOTH_ROWS] = tree_constant() | low_negatives;
  assign leaves[BOOTH_ROWS+1] = high_negatives;

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(TREE_ROWS, level);
    logic [COUNT-1:0][SUM_BITS-1:0] rows;

    if (level == 0) begin : g_leaves
      assign rows = leaves;
    end else begin : g_compress
      localparam int ABOVE = rows_after(TREE_ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [SUM_BITS-1:0] a;
        logic [SUM_BITS-1:0] b;
        logic [SUM_BITS-1:0] c;
        logic [SUM_BITS-2:0] majority;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = {majority, 1'b0};
      end

      for (genvar spare = 3 * GROUPS; spare < ABOVE; spare++) begin : g_pass
        assign rows[spare-GROUPS] = g_level[level-1].rows[spare];
      end
    end
  end

  logic [SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (load) begin
      sum_q <= g_level[LEVELS].rows[0];
      carry_q <= g_level[LEVELS].rows[1];
    end
  end

  // FINAL ADD
  assign total = sum_q + carry_q;

endmodule
