// Wedge weights of the column stream, from the mask word of this pair or the one before.
module mask_stream #(
  parameter int LANES = 3
) (
  input  logic                  clk,            // blend root gate
  input  logic                  capture,        // V3, a new word enters the mask buffer's register
  input  logic [3:0][6:0]       word,           // the mask buffer's captured word, from B1

  // B1
  input  logic [LANES-1:0]      lane_b,
  input  logic [LANES-1:0][3:0] lane_column,
  output logic [6:0]            weights [LANES]
);

  // PREVIOUS WORD
  // Three columns of a pair span at most two words, and a new word is read only for the pair
  // that holds its first column, so the word before it is all that the pair can still need.
  logic [3:0][6:0] previous_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      previous_q <= word;
    end
  end

  // LANE SELECT
  // A lane whose column group differs from that of the pair's last lane with blend work lies
  // in the earlier word.
  logic [1:0] last_group;

  always_comb begin
    last_group = lane_column[0][3:2];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_b[lane]) begin
        last_group = lane_column[lane][3:2];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic earlier;

    assign earlier = lane_column[lane][3:2] != last_group;
    assign weights[lane] = earlier ? previous_q[lane_column[lane][1:0]] : word[lane_column[lane][1:0]];
  end

endmodule
