// Holds reference 0's vertical predictions one cycle so that a column pair meets reference 1's.
module pair_align #(
  parameter int LANES = 2
) (
  input  logic               clk,          // blend root gate
  input  logic               hold,         // B1 of reference 0 with vertical work
  input  logic signed [16:0] pred [LANES],
  output logic signed [16:0] pred0 [LANES]
);

  always_ff @(posedge clk) begin
    if (hold) begin
      pred0 <= pred;
    end
  end

endmodule
