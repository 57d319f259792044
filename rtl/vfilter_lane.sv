// Vertical filter lane: eight window rows of one column through one AV1 8-tap filter.
module vfilter_lane
  import subpel_filters::*;
(
  input  logic               clk,
  input  logic               v1_valid,
  input  logic               v2_valid,
  input  logic               v3_valid,

  // V1, with the window read
  input  logic [3:0]         phase,
  input  logic [1:0]         filter,
  input  logic               compound,   // InterRound1 is 7 when set, 11 otherwise

  // V2
  input  logic signed [15:0] taps [8],   // registered by the window in V1
  output logic signed [16:0] pred        // valid in B1
);

  // V1 COEFFICIENT SELECT
  // The phase is taken a cycle ahead of the taps and its coefficients are registered,
  // so that the table lookup is not in series with the V2 product tree.
  logic             compound_v2;
  logic [7:0][7:0]  coefficients;
  logic [7:0][15:0] operands;

  always_ff @(posedge clk) begin
    if (v1_valid) begin
      compound_v2 <= compound;
    end
  end

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    localparam int BITS = TAP_BITS[tap];

    logic signed [BITS-1:0] coefficient_q;

    always_ff @(posedge clk) begin
      if (v1_valid) begin
        coefficient_q <= BITS'(half_coefficient(filter, phase, tap));
      end
    end

    assign coefficients[tap] = 8'(coefficient_q);
    assign operands[tap] = taps[tap];
  end

  // V2 PRODUCT TREE AND V3 FINAL ADD
  // The rounding of InterRound1 takes bit 5 or bit 9 of the tree's second row.
  logic signed [22:0] total;
  logic               compound_v3;

  tap_sum #(
    .OPERAND_BITS(16),
    .SUM_BITS(23)
  ) u_tap_sum (
    .clk(clk),
    .load(v2_valid),
    .coefficients(coefficients),
    .operands(operands),
    .rounding({13'd0, !compound_v2, 3'd0, compound_v2, 5'd0}),
    .total(total)
  );

  always_ff @(posedge clk) begin
    if (v2_valid) begin
      compound_v3 <= compound_v2;
    end
  end

  // V3 INTERROUND1
  always_ff @(posedge clk) begin
    if (v3_valid) begin
      pred <= compound_v3 ? 17'(total >>> 6) : 17'(total >>> 10);
    end
  end

endmodule
