// Eight-row window of both references for the column stream, written and read by any lane at any column.
module vwindow_stream #(
  parameter int LANES = 3
) (
  input  logic                  clk,

  // written by the horizontal lanes at the end of H3
  input  logic                  wr_ref,
  input  logic [LANES-1:0]      wr_en,
  input  logic [LANES-1:0][2:0] wr_slot,       // window row modulo 8
  input  logic [LANES-1:0][3:0] wr_column,
  input  logic signed [15:0]    wr_data [LANES],

  // read in V1, taps valid in V2
  input  logic                  rd_ref,
  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][2:0] rd_base,       // slot of tap 0, tap t in slot rd_base+t
  input  logic [LANES-1:0][3:0] rd_column,
  output logic signed [15:0]    taps [LANES][8]
);

  localparam int COLUMNS = 16;

  logic signed [15:0] stored [2][8][COLUMNS];

  // WRITE
  // The lanes of one cycle hold three different columns, so each column takes its sample
  // from at most one lane.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic               hit;
    logic [2:0]         slot;
    logic signed [15:0] data;
    logic signed [15:0] rows [2][8];

    always_comb begin
      hit = 1'b0;
      slot = '0;
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (wr_en[lane] && wr_column[lane] == 4'(column)) begin
          hit = 1'b1;
          slot = wr_slot[lane];
          data = wr_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        rows[wr_ref][slot] <= data;
      end
    end

    for (genvar x = 0; x < 2; x++) begin : g_ref
      for (genvar row = 0; row < 8; row++) begin : g_row
        assign stored[x][row][column] = rows[x][row];
      end
    end
  end

  // READ
  // Every lane of a cycle reads the same reference, so that choice is made once for all
  // lanes. Each lane then takes its column from every row slot and rotates the slots by its
  // own base.
  logic signed [15:0] served [8][COLUMNS];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        served[row][column] = stored[rd_ref][row][column];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] column_rows [8];
    logic signed [15:0] taps_q [8];

    always_comb begin
      for (int row = 0; row < 8; row++) begin
        column_rows[row] = served[row][rd_column[lane]];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_en[lane]) begin
        for (int tap = 0; tap < 8; tap++) begin
          taps_q[tap] <= column_rows[3'(rd_base[lane] + 3'(tap))];
        end
      end
    end

    assign taps[lane] = taps_q;
  end

endmodule
