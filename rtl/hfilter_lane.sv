// Horizontal filter lane: eight taps of a reference segment through one AV1 8-tap filter.
module hfilter_lane
  import subpel_filters::*;
(
  input  logic               clk,
  input  logic               rst,         // arms the assertion only
  input  logic               h1_valid,
  input  logic               h2_valid,
  input  logic [239:0]       segment,     // 24 samples, sample j in bits 10j+9:10j
  input  logic [4:0]         offset,      // first tap sample, 0 to 16
  input  logic [3:0]         phase,
  input  logic [1:0]         filter,
  output logic signed [15:0] sample       // H3 result, registered by the window
);

  // H1 TAP AND COEFFICIENT SELECT
  logic [7:0][10:0] operands;
  logic [7:0][7:0]  coefficients;

  // Offsets above 16 never come (see the assertion below). The zero padding keeps the
  // select of every offset inside the vector, so no select reads an undefined bit.
  logic [399:0] reach;

  assign reach = {160'd0, segment};

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    localparam int BITS = TAP_BITS[tap];

    logic [9:0]             sample_q;
    logic signed [BITS-1:0] coefficient_q;

    always_ff @(posedge clk) begin
      if (h1_valid) begin
        sample_q <= reach[10 * (offset + tap) +: 10];
        coefficient_q <= BITS'(half_coefficient(filter, phase, tap));
      end
    end

    assign operands[tap] = {1'b0, sample_q};
    assign coefficients[tap] = 8'(coefficient_q);
  end

  // H2 PRODUCT TREE AND H3 FINAL ADD
  // The tree's second row carries the rounding of InterRound0.
  logic [17:0] total;

  tap_sum #(
    .OPERAND_BITS(11),
    .SUM_BITS(18)
  ) u_tap_sum (
    .clk(clk),
    .load(h2_valid),
    .coefficients(coefficients),
    .operands(operands),
    .rounding(18'd2),
    .total(total)
  );

  // H3 INTERROUND0
  assign sample = 16'(total >> 2);

  // ASSERTIONS
  // A random start state can drop rst at the first edge, where a disable on its current
  // value no longer masks the checks. They take the sampled rst instead and start once an
  // edge has seen it at 1. Only the checks read the flag, and synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // The segment holds samples 0 to 23 only
  assert property (@(posedge clk) reset_seen_q && !rst && h1_valid |-> offset <= 5'd16);

endmodule
