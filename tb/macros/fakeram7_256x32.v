// Simulation model of the 256x32 single-port SRAM macro, timed as its Liberty view.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0]  rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [31:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] mem [0:255];

  // A write replaces the word. Read data is valid after the edge of a read and is
  // unknown after any other edge, so the design must register what it needs.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
