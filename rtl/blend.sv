// Compound blend of two predictions with AV1 rounding and clipping at 8 and 10 bits.
module blend #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,              // arms the assertion only
  input  logic               b1_valid,
  input  logic               b2_valid,

  // B1, both predictions of the same columns in one cycle
  input  logic signed [16:0] p0 [LANES],
  input  logic signed [16:0] p1 [LANES],
  input  logic [2:0]         mode,
  input  logic [3:0]         weight0,
  input  logic [3:0]         weight1,
  input  logic               mask_sign,
  input  logic               depth10,
  input  logic               chroma,
  input  logic [6:0]         mask_w [LANES],   // wedge or chroma mask weights, 0 to 64

  // B2 and after
  output logic [6:0]         dw_m [LANES],     // weight applied to p0, valid in B2
  output logic [9:0]         out [LANES]       // valid the cycle after B2
);

  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] DISTANCE = 3'd2;
  localparam logic [2:0] WEDGE = 3'd3;
  localparam logic [2:0] DIFFERENCE = 3'd4;

  logic depth10_q;

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      depth10_q <= depth10;
    end
  end

  // ASSERTION ARMING
  // A random start state can drop rst at the first edge, where a disable on its current
  // value no longer masks the checks. They take the sampled rst instead and start once an
  // edge has seen it at 1. Only the checks read the flag, and synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // B1 DIFFERENCE WEIGHT

    // |p0 - p1| + round is the rounded difference of whichever order is not negative.
    // Both orders are summed beside the compare, so that only one carry chain is in
    // series with the weight.
    logic [17:0] round;
    logic [17:0] rounded_up;
    logic [17:0] rounded_down;
    logic [17:0] rounded;
    logic [9:0]  step;
    logic [4:0]  step_clipped;
    logic [6:0]  weight_up;
    logic [6:0]  weight_down;

    assign round = depth10 ? 18'd32 : 18'd8;
    assign rounded_up = 18'(p0[lane]) - 18'(p1[lane]) + round;
    assign rounded_down = 18'(p1[lane]) - 18'(p0[lane]) + round;
    assign rounded = (p0[lane] < p1[lane]) ? rounded_down : rounded_up;
    assign step = depth10 ? 10'(rounded >> 10) : 10'(rounded >> 8);
    assign step_clipped = (step > 10'd26) ? 5'd26 : step[4:0];
    assign weight_up = 7'd38 + 7'(step_clipped);
    assign weight_down = 7'd26 - 7'(step_clipped);

    // B1 OPERANDS

    // Every mode is taken as Round2(a*x + b*y, 10). Average weighs both by 32, distance
    // weights are scaled by 4 and a single prediction is taken as 64 times 16*p0.
    logic [6:0]         mask_weight;
    logic [6:0]         weight_a;
    logic [6:0]         weight_b;
    logic signed [16:0] operand_x;
    logic signed [16:0] operand_y;

    assign mask_weight = mask_w[lane];

    always_comb begin
      operand_x = p0[lane];
      operand_y = p1[lane];
      case (mode)
        SINGLE: begin
          // p0 is within 13 bits when InterRound1 is 11. p1 is not read, because it is
          // undefined in a single-reference sub-block.
          operand_x = p0[lane] <<< 4;
          operand_y = p0[lane] <<< 4;
          weight_a = 7'd64;
          weight_b = 7'd0;
        end
        DISTANCE: begin
          weight_a = {1'b0, weight0, 2'b00};
          weight_b = {1'b0, weight1, 2'b00};
        end
        WEDGE: begin
          weight_a = mask_sign ? 7'd64 - mask_weight : mask_weight;
          weight_b = mask_sign ? mask_weight : 7'd64 - mask_weight;
        end
        DIFFERENCE: begin
          if (chroma) begin
            weight_a = mask_weight;
            weight_b = 7'd64 - mask_weight;
          end else begin
            weight_a = mask_sign ? weight_down : weight_up;
            weight_b = mask_sign ? weight_up : weight_down;
          end
        end
        default: begin
          weight_a = 7'd32;
          weight_b = 7'd32;
        end
      endcase
    end

    logic [6:0]         weight_a_q;
    logic [6:0]         weight_b_q;
    logic signed [16:0] operand_x_q;
    logic signed [16:0] operand_y_q;

    always_ff @(posedge clk) begin
      if (b1_valid) begin
        weight_a_q <= weight_a;
        weight_b_q <= weight_b;
        operand_x_q <= operand_x;
        operand_y_q <= operand_y;
      end
    end

    assign dw_m[lane] = weight_a_q;

    // B2 PRODUCTS, ROUNDING AND CLIPPING

    logic signed [7:0]  factor_a;
    logic signed [7:0]  factor_b;
    logic signed [23:0] total;
    logic signed [13:0] scaled;
    logic signed [13:0] maximum;

    assign factor_a = {1'b0, weight_a_q};
    assign factor_b = {1'b0, weight_b_q};
    assign total = factor_a * operand_x_q + factor_b * operand_y_q + 24'sd512;
    assign scaled = 14'(total >>> 10);
    assign maximum = depth10_q ? 14'sd1023 : 14'sd255;

    always_ff @(posedge clk) begin
      if (b2_valid) begin
        if (scaled < 0) begin
          out[lane] <= '0;
        end else if (scaled > maximum) begin
          out[lane] <= 10'(maximum);
        end else begin
          out[lane] <= 10'(scaled);
        end
      end
    end

    assert property (@(posedge clk) reset_seen_q && !rst && b1_valid && mode == SINGLE |-> p0[lane] >= -17'sd4096 && p0[lane] < 17'sd4096);
  end

endmodule
