// Chroma weights of the difference-weighted mode for the column stream, averaged 2x2 from the luma weights.
module chroma_mask_stream #(
  parameter int LANES = 3
) (
  input  logic                  clk,

  // luma weights of the lanes, B2 of a luma difference-weighted sub-block
  input  logic [LANES-1:0]      wr_en,
  input  logic [1:0]            quadrant,      // bit 1 row, bit 0 column within the 32x32 luma area
  input  logic [LANES-1:0][3:0] wr_row,
  input  logic [LANES-1:0][3:0] wr_column,
  input  logic [6:0]            wr_m [LANES],

  // chroma weights of the lanes, address in V3, data in B1
  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][3:0] rd_row,
  input  logic [LANES-1:0][3:0] rd_column,
  output logic [6:0]            rd_m [LANES]
);

  logic [6:0] weight [16][16];

  // WRITE
  // The two luma columns of a pair can arrive in different cycle pairs, so each pair keeps a
  // running sum of its 2x2 area. The first column of an even row starts it, and the second
  // column of the odd row writes the average.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic       first_hit;
    logic       second_hit;
    logic [6:0] first_m;
    logic [6:0] second_m;
    logic [3:0] row;
    logic [8:0] total;
    logic [7:0] partial_q;          // at most three weights of 64
    logic [6:0] stored_q [2][16];   // chroma column 8*quadrant[0] + pair, by chroma row

    always_comb begin
      first_hit = 1'b0;
      second_hit = 1'b0;
      first_m = '0;
      second_m = '0;
      row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (wr_en[lane] && wr_column[lane][3:1] == 3'(pair)) begin
          row = wr_row[lane];
          if (wr_column[lane][0]) begin
            second_hit = 1'b1;
            second_m = wr_m[lane];
          end else begin
            first_hit = 1'b1;
            first_m = wr_m[lane];
          end
        end
      end
    end

    assign total = ((first_hit && !row[0]) ? 9'd0 : 9'(partial_q)) + 9'(first_m) + 9'(second_m);

    always_ff @(posedge clk) begin
      if ((first_hit || second_hit) && !(second_hit && row[0])) begin
        partial_q <= 8'(total);
      end
    end

    always_ff @(posedge clk) begin
      if (second_hit && row[0]) begin
        stored_q[quadrant[0]][{quadrant[1], row[3:1]}] <= 7'((total + 9'd2) >> 2);
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar chroma_row = 0; chroma_row < 16; chroma_row++) begin : g_row
        assign weight[chroma_row][8*half + pair] = stored_q[half][chroma_row];
      end
    end
  end

  // READ
  // The lanes of a pair read at most two rows, that of lane 0 and that of the last lane.
  // Both rows are taken once and every lane then selects its column from one of them.
  logic [6:0] first_row [16];
  logic [6:0] second_row [16];

  always_comb begin
    for (int column = 0; column < 16; column++) begin
      first_row[column] = weight[rd_row[0]][column];
      second_row[column] = weight[rd_row[LANES-1]][column];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] rd_m_q;

    always_ff @(posedge clk) begin
      if (rd_en[lane]) begin
        if (rd_row[lane] == rd_row[0]) begin
          rd_m_q <= first_row[rd_column[lane]];
        end else begin
          rd_m_q <= second_row[rd_column[lane]];
        end
      end
    end

    assign rd_m[lane] = rd_m_q;
  end

endmodule
