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
  input  logic [LANES-1:0]      r1_lane_valid, // three-lane stream only
  input  logic [LANES-1:0][3:0] r1_column,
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
    logic             load;
    logic             into_group;
    logic [14:0]      restart;

    // In the three-lane stream a lane's column advances by 3 and wraps into the next
    // slot, where it restarts at frac_x + c*step_x for its column c below 3.
    always_comb begin
      restart = lane_start[r1_ref][0];
      for (int j = 1; j < LANES; j++) begin
        if (r1_column[k] == 4'(j)) begin
          restart = lane_start[r1_ref][j];
        end
      end
    end

    assign load = (LANES == 3) ? r1_lane_valid[k] : r1_valid;
    assign into_group = (LANES == 3) ? (r1_column[k] >= 4'd5 && r1_column[k] <= 4'd7) : group_end;
    assign current = (LANES == 3) ? ((r1_column[k] < 4'(LANES)) ? restart : column_q[r1_ref]) : (group_start ? lane_start[r1_ref][k] : column_q[r1_ref]);

    always_ff @(posedge clk) begin
      if (load) begin
        offset_q <= current[14:10];
        phase_q <= current[9:6];
        if (into_group) begin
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
