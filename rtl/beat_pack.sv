// Packs the column stream's three samples a cycle pair into beats of four columns of one row.
module beat_pack #(
  parameter int LANES = 3
) (
  input  logic                  clk,          // output root gate

  // O1, FROM THE BLEND
  input  logic [LANES-1:0]      o1_valid,
  input  logic [LANES-1:0][3:0] o1_column,
  input  logic [LANES-1:0][3:0] o1_row,
  input  logic [LANES-1:0][9:0] samples,

  // O2
  output logic [39:0]           beat,
  output logic                  beat_last
);

  // BEAT COMPLETION
  // The lanes hold consecutive columns, so at most one of them ends a beat (column 4b+3).
  // Lanes before it complete that beat, and lanes after it start the next one.
  logic       complete;
  logic [1:0] finish;

  always_comb begin
    complete = 1'b0;
    finish = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (o1_valid[lane] && o1_column[lane][1:0] == 2'd3) begin
        complete = 1'b1;
        finish = 2'(lane);
      end
    end
  end

  // OPEN BEAT
  // Columns 4b to 4b+2 wait here for the lane that ends the beat.
  logic [2:0][9:0] open_q;
  logic [3:0][9:0] packed_beat;

  for (genvar part = 0; part < 3; part++) begin : g_part
    logic       late_hit;     // a lane after the end of the beat, or no end in this pair
    logic       early_hit;    // a lane before the end of the beat
    logic [9:0] late_sample;
    logic [9:0] early_sample;

    always_comb begin
      late_hit = 1'b0;
      early_hit = 1'b0;
      late_sample = '0;
      early_sample = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (o1_valid[lane] && o1_column[lane][1:0] == 2'(part)) begin
          if (complete && 2'(lane) < finish) begin
            early_hit = 1'b1;
            early_sample = samples[lane];
          end else begin
            late_hit = 1'b1;
            late_sample = samples[lane];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (late_hit) begin
        open_q[part] <= late_sample;
      end
    end

    assign packed_beat[part] = early_hit ? early_sample : open_q[part];
  end

  assign packed_beat[3] = samples[finish];

  // O2 BEAT REGISTER
  logic [39:0] beat_q;
  logic        beat_last_q;

  always_ff @(posedge clk) begin
    if (complete) begin
      beat_q <= packed_beat;
      beat_last_q <= o1_row[finish] == 4'd15 && o1_column[finish] == 4'd15;
    end
  end

  assign beat = beat_q;
  assign beat_last = beat_last_q;

endmodule
