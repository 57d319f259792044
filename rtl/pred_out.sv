// East output stage: beat packing, the two-entry output buffer and the stall flop.
module pred_out #(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            gclk,            // output root gate
  input  logic            rst,

  // O1, FROM THE BLEND
  input  logic            o1_valid,
  input  logic            o1_upper,        // second pair of the beat
  input  logic            o1_last,         // last pair of the sub-block
  input  logic [1:0][9:0] samples,

  // O1, FROM THE BLEND OF THE COLUMN STREAM
  input  logic [2:0]      stream_valid,
  input  logic [2:0][3:0] stream_column,
  input  logic [2:0][3:0] stream_row,
  input  logic [2:0][9:0] stream_samples,

  // O2
  input  logic            o2_beat,

  // EAST PORT
  output logic            pred_valid,
  input  logic            pred_ready,
  output logic            pred_last,
  output logic [39:0]     pred_data,

  // STALL AND STATUS
  output logic            stall,
  output logic            busy,
  output logic [31:0]     count,

  // LATENCY CHECK
  input  logic [4:0]      stamp_now,
  input  logic [1:0][4:0] beat_stamp,
  input  logic [1:0]      beat_fresh
);

  // BEAT PACKING
  logic [1:0][9:0] low_q;
  logic [39:0]     beat_q;
  logic            beat_last_q;

  always_ff @(posedge gclk) begin
    if (o1_valid && !o1_upper) begin
      low_q <= samples;
    end
  end

  always_ff @(posedge gclk) begin
    if (o1_valid && o1_upper) begin
      beat_q <= {samples, low_q};
      beat_last_q <= o1_last;
    end
  end

  // At three lanes the stream's own packing gives the beat
  logic [39:0] stream_beat;
  logic        stream_last;
  logic [39:0] beat;
  logic        beat_last;

  if (LANES == 3) begin : g_stream
    beat_pack #(
      .LANES(3)
    ) u_beat_pack (
      .clk(gclk),
      .o1_valid(stream_valid),
      .o1_column(stream_column),
      .o1_row(stream_row),
      .samples(stream_samples),
      .beat(stream_beat),
      .beat_last(stream_last)
    );
  end else begin : g_pair
    assign stream_beat = '0;
    assign stream_last = 1'b0;
  end

  assign beat = (LANES == 3) ? stream_beat : beat_q;
  assign beat_last = (LANES == 3) ? stream_last : beat_last_q;

  // OUTPUT BUFFER
  logic        push;
  logic        pop;
  logic        head_valid_q;
  logic [39:0] head_data_q;
  logic        head_last_q;
  logic        second_valid_q;
  logic [39:0] second_data_q;
  logic        second_last_q;
  logic        stall_q;

  // The raw ready only pops the head here, beside its own port, and it selects last
  // between the next states with and without a pop. Everything else sees the
  // registered ready.
  assign push = o2_beat && !stall_q;
  assign pop = head_valid_q && pred_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else if (pop) begin
      head_valid_q <= second_valid_q || push;
      second_valid_q <= second_valid_q && push;
    end else begin
      head_valid_q <= head_valid_q || push;
      second_valid_q <= second_valid_q || (head_valid_q && push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_last_q <= 1'b0;
    end else if (push || head_valid_q) begin
      if (pop) begin
        head_last_q <= second_valid_q ? second_last_q : beat_last;
      end else begin
        head_last_q <= head_valid_q ? head_last_q : beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push || head_valid_q) begin
      if (pop) begin
        head_data_q <= second_valid_q ? second_data_q : beat;
      end else begin
        head_data_q <= head_valid_q ? head_data_q : beat;
      end
    end
  end

  // A pushed beat is copied into the second entry also when it goes to the head, where
  // the copy is never marked valid.
  always_ff @(posedge clk) begin
    if (push) begin
      second_data_q <= beat;
      second_last_q <= beat_last;
    end
  end

  assign pred_valid = head_valid_q;
  assign pred_data = head_data_q;
  assign pred_last = head_last_q;

  // STALL FLOP
  // The stall flop is the east edge's register of pred_ready. It takes the ready and the
  // buffer's occupancy after the same edge, so a stall holds exactly while the registered
  // ready is 0 and both entries are full. Beats are at least two unstalled cycles apart,
  // so no beat arrives before a stall that a full buffer and a low ready call for.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= !pred_ready && (second_valid_q || (head_valid_q && push));
    end
  end

  assign stall = stall_q;

  // SUB-BLOCK COUNT
  // The count takes a registered copy of the last beat's pop, to keep the raw ready off
  // its carry chain.
  logic last_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken_q <= 1'b0;
      count <= '0;
    end else begin
      last_taken_q <= pop && head_last_q;
      if (last_taken_q) begin
        count <= count + 1'b1;
      end
    end
  end

  assign busy = head_valid_q;

  // ASSERTIONS
  // A random start state can drop rst at the first edge, where a disable on its current
  // value no longer masks the checks. They take the sampled rst instead and start once an
  // edge has seen it at 1. Only the checks read the flag, and synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  assert property (@(posedge clk) reset_seen_q && !rst && push |-> !second_valid_q || pop);

  for (genvar part = 0; part < 2; part++) begin : g_latency
    logic [4:0] age;

    assign age = stamp_now - beat_stamp[part];

    // Each pair of a beat is read in the beat's own period and reaches the buffer within
    // 15 unstalled cycles, so it is shown on pred_data within 16.
    assert property (@(posedge clk) reset_seen_q && !rst && push |-> beat_fresh[part] && age <= 5'd15);
  end

endmodule
