// Integrated clock gate with a test enable for scan shift.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is instantiated because synthesis maps a described latch and
  // AND to separate cells, which the clock tree cannot treat as a gate.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
