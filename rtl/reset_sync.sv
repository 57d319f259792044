// Reset synchronizer that asserts and releases a domain's synchronous reset on its own clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;  // first stage, may go metastable

  // Both flops sample the port as data, so the flops need no reset pin and
  // the domain sees assertion and release two edges after the port moves.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    rst_out <= meta;
  end

endmodule
