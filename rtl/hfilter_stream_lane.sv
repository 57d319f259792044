// Horizontal filter lane of the column stream, with its taps in the current or the previous word.
module hfilter_stream_lane (
  input  logic               clk,
  input  logic               rst,            // arms the assertion only
  input  logic               h1_valid,
  input  logic               h2_valid,
  input  logic [239:0]       segment,        // word read in this serving cycle
  input  logic [239:0]       previous,       // word of the reference's previous serving cycle
  input  logic               take_previous,
  input  logic [4:0]         offset,         // first tap sample within the chosen word
  input  logic [3:0]         phase,
  input  logic [1:0]         filter,
  output logic signed [15:0] sample
);

  // H1 WORD SELECT
  // A column's eight taps always lie inside its own word, so the lane picks the whole word
  // first and then runs the tap select of a single segment.
  logic [239:0] source;

  assign source = take_previous ? previous : segment;

  // TAPS, PRODUCTS AND INTERROUND0
  hfilter_lane u_lane (
    .clk(clk),
    .rst(rst),
    .h1_valid(h1_valid),
    .h2_valid(h2_valid),
    .segment(source),
    .offset(offset),
    .phase(phase),
    .filter(filter),
    .sample(sample)
  );

endmodule
