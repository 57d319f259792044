// Eight-row window of horizontally filtered samples per reference, held in flops.
module vwindow #(
  parameter int LANES = 2
) (
  input  logic               clk,

  // written by the horizontal lanes at the end of H3
  input  logic               wr_en,
  input  logic               wr_ref,
  input  logic [2:0]         wr_slot,          // window row modulo 8
  input  logic [2:0]         wr_pair,          // columns LANES*wr_pair + k
  input  logic signed [15:0] wr_data [LANES],

  // read in V1, taps valid in V2
  input  logic               rd_en,
  input  logic               rd_ref,
  input  logic [2:0]         rd_base,          // slot of tap 0, tap t in slot rd_base+t
  input  logic [2:0]         rd_pair,
  output logic signed [15:0] taps [LANES][8]
);

  localparam int COLUMNS = 16;

  logic signed [15:0] window [2][8][COLUMNS];

  // WRITE

  always_ff @(posedge clk) begin
    if (wr_en) begin
      for (int lane = 0; lane < LANES; lane++) begin
        window[wr_ref][wr_slot][LANES*wr_pair + lane] <= wr_data[lane];
      end
    end
  end

  // READ

  // The lane's column is taken from every slot first, so that the rotation by the
  // base slot is shared by both references and all pairs.
  logic signed [15:0] column [LANES][8];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        column[lane][slot] = window[rd_ref][slot][LANES*rd_pair + lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < 8; tap++) begin
          taps[lane][tap] <= column[lane][3'(rd_base + tap)];
        end
      end
    end
  end

endmodule
