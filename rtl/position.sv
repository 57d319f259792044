// Column and row position accumulators that give the filter lanes their taps and phases.
module position #(
  parameter int LANES = 2
) (
  input  logic                  clk,          // horizontal lane root gate
  input  logic                  rst,

  // CURRENT SUB-BLOCK
  input  logic [1:0][LANES-1:0][14:0] lane_start,   // frac_x + k*step_x
  input  logic [1:0][13:0]      lane_step,    // LANES*step_x
  input  logic [1:0][15:0]      group_step,   // LANES*step_x less 1024*base_1, signed
  input  logic [1:0][11:0]      step_y,

  // ROWS, AT PERIOD DECISIONS
  input  logic                  row_start,
  input  logic [1:0][9:0]       start_frac_y, // of the sub-block that starts
  input  logic                  row_advance,
  output logic [1:0][4:0]       row_low,      // first window row of the next output row
  output logic [1:0][3:0]       row_phase,

  // COLUMNS, IN R1
  input  logic                  r1_valid,
  input  logic                  r1_ref,
  input  logic [2:0]            r1_pair,      // {g, m}
  output logic [LANES-1:0][4:0] offset,       // valid in H1
  output logic [LANES-1:0][3:0] phase
);

  localparam int LAST_PAIR = 8 / LANES - 1;   // last pair index m of a column group

  // ROW ACCUMULATORS
  logic [1:0][14:0] row_q;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        row_q[x] <= '0;
      end else if (row_start) begin
        row_q[x] <= {5'd0, start_frac_y[x]};
      end else if (row_advance) begin
        row_q[x] <= row_q[x] + {3'd0, step_y[x]};
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_row
    assign row_low[x] = row_q[x][14:10];
    assign row_phase[x] = row_q[x][9:6];
  end

  // COLUMN ACCUMULATORS
  // Each lane keeps the position of its next column per reference, relative to the
  // first sample of the column group's segment. The first pair of a period restarts
  // at lane_start, and the step into group 1 also takes off 1024*base_1.
  logic group_start;
  logic group_end;

  assign group_start = r1_pair == 3'd0;
  assign group_end = !r1_pair[2] && (r1_pair[1:0] == 2'(LAST_PAIR));

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0][14:0] column_q;
    logic [14:0]      current;
    logic [4:0]       offset_q;
    logic [3:0]       phase_q;

    assign current = group_start ? lane_start[r1_ref][k] : column_q[r1_ref];

    always_ff @(posedge clk) begin
      if (r1_valid) begin
        offset_q <= current[14:10];
        phase_q <= current[9:6];
        if (group_end) begin
          column_q[r1_ref] <= current + 15'(group_step[r1_ref]);
        end else begin
          column_q[r1_ref] <= current + 15'(lane_step[r1_ref]);
        end
      end
    end

    assign offset[k] = offset_q;
    assign phase[k] = phase_q;
  end

endmodule
