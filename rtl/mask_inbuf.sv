// North input buffer that queues mask words until the mask buffers take them.
module mask_inbuf #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // NORTH PORT
  input  logic        mask_valid,
  output logic        mask_ready,
  input  logic [27:0] mask_data,

  // HEAD
  output logic        head_valid,
  output logic [27:0] head_data,
  input  logic        pop
);

  fifo #(
    .WIDTH(28),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .accept(1'b1),
    .in_valid(mask_valid),
    .in_ready(mask_ready),
    .in_data(mask_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop)
  );

endmodule
