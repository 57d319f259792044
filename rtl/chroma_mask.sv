// Chroma weights of the difference-weighted mode, averaged 2x2 from the luma weights.
module chroma_mask (
  input  logic       clk,

  // luma weights of one row and column pair, B2 of a luma difference-weighted sub-block
  input  logic       wr_en,
  input  logic [1:0] quadrant,    // bit 1 row, bit 0 column within the 32x32 luma area
  input  logic [3:0] wr_row,
  input  logic [2:0] wr_pair,     // luma columns 2*wr_pair and 2*wr_pair+1
  input  logic [6:0] wr_m [2],

  // chroma weights of one row and column pair, address in V3, data in B1
  input  logic       rd_en,
  input  logic [3:0] rd_row,
  input  logic [2:0] rd_pair,     // chroma columns 2*rd_pair and 2*rd_pair+1
  output logic [6:0] rd_m [2]
);

  logic [6:0] weight [16][16];
  logic [7:0] partial [8];        // pair sums of the last even luma row

  // WRITE

  logic [7:0] pair_sum;
  logic [6:0] average;

  assign pair_sum = 8'(wr_m[0]) + 8'(wr_m[1]);
  assign average = 7'((9'(partial[wr_pair]) + 9'(pair_sum) + 9'd2) >> 2);

  always_ff @(posedge clk) begin
    if (wr_en && !wr_row[0]) begin
      partial[wr_pair] <= pair_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en && wr_row[0]) begin
      weight[{quadrant[1], wr_row[3:1]}][{quadrant[0], wr_pair}] <= average;
    end
  end

  // READ

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_m[0] <= weight[rd_row][{rd_pair, 1'b0}];
      rd_m[1] <= weight[rd_row][{rd_pair, 1'b1}];
    end
  end

endmodule
