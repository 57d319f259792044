// Period sequencer, buffer ownership, stage tokens and root gate enables of the pipeline.
module pipe_ctrl
  import waterbuck_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                stall,

  // COMMANDS
  input  logic                head_valid,
  input  command_t            head,
  output logic                pop,
  output logic                pop_mask_error,
  output logic                order_error,

  // REFERENCE HALVES AND PORTS
  input  logic                wr_issue,
  input  logic                wr_ref,
  input  logic                wr_half,
  input  logic                wr_last,
  input  logic                wr_blocked,
  input  logic                wr_pending,      // a word that can be written waits
  output logic [3:0]          complete,        // bit 2*ref+half
  output logic [1:0]          port_busy,
  output logic                rd_valid,
  output logic                rd_ref,
  output logic [7:0]          rd_addr,

  // MASK SLOTS
  input  logic [7:0]          mask_full,
  input  logic [7:0]          mask_bad,
  input  logic                mask_write,      // write issued to a mask macro
  input  logic                mask_pending,    // operation held in the mask pin registers

  // POSITION
  output logic [1:0][LANES-1:0][14:0] lane_start,
  output logic [1:0][13:0]    lane_step,
  output logic [1:0][15:0]    group_step,
  output logic [1:0][11:0]    step_y,
  output logic                row_start,
  output logic [1:0][9:0]     start_frac_y,
  output logic                row_advance,
  input  logic [1:0][4:0]     row_low,
  input  logic [1:0][3:0]     row_phase,

  // TOKENS AND GATES
  output token_t [STAGES-1:0] stage,
  output lane_work_t [STAGES-1:0][LANES-1:0] lanes,   // three-lane stream only
  output logic [GATES-1:0]    gate_enable,
  output logic                busy,

  // LATENCY CHECK
  output logic [4:0]          stamp_now,
  output logic [1:0][4:0]     beat_stamp,
  output logic [1:0]          beat_fresh
);

  typedef struct packed {
    logic [1:0]      run_h;
    logic [1:0][5:0] h_row;
    logic            run_v;
    logic [3:0]      v_row;
    logic [1:0][2:0] base;
    logic [1:0][3:0] vphase;
    logic            last;
  } plan_t;

  typedef struct packed {
    logic             compound;
    logic [2:0]       mode;
    logic [3:0]       weight0;
    logic [3:0]       weight1;
    logic             mask_sign;
    logic             depth10;
    logic             chroma;
    logic [1:0]       quadrant;
    logic [1:0]       filter_x;
    logic [1:0]       filter_y;
    logic [1:0]       half;
    logic [2:0]       mask_slot;
    logic [1:0][LANES-1:0][14:0] lane_start;
    logic [1:0][13:0] lane_step;
    logic [1:0][15:0] group_step;
    logic [1:0][11:0] step_y;
  } current_t;

  logic            run;
  logic            plan_valid_q;
  plan_t           plan_q;
  logic [3:0]      slot_q;
  logic            active_q;         // the current sub-block has periods left
  current_t        current_q;
  logic [1:0][5:0] next_h_q;         // next window row to filter
  logic [4:0]      next_r_q;         // next output row
  logic [1:0]      read_half_q;      // half that the next sub-block reads
  logic [3:0]      complete_q;
  logic [2:0]      mask_next_q;      // mask slot of the next wedge sub-block

  assign run = !stall;
  assign complete = complete_q;

  // PERIOD DECISION
  // A reference filters a new row while the next output row needs it. When the vertical
  // lanes run and a reference has no new row, it filters its newest row again and writes
  // the same values back, so every output row is computed from reads of its own period.
  logic            decide;
  logic [1:0]      reads;
  logic [1:0]      new_row;
  logic [1:0]      ready_v;
  logic            run_v;
  plan_t           continued;

  logic            decide_stream;

  assign decide = (LANES == 3) ? decide_stream : (!plan_valid_q || slot_q == 4'd15);
  assign reads = {current_q.compound, 1'b1};

  for (genvar x = 0; x < 2; x++) begin : g_decide
    logic [5:0] top;                 // last window row of the next output row

    assign top = 6'(row_low[x]) + 6'd7;
    assign new_row[x] = reads[x] && next_h_q[x] <= top;
    assign ready_v[x] = !reads[x] || (new_row[x] ? next_h_q[x] == top : next_h_q[x] == top + 6'd1);
  end

  assign run_v = &ready_v;

  always_comb begin
    continued.run_h = new_row | (reads & {2{run_v}});
    for (int x = 0; x < 2; x++) begin
      continued.h_row[x] = new_row[x] ? next_h_q[x] : next_h_q[x] - 6'd1;
      continued.base[x] = row_low[x][2:0];
    end
    continued.run_v = run_v;
    continued.v_row = next_r_q[3:0];
    continued.vphase = row_phase;
    continued.last = run_v && next_r_q == 5'd15;
  end

  // SUB-BLOCK START
  logic            head_compound;
  logic            head_wedge;
  logic            windows_ready;
  logic            startable;
  logic            start;
  plan_t           started;
  current_t        loaded;

  assign head_compound = head.mode != MODE_SINGLE;
  assign head_wedge = head.mode == MODE_WEDGE;
  assign windows_ready = complete_q[{1'b0, read_half_q[0]}] && (!head_compound || complete_q[{1'b1, read_half_q[1]}]);
  assign startable = head_valid && windows_ready && (!head_wedge || mask_full[mask_next_q]);
  assign start = decide && !active_q && startable;

  always_comb begin
    started = '0;
    started.run_h = {head_compound, 1'b1};
  end

  // The column accumulators step by LANES columns, and the step into group 1 also moves
  // the origin to that group's segment, base_1 = (frac_x + 8*step_x) >> 10.
  always_comb begin
    loaded.compound = head_compound;
    loaded.mode = head.mode;
    loaded.weight0 = head.weight0;
    loaded.weight1 = head.weight1;
    loaded.mask_sign = head.mask_sign;
    loaded.depth10 = head.depth10;
    loaded.chroma = head.plane != 2'd0;
    loaded.quadrant = head.quadrant;
    loaded.filter_x = head.filter_x;
    loaded.filter_y = head.filter_y;
    loaded.half = read_half_q;
    loaded.mask_slot = mask_next_q;
    loaded.step_y = head.step_y;
    for (int x = 0; x < 2; x++) begin
      logic [4:0] base_1;
      for (int k = 0; k < LANES; k++) begin
        loaded.lane_start[x][k] = 15'(head.frac_x[x]) + 15'(k * head.step_x[x]);
      end
      loaded.lane_step[x] = 14'(LANES * head.step_x[x]);
      base_1 = 5'((15'(head.frac_x[x]) + {head.step_x[x], 3'd0}) >> 10);
      loaded.group_step[x] = 16'(LANES * head.step_x[x]) - {1'b0, base_1, 10'd0};
    end
  end

  assign pop = start && run;
  assign pop_mask_error = head_wedge && mask_bad[mask_next_q];

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid_q <= 1'b0;
      slot_q <= '0;
      active_q <= 1'b0;
      next_h_q <= '0;
      next_r_q <= '0;
      read_half_q <= '0;
      mask_next_q <= '0;
    end else if (run) begin
      if (decide) begin
        slot_q <= '0;
        if (active_q) begin
          plan_q <= continued;
          plan_valid_q <= 1'b1;
          for (int x = 0; x < 2; x++) begin
            next_h_q[x] <= next_h_q[x] + 6'(new_row[x]);
          end
          if (run_v) begin
            next_r_q <= next_r_q + 1'b1;
          end
          if (continued.last) begin
            active_q <= 1'b0;
          end
        end else if (startable) begin
          plan_q <= started;
          plan_valid_q <= 1'b1;
          current_q <= loaded;
          active_q <= 1'b1;
          next_h_q[0] <= 6'd1;
          next_h_q[1] <= 6'(head_compound);
          next_r_q <= '0;
          read_half_q <= read_half_q ^ {head_compound, 1'b1};
          if (head_wedge) begin
            mask_next_q <= mask_next_q + 1'b1;
          end
        end else begin
          plan_valid_q <= 1'b0;
        end
      end else begin
        slot_q <= slot_q + 1'b1;
      end
    end
  end

  assign row_start = start;
  assign start_frac_y = head.frac_y;
  assign row_advance = decide && active_q && run_v;
  assign lane_start = current_q.lane_start;
  assign lane_step = current_q.lane_step;
  assign group_step = current_q.group_step;
  assign step_y = current_q.step_y;

  // HALF OWNERSHIP
  // A half is complete from its last word until the sub-block that reads it ends, and a
  // word for it waits in the west buffer meanwhile. The halves are released at the
  // decision that ends the sub-block's last period, after its last read was issued.
  logic release_halves;

  assign release_halves = run && decide && plan_valid_q && plan_q.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
    end else begin
      if (release_halves) begin
        complete_q[{1'b0, current_q.half[0]}] <= 1'b0;
        if (current_q.compound) begin
          complete_q[{1'b1, current_q.half[1]}] <= 1'b0;
        end
      end
      if (wr_issue && wr_last) begin
        complete_q[{wr_ref, wr_half}] <= 1'b1;
      end
    end
  end

  // The block cannot go on when it is idle, the next sub-block waits for a window and
  // the west buffer's head waits for a half that only a sub-block can release.
  assign order_error = !plan_valid_q && !active_q && head_valid && !windows_ready && wr_blocked;

  // TOKEN OF THE SLOT
  token_t issued;
  logic   slot_ref;

  assign slot_ref = slot_q[0];

  always_comb begin
    issued.pv = plan_valid_q;
    issued.h = plan_valid_q && plan_q.run_h[slot_ref];
    issued.v = plan_valid_q && plan_q.run_v && reads[slot_ref];
    issued.b = plan_valid_q && plan_q.run_v && slot_ref;
    issued.slot = slot_q;
    issued.write_slot = plan_q.h_row[slot_ref][2:0];
    issued.base = plan_q.base[slot_ref];
    issued.vphase = plan_q.vphase[slot_ref];
    issued.row = plan_q.v_row;
    issued.filter_x = current_q.filter_x;
    issued.filter_y = current_q.filter_y;
    issued.compound = current_q.compound;
    issued.mode = current_q.mode;
    issued.weight0 = current_q.weight0;
    issued.weight1 = current_q.weight1;
    issued.mask_sign = current_q.mask_sign;
    issued.depth10 = current_q.depth10;
    issued.chroma = current_q.chroma;
    issued.quadrant = current_q.quadrant;
    issued.mask_slot = current_q.mask_slot;
  end

  // Word 2r+g of the half holds window row r of column group g
  token_t     entering;
  token_t     stream_entering;
  logic       stream_ref;
  logic [7:0] stream_addr;

  assign entering = (LANES == 3) ? stream_entering : issued;
  assign rd_valid = entering.h && run;
  assign rd_ref = (LANES == 3) ? stream_ref : slot_ref;
  assign rd_addr = (LANES == 3) ? stream_addr : {current_q.half[slot_ref], plan_q.h_row[slot_ref], slot_q[3]};
  assign port_busy = entering.h ? (rd_ref ? 2'b10 : 2'b01) : 2'b00;

  // STAGE TOKENS
  token_t [STAGES-1:0] token_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (rst) begin
        token_q[i].pv <= 1'b0;
        token_q[i].h <= 1'b0;
        token_q[i].v <= 1'b0;
        token_q[i].b <= 1'b0;
      end else if (run && ((i == 0) ? (entering.pv || token_q[0].pv) : (token_q[i-1].pv || token_q[i].pv))) begin
        token_q[i] <= (i == 0) ? entering : token_q[i-1];
      end
    end
  end

  assign stage = token_q;

  // ROOT GATE ENABLES
  // The stall flop enters each enable last, so its path to the gates stays short. The
  // reference gate opens for any west word that waits for a free half, also in a cycle
  // where its port is read, which keeps the port check off the enable path.
  logic r0_op_q;                     // operation held in the reference pin registers
  logic mask_read;
  logic mask_capture;
  logic mask_read_stream;
  logic mask_capture_stream;
  logic chroma_read;
  logic [GATES-1:0] unit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_op_q <= 1'b0;
    end else if (run) begin
      r0_op_q <= rd_valid || wr_issue;
    end
  end

  assign mask_read = (LANES == 3) ? mask_read_stream : token_q[V1].b && token_q[V1].mode == MODE_WEDGE && !token_q[V1].slot[1];
  assign mask_capture = (LANES == 3) ? mask_capture_stream : token_q[V3].b && token_q[V3].mode == MODE_WEDGE && !token_q[V3].slot[1];
  assign chroma_read = token_q[V3].b && token_q[V3].mode == MODE_DIFFERENCE && token_q[V3].chroma;

  assign unit_busy[GATE_REF] = entering.h || wr_pending || r0_op_q || token_q[R1].h;
  assign unit_busy[GATE_HLANE] = row_start || row_advance || token_q[R1].h || token_q[H1].h || token_q[H2].h;
  assign unit_busy[GATE_WINDOW] = token_q[H3].h || token_q[V1].v;
  assign unit_busy[GATE_VLANE] = token_q[V1].v || token_q[V2].v || token_q[V3].v;
  assign unit_busy[GATE_BLEND] = mask_write || mask_pending || mask_read || mask_capture || chroma_read || token_q[B1].v || token_q[B1].b || token_q[B2].b;
  assign unit_busy[GATE_OUTPUT] = token_q[O1].b;

  assign gate_enable = {GATES{rst}} | (unit_busy & {GATES{run}});

  // STATUS
  logic tokens_valid;

  always_comb begin
    tokens_valid = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      tokens_valid = tokens_valid || token_q[i].pv;
    end
  end

  assign busy = head_valid || plan_valid_q || active_q || tokens_valid;

  // LATENCY CHECK
  // These registers serve only the assertion on the output latency. Each column pair
  // keeps the unstalled cycle of its first reference read in the current period.
  logic [4:0]      stamp_q;
  logic [7:0][4:0] pair_stamp_q;
  logic [7:0]      pair_fresh_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_q <= '0;
      pair_fresh_q <= '0;
    end else if (run) begin
      stamp_q <= stamp_q + 1'b1;
      if (token_q[R0].v && !token_q[R0].slot[0]) begin
        pair_stamp_q[token_q[R0].slot[3:1]] <= stamp_q;
        pair_fresh_q[token_q[R0].slot[3:1]] <= token_q[R0].h;
      end else if (token_q[R0].v && token_q[R0].h && !pair_fresh_q[token_q[R0].slot[3:1]]) begin
        pair_stamp_q[token_q[R0].slot[3:1]] <= stamp_q;
        pair_fresh_q[token_q[R0].slot[3:1]] <= 1'b1;
      end
    end
  end

  assign stamp_now = stamp_q;

  logic [1:0][4:0] stream_stamp;
  logic [1:0]      stream_fresh;

  for (genvar part = 0; part < 2; part++) begin : g_beat
    assign beat_stamp[part] = (LANES == 3) ? stream_stamp[part] : pair_stamp_q[{token_q[O2].slot[3:2], 1'(part)}];
    assign beat_fresh[part] = (LANES == 3) ? stream_fresh[part] : pair_fresh_q[{token_q[O2].slot[3:2], 1'(part)}];
  end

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

  // Every period does some work, so a running sub-block never idles a period
  assert property (@(posedge clk) reset_seen_q && !rst && decide && active_q |-> (|new_row) || run_v);

  // THREE-LANE STREAM
  // The row slots are those of the period sequencer, decided one slot ahead into plan_q.
  // Lane k takes position 3n+k of cycle pair n, reference 0 in the even cycle, so a pair
  // can run from one slot into the next. It never runs into the next sub-block, which is
  // decided only when the last pair of the one before leaves its last slot.
  if (LANES == 3) begin : g_stream
    logic       pending_q;                 // plan_q holds the next slot
    plan_t      slot_plan_q;               // slot of lane 0's column
    logic [3:0] column_q;                  // lane 0's column
    logic       odd_q;                     // reference 1 cycle of the pair
    logic       leave;

    assign leave = plan_valid_q && odd_q && column_q >= 4'd13;
    assign decide_stream = !pending_q && (!plan_valid_q || active_q || leave);

    // SLOT QUEUE
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
        column_q <= '0;
        odd_q <= 1'b0;
      end else if (run) begin
        if (leave) begin
          pending_q <= 1'b0;
        end else if (decide_stream && plan_valid_q) begin
          pending_q <= 1'b1;
        end
        odd_q <= plan_valid_q && !odd_q;
        if (!plan_valid_q || (leave && slot_plan_q.last)) begin
          column_q <= '0;
        end else if (odd_q) begin
          column_q <= column_q + 4'd3;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        if (decide_stream && (!plan_valid_q || leave)) begin
          slot_plan_q <= active_q ? continued : started;
        end else if (leave) begin
          slot_plan_q <= plan_q;
        end
      end
    end

    // LANES OF THE CYCLE
    // The port reads the word that holds the cycle's last filtered column. A lane in the
    // other word takes the second segment register, which holds the word of the previous
    // cycle that served this reference.
    lane_work_t [LANES-1:0] issued_lanes;
    logic [LANES-1:0][6:0]  word;
    logic [1:0]             last_lane;

    always_comb begin
      last_lane = 2'd0;
      for (int k = 0; k < LANES; k++) begin
        logic  next_slot;
        logic  live;
        plan_t plan;

        next_slot = 5'(column_q) + 5'(k) >= 5'd16;
        plan = next_slot ? plan_q : slot_plan_q;
        live = plan_valid_q && !(next_slot && slot_plan_q.last);
        issued_lanes[k].h = live && plan.run_h[odd_q];
        issued_lanes[k].v = live && plan.run_v && reads[odd_q];
        issued_lanes[k].b = live && plan.run_v && odd_q;
        issued_lanes[k].take_previous = 1'b0;
        issued_lanes[k].column = column_q + 4'(k);
        issued_lanes[k].write_slot = plan.h_row[odd_q][2:0];
        issued_lanes[k].base = plan.base[odd_q];
        issued_lanes[k].vphase = plan.vphase[odd_q];
        issued_lanes[k].row = plan.v_row;
        word[k] = {plan.h_row[odd_q], issued_lanes[k].column[3]};
        if (issued_lanes[k].h) begin
          last_lane = 2'(k);
        end
      end
      for (int k = 0; k < LANES; k++) begin
        issued_lanes[k].take_previous = issued_lanes[k].h && issued_lanes[k].column[3] != issued_lanes[last_lane].column[3];
      end
    end

    always_comb begin
      stream_entering = issued;
      stream_entering.pv = plan_valid_q;
      stream_entering.h = 1'b0;
      stream_entering.v = 1'b0;
      stream_entering.b = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        stream_entering.h = stream_entering.h || issued_lanes[k].h;
        stream_entering.v = stream_entering.v || issued_lanes[k].v;
        stream_entering.b = stream_entering.b || issued_lanes[k].b;
      end
      stream_entering.slot = {3'd0, odd_q};
      stream_entering.write_slot = '0;
      stream_entering.base = '0;
      stream_entering.vphase = '0;
      stream_entering.row = '0;
    end

    assign stream_ref = odd_q;
    assign stream_addr = {current_q.half[odd_q], word[last_lane]};

    // LANE TOKENS
    // They move with the stage tokens, whose valid bits they share.
    lane_work_t [STAGES-1:0][LANES-1:0] lanes_q;

    always_ff @(posedge clk) begin
      for (int i = 0; i < STAGES; i++) begin
        if (rst) begin
          for (int k = 0; k < LANES; k++) begin
            lanes_q[i][k].h <= 1'b0;
            lanes_q[i][k].v <= 1'b0;
            lanes_q[i][k].b <= 1'b0;
          end
        end else if (run && ((i == 0) ? (entering.pv || token_q[0].pv) : (token_q[i-1].pv || token_q[i].pv))) begin
          lanes_q[i] <= (i == 0) ? issued_lanes : lanes_q[i-1];
        end
      end
    end

    assign lanes = lanes_q;

    // MASK WORDS
    // A pair reads a new mask word when one of its blended columns starts a word. Its
    // earlier lanes then take the word read before.
    logic [LANES-1:0] v1_word_start;
    logic [LANES-1:0] v3_word_start;

    for (genvar k = 0; k < LANES; k++) begin : g_mask
      assign v1_word_start[k] = lanes_q[V1][k].b && lanes_q[V1][k].column[1:0] == 2'd0;
      assign v3_word_start[k] = lanes_q[V3][k].b && lanes_q[V3][k].column[1:0] == 2'd0;
    end

    assign mask_read_stream = token_q[V1].mode == MODE_WEDGE && |v1_word_start;
    assign mask_capture_stream = token_q[V3].mode == MODE_WEDGE && |v3_word_start;

    // LATENCY CHECK
    // A beat spans two cycle pairs. For each, the earliest read that feeds its columns
    // there is kept: the pair's reference 0 read, or the read of the cycle pair before
    // where a lane takes the second segment register. The pair's reference 1 token is in
    // R0 and its reference 0 token in R1 when they are recorded. Lower lanes come last in
    // the loop, so the first column of the beat in the pair sets the entry.
    logic [15:0][4:0] stream_stamp_q;      // {row[0], beat, part}
    logic [15:0]      stream_fresh_q;
    logic [2:0]       done_beat;           // {row[0], beat} completed in the O2 pair

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_fresh_q <= '0;
      end else if (run && token_q[R0].pv && token_q[R0].slot[0]) begin
        for (int k = LANES - 1; k >= 0; k--) begin
          logic       early_h;
          logic       early_previous;
          logic       late_h;
          logic       late_previous;
          logic [3:0] late_column;
          logic [3:0] entry;
          logic [4:0] age;

          early_h = lanes_q[R1][k].h;
          early_previous = lanes_q[R1][k].take_previous;
          late_h = lanes_q[R0][k].h;
          late_previous = lanes_q[R0][k].take_previous;
          late_column = lanes_q[R0][k].column;
          entry = {lanes_q[R0][k].row[0], late_column[3:2], 2'(k) < late_column[1:0]};
          if (early_h && early_previous) begin
            age = 5'd3;
          end else if (late_h && late_previous) begin
            age = 5'd2;
          end else if (early_h) begin
            age = 5'd1;
          end else begin
            age = 5'd0;
          end
          if (lanes_q[R0][k].b) begin
            stream_stamp_q[entry] <= stamp_q - age;
            stream_fresh_q[entry] <= early_h || late_h;
          end
        end
      end
    end

    always_comb begin
      done_beat = '0;
      for (int k = 0; k < LANES; k++) begin
        if (lanes_q[O2][k].b && lanes_q[O2][k].column[1:0] == 2'd3) begin
          done_beat = {lanes_q[O2][k].row[0], lanes_q[O2][k].column[3:2]};
        end
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign stream_stamp[part] = stream_stamp_q[{done_beat, 1'(part)}];
      assign stream_fresh[part] = stream_fresh_q[{done_beat, 1'(part)}];
    end

    // A pair that runs into the next slot finds it decided
    assert property (@(posedge clk) reset_seen_q && !rst && plan_valid_q && column_q >= 4'd14 && !slot_plan_q.last |-> pending_q);
  end else begin : g_pair
    assign decide_stream = 1'b0;
    assign stream_entering = issued;
    assign stream_ref = 1'b0;
    assign stream_addr = '0;
    assign mask_read_stream = 1'b0;
    assign mask_capture_stream = 1'b0;
    assign stream_stamp = '0;
    assign stream_fresh = '0;
    assign lanes = '0;
  end

endmodule
