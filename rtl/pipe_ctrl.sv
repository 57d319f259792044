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

  assign decide = !plan_valid_q || slot_q == 4'd15;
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
  assign rd_valid = issued.h && run;
  assign rd_ref = slot_ref;
  assign rd_addr = {current_q.half[slot_ref], plan_q.h_row[slot_ref], slot_q[3]};
  assign port_busy = issued.h ? (slot_ref ? 2'b10 : 2'b01) : 2'b00;

  // STAGE TOKENS
  token_t [STAGES-1:0] token_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (rst) begin
        token_q[i].pv <= 1'b0;
        token_q[i].h <= 1'b0;
        token_q[i].v <= 1'b0;
        token_q[i].b <= 1'b0;
      end else if (run && ((i == 0) ? (issued.pv || token_q[0].pv) : (token_q[i-1].pv || token_q[i].pv))) begin
        token_q[i] <= (i == 0) ? issued : token_q[i-1];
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
  logic chroma_read;
  logic [GATES-1:0] unit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_op_q <= 1'b0;
    end else if (run) begin
      r0_op_q <= rd_valid || wr_issue;
    end
  end

  assign mask_read = token_q[V1].b && token_q[V1].mode == MODE_WEDGE && !token_q[V1].slot[1];
  assign mask_capture = token_q[V3].b && token_q[V3].mode == MODE_WEDGE && !token_q[V3].slot[1];
  assign chroma_read = token_q[V3].b && token_q[V3].mode == MODE_DIFFERENCE && token_q[V3].chroma;

  assign unit_busy[GATE_REF] = issued.h || wr_pending || r0_op_q || token_q[R1].h;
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

  for (genvar part = 0; part < 2; part++) begin : g_beat
    assign beat_stamp[part] = pair_stamp_q[{token_q[O2].slot[3:2], 1'(part)}];
    assign beat_fresh[part] = pair_fresh_q[{token_q[O2].slot[3:2], 1'(part)}];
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

endmodule
