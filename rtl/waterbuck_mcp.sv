// Waterbuck-MCP, AV1 scaled-reference inter predictor and compound blender.
module waterbuck_mcp
  import waterbuck_pkg::*;
#(
  parameter int LANES = 2,
  parameter int BASE_REVISION = 1  // new mask sets of this macro, ID bits 7:4
) (
  input  logic         clk,
  input  logic         rst_n,

  // WEST
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic         ref_sel,
  input  logic [7:0]   ref_addr,
  input  logic         ref_last,
  input  logic [255:0] ref_data,

  // NORTH
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         mask_valid,
  output logic         mask_ready,
  input  logic [27:0]  mask_data,

  // EAST
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic         pred_last,
  output logic [39:0]  pred_data,

  // SOUTH
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic core_rst;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_out(core_rst)
  );

  // REGISTER SIDE
  logic        core_depth10;
  logic        accept_next;
  logic [6:0]  clear_errors;
  logic [6:0]  core_error;
  logic [19:0] core_error_pos;
  logic [31:0] core_count;
  logic        core_busy;

  // ID FIELDS
  localparam logic [15:0] ID_IDENTIFIER = 16'h5742;
  localparam logic [7:0] ID_LANES = 8'(LANES - 1);
  localparam logic [3:0] ID_BASE_REVISION = 4'(BASE_REVISION);
  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
  localparam logic [31:0] BLOCK_ID = {ID_IDENTIFIER, ID_LANES, ID_BASE_REVISION, ID_METAL_REVISION};

  reg_block #(
    .BLOCK_ID(BLOCK_ID)
  ) u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .clk(clk),
    .core_rst(core_rst),
    .core_error(core_error),
    .core_error_pos(core_error_pos),
    .core_count(core_count),
    .core_busy(core_busy),
    .core_depth10(core_depth10),
    .core_accept_next(accept_next),
    .core_clear_errors(clear_errors)
  );

  // ROOT CLOCK GATES
  // The six gates stand together near the clock root. The stall flop drives their
  // enables in the cycle before the edge that they stop.
  logic [GATES-1:0] gate_enable;
  logic             ref_clk;
  logic             hlane_clk;
  logic             window_clk;
  logic             vlane_clk;
  logic             blend_clk;
  logic             output_clk;

  clock_gate u_gate_ref (
    .clk(clk),
    .enable(gate_enable[GATE_REF]),
    .test_enable(scan_en),
    .gclk(ref_clk)
  );

  clock_gate u_gate_hlane (
    .clk(clk),
    .enable(gate_enable[GATE_HLANE]),
    .test_enable(scan_en),
    .gclk(hlane_clk)
  );

  clock_gate u_gate_window (
    .clk(clk),
    .enable(gate_enable[GATE_WINDOW]),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  clock_gate u_gate_vlane (
    .clk(clk),
    .enable(gate_enable[GATE_VLANE]),
    .test_enable(scan_en),
    .gclk(vlane_clk)
  );

  clock_gate u_gate_blend (
    .clk(clk),
    .enable(gate_enable[GATE_BLEND]),
    .test_enable(scan_en),
    .gclk(blend_clk)
  );

  clock_gate u_gate_output (
    .clk(clk),
    .enable(gate_enable[GATE_OUTPUT]),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  // COMMAND QUEUE
  logic     head_valid;
  command_t head;
  logic     pop;
  logic     pop_mask_error;
  logic     order_error;

  cmd_queue u_cmd_queue (
    .clk(clk),
    .rst(core_rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .accept_next(accept_next),
    .depth10(core_depth10),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .pop_mask_error(pop_mask_error),
    .order_error(order_error),
    .clear_errors(clear_errors),
    .error(core_error),
    .error_pos(core_error_pos)
  );

  // WEST INPUT BUFFER
  logic         stall;
  logic [3:0]   complete;
  logic [1:0]   port_busy;
  logic         wr_issue;
  logic         wr_ref;
  logic [7:0]   wr_addr;
  logic         wr_last;
  logic [239:0] wr_data;
  logic         wr_blocked;
  logic         wr_pending;

  ref_inbuf u_ref_inbuf (
    .clk(clk),
    .rst(core_rst),
    .run(!stall),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_sel(ref_sel),
    .ref_addr(ref_addr),
    .ref_last(ref_last),
    .ref_data(ref_data[239:0]),
    .complete(complete),
    .port_busy(port_busy),
    .wr_issue(wr_issue),
    .wr_ref(wr_ref),
    .wr_addr(wr_addr),
    .wr_last(wr_last),
    .wr_data(wr_data),
    .head_blocked(wr_blocked),
    .head_pending(wr_pending)
  );

  // SEQUENCER
  token_t [STAGES-1:0] stage;
  lane_work_t [STAGES-1:0][LANES-1:0] lanes;
  logic                rd_valid;
  logic                rd_ref;
  logic [7:0]          rd_addr;
  logic [7:0]          mask_full;
  logic [7:0]          mask_bad;
  logic                mask_write;
  logic                mask_pending;
  logic [1:0][LANES-1:0][14:0] lane_start;
  logic [1:0][13:0]    lane_step;
  logic [1:0][15:0]    group_step;
  logic [1:0][11:0]    step_y;
  logic                row_start;
  logic [1:0][9:0]     start_frac_y;
  logic                row_advance;
  logic [1:0][4:0]     row_low;
  logic [1:0][3:0]     row_phase;
  logic                control_busy;
  logic [4:0]          stamp_now;
  logic [1:0][4:0]     beat_stamp;
  logic [1:0]          beat_fresh;

  pipe_ctrl #(
    .LANES(LANES)
  ) u_pipe_ctrl (
    .clk(clk),
    .rst(core_rst),
    .stall(stall),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .pop_mask_error(pop_mask_error),
    .order_error(order_error),
    .wr_issue(wr_issue),
    .wr_ref(wr_ref),
    .wr_half(wr_addr[7]),
    .wr_last(wr_last),
    .wr_blocked(wr_blocked),
    .wr_pending(wr_pending),
    .complete(complete),
    .port_busy(port_busy),
    .rd_valid(rd_valid),
    .rd_ref(rd_ref),
    .rd_addr(rd_addr),
    .mask_full(mask_full),
    .mask_bad(mask_bad),
    .mask_write(mask_write),
    .mask_pending(mask_pending),
    .lane_start(lane_start),
    .lane_step(lane_step),
    .group_step(group_step),
    .step_y(step_y),
    .row_start(row_start),
    .start_frac_y(start_frac_y),
    .row_advance(row_advance),
    .row_low(row_low),
    .row_phase(row_phase),
    .stage(stage),
    .lanes(lanes),
    .gate_enable(gate_enable),
    .busy(control_busy),
    .stamp_now(stamp_now),
    .beat_stamp(beat_stamp),
    .beat_fresh(beat_fresh)
  );

  // POSITION
  logic [LANES-1:0][4:0] offset;
  logic [LANES-1:0][3:0] phase;
  logic [LANES-1:0]      r1_lane_valid;
  logic [LANES-1:0][3:0] r1_column;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_r1
    assign r1_lane_valid[lane] = lanes[R1][lane].h;
    assign r1_column[lane] = lanes[R1][lane].column;
  end

  position #(
    .LANES(LANES)
  ) u_position (
    .clk(hlane_clk),
    .rst(core_rst),
    .lane_start(lane_start),
    .lane_step(lane_step),
    .group_step(group_step),
    .step_y(step_y),
    .row_start(row_start),
    .start_frac_y(start_frac_y),
    .row_advance(row_advance),
    .row_low(row_low),
    .row_phase(row_phase),
    .r1_valid(stage[R1].h),
    .r1_ref(stage[R1].slot[0]),
    .r1_pair(stage[R1].slot[3:1]),
    .r1_lane_valid(r1_lane_valid),
    .r1_column(r1_column),
    .offset(offset),
    .phase(phase)
  );

  // REFERENCE BUFFERS
  logic [239:0] segment;
  logic [239:0] previous;

  ref_buffer #(
    .LANES(LANES)
  ) u_ref_buffer (
    .clk(ref_clk),
    .rst(core_rst),
    .rd_valid(rd_valid),
    .rd_ref(rd_ref),
    .rd_addr(rd_addr),
    .wr_valid(wr_issue),
    .wr_ref(wr_ref),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .capture({stage[R1].h && stage[R1].slot[0], stage[R1].h && !stage[R1].slot[0]}),
    .lanes_segment(segment),
    .lanes_previous(previous)
  );

  // HORIZONTAL LANES
  // The two-lane datapath stays in place at three lanes, where nothing reads it, so it
  // keeps its own width there.
  localparam int PAIR_LANES = (LANES == 3) ? 2 : LANES;

  logic signed [15:0] intermediate [PAIR_LANES];

  for (genvar lane = 0; lane < PAIR_LANES; lane++) begin : g_hlane
    hfilter_lane u_hfilter (
      .clk(hlane_clk),
      .rst(core_rst),
      .h1_valid(stage[H1].h),
      .h2_valid(stage[H2].h),
      .segment(segment),
      .offset(offset[lane]),
      .phase(phase[lane]),
      .filter(stage[H1].filter_x),
      .sample(intermediate[lane])
    );
  end

  // VERTICAL WINDOW
  logic signed [15:0] taps [PAIR_LANES][8];

  vwindow #(
    .LANES(PAIR_LANES)
  ) u_vwindow (
    .clk(window_clk),
    .wr_en(stage[H3].h),
    .wr_ref(stage[H3].slot[0]),
    .wr_slot(stage[H3].write_slot),
    .wr_pair(stage[H3].slot[3:1]),
    .wr_data(intermediate),
    .rd_en(stage[V1].v),
    .rd_ref(stage[V1].slot[0]),
    .rd_base(stage[V1].base),
    .rd_pair(stage[V1].slot[3:1]),
    .taps(taps)
  );

  // VERTICAL LANES
  logic signed [16:0] prediction [PAIR_LANES];

  for (genvar lane = 0; lane < PAIR_LANES; lane++) begin : g_vlane
    vfilter_lane u_vfilter (
      .clk(vlane_clk),
      .v1_valid(stage[V1].v),
      .v2_valid(stage[V2].v),
      .v3_valid(stage[V3].v),
      .phase(stage[V1].vphase),
      .filter(stage[V1].filter_y),
      .compound(stage[V1].compound),
      .taps(taps[lane]),
      .pred(prediction[lane])
    );
  end

  // MASKS
  logic            mask_head_valid;
  logic [27:0]     mask_head_data;
  logic [1:0][6:0] wedge_weights;
  logic [3:0][6:0] mask_word;
  logic            stream_mask_read;
  logic [5:0]      stream_mask_word;
  logic            stream_mask_capture;

  mask_inbuf u_mask_inbuf (
    .clk(clk),
    .rst(core_rst),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_data(mask_data),
    .head_valid(mask_head_valid),
    .head_data(mask_head_data),
    .pop(mask_write)
  );

  // Word 4r + 2g + m/2 of a mask holds the four weights of row r from column 8g + 2m
  mask_buffer u_mask_buffer (
    .clk(clk),
    .gclk(blend_clk),
    .rst(core_rst),
    .run(!stall),
    .head_valid(mask_head_valid),
    .head_data(mask_head_data),
    .write(mask_write),
    .rd_valid((LANES == 3) ? stream_mask_read : stage[V1].b && stage[V1].mode == MODE_WEDGE && !stage[V1].slot[1]),
    .rd_slot(stage[V1].mask_slot),
    .rd_word((LANES == 3) ? stream_mask_word : {stage[V1].row, stage[V1].slot[3:2]}),
    .capture((LANES == 3) ? stream_mask_capture : stage[V3].b && stage[V3].mode == MODE_WEDGE && !stage[V3].slot[1]),
    .capture_macro(stage[V3].mask_slot[2]),
    .upper((LANES == 3) ? 1'b0 : stage[B1].slot[1]),
    .weights(wedge_weights),
    .word(mask_word),
    .full(mask_full),
    .bad(mask_bad),
    .pending(mask_pending)
  );

  // BLEND
  logic signed [16:0] prediction0 [PAIR_LANES];
  logic [6:0]         chroma_weights [2];
  logic [6:0]         mask_weights [PAIR_LANES];
  logic [6:0]         difference_weights [PAIR_LANES];
  logic [9:0]         blended [PAIR_LANES];

  pair_align #(
    .LANES(PAIR_LANES)
  ) u_pair_align (
    .clk(blend_clk),
    .hold(stage[B1].v && !stage[B1].slot[0]),
    .pred(prediction),
    .pred0(prediction0)
  );

  chroma_mask u_chroma_mask (
    .clk(blend_clk),
    .wr_en(stage[B2].b && stage[B2].mode == MODE_DIFFERENCE && !stage[B2].chroma),
    .quadrant(stage[B2].quadrant),
    .wr_row(stage[B2].row),
    .wr_pair(stage[B2].slot[3:1]),
    .wr_m(difference_weights),
    .rd_en(stage[V3].b && stage[V3].mode == MODE_DIFFERENCE && stage[V3].chroma),
    .rd_row(stage[V3].row),
    .rd_pair(stage[V3].slot[3:1]),
    .rd_m(chroma_weights)
  );

  for (genvar lane = 0; lane < PAIR_LANES; lane++) begin : g_mask_weight
    assign mask_weights[lane] = (stage[B1].mode == MODE_WEDGE) ? wedge_weights[lane] : chroma_weights[lane];
  end

  // At three lanes nothing writes this datapath, so its blend takes no valid there and its
  // range check is not armed on the unknown samples that the unread lanes hold.
  blend #(
    .LANES(PAIR_LANES)
  ) u_blend (
    .clk(blend_clk),
    .rst(core_rst),
    .b1_valid((LANES == 3) ? 1'b0 : stage[B1].b),
    .b2_valid((LANES == 3) ? 1'b0 : stage[B2].b),
    .p0(prediction0),
    .p1(prediction),
    .mode(stage[B1].mode),
    .weight0(stage[B1].weight0),
    .weight1(stage[B1].weight1),
    .mask_sign(stage[B1].mask_sign),
    .depth10(stage[B1].depth10),
    .chroma(stage[B1].chroma),
    .mask_w(mask_weights),
    .dw_m(difference_weights),
    .out(blended)
  );

  // OUTPUT
  logic            output_busy;
  logic [2:0]      stream_valid;
  logic [2:0][3:0] stream_column;
  logic [2:0][3:0] stream_row;
  logic [2:0][9:0] stream_samples;
  logic            stream_beat;

  pred_out #(
    .LANES(LANES)
  ) u_pred_out (
    .clk(clk),
    .gclk(output_clk),
    .rst(core_rst),
    .o1_valid((LANES == 3) ? 1'b0 : stage[O1].b),
    .o1_upper((LANES == 3) ? 1'b0 : stage[O1].slot[1]),
    .o1_last((LANES == 3) ? 1'b0 : stage[O1].row == 4'd15 && stage[O1].slot[3:1] == 3'd7),
    .samples((LANES == 3) ? '0 : {blended[1], blended[0]}),
    .stream_valid(stream_valid),
    .stream_column(stream_column),
    .stream_row(stream_row),
    .stream_samples(stream_samples),
    .o2_beat((LANES == 3) ? stream_beat : stage[O2].b && stage[O2].slot[1]),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_last(pred_last),
    .pred_data(pred_data),
    .stall(stall),
    .busy(output_busy),
    .count(core_count),
    .stamp_now(stamp_now),
    .beat_stamp(beat_stamp),
    .beat_fresh(beat_fresh)
  );

  assign core_busy = control_busy || output_busy;

  // THREE-LANE DATAPATH
  // The lanes take the column stream's own work bits and fields from the lane tokens, and
  // the command's fields from the stage tokens. The two-lane units above stay in place and
  // are left unread.
  if (LANES == 3) begin : g_stream
    logic [LANES-1:0]      h3_write;
    logic [LANES-1:0][2:0] h3_slot;
    logic [LANES-1:0][3:0] h3_column;
    logic [LANES-1:0]      v1_read;
    logic [LANES-1:0][2:0] v1_base;
    logic [LANES-1:0][3:0] v1_column;
    logic [LANES-1:0]      b1_lane;
    logic [LANES-1:0][3:0] b1_column;
    logic [LANES-1:0]      b2_write;
    logic [LANES-1:0][3:0] b2_row;
    logic [LANES-1:0][3:0] b2_column;
    logic [LANES-1:0]      v3_read;
    logic [LANES-1:0][3:0] v3_row;
    logic [LANES-1:0][3:0] v3_column;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_field
      assign h3_write[lane] = lanes[H3][lane].h;
      assign h3_slot[lane] = lanes[H3][lane].write_slot;
      assign h3_column[lane] = lanes[H3][lane].column;
      assign v1_read[lane] = lanes[V1][lane].v;
      assign v1_base[lane] = lanes[V1][lane].base;
      assign v1_column[lane] = lanes[V1][lane].column;
      assign b1_lane[lane] = lanes[B1][lane].b;
      assign b1_column[lane] = lanes[B1][lane].column;
      assign b2_write[lane] = lanes[B2][lane].b && stage[B2].mode == MODE_DIFFERENCE && !stage[B2].chroma;
      assign b2_row[lane] = lanes[B2][lane].row;
      assign b2_column[lane] = lanes[B2][lane].column;
      assign v3_read[lane] = lanes[V3][lane].b && stage[V3].mode == MODE_DIFFERENCE && stage[V3].chroma;
      assign v3_row[lane] = lanes[V3][lane].row;
      assign v3_column[lane] = lanes[V3][lane].column;
      assign stream_valid[lane] = lanes[O1][lane].b;
      assign stream_column[lane] = lanes[O1][lane].column;
      assign stream_row[lane] = lanes[O1][lane].row;
    end

    // HORIZONTAL LANES
    // The last lane of a cycle always lies in the word that is read, so it never takes
    // the second segment register.
    logic signed [15:0] stream_intermediate [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hlane
      hfilter_stream_lane u_hfilter (
        .clk(hlane_clk),
        .rst(core_rst),
        .h1_valid(lanes[H1][lane].h),
        .h2_valid(lanes[H2][lane].h),
        .segment(segment),
        .previous(previous),
        .take_previous((lane == LANES - 1) ? 1'b0 : lanes[H1][lane].take_previous),
        .offset(offset[lane]),
        .phase(phase[lane]),
        .filter(stage[H1].filter_x),
        .sample(stream_intermediate[lane])
      );
    end

    // VERTICAL WINDOW
    logic signed [15:0] stream_taps [LANES][8];

    vwindow_stream #(
      .LANES(LANES)
    ) u_vwindow (
      .clk(window_clk),
      .wr_ref(stage[H3].slot[0]),
      .wr_en(h3_write),
      .wr_slot(h3_slot),
      .wr_column(h3_column),
      .wr_data(stream_intermediate),
      .rd_ref(stage[V1].slot[0]),
      .rd_en(v1_read),
      .rd_base(v1_base),
      .rd_column(v1_column),
      .taps(stream_taps)
    );

    // MASK WORDS
    // A pair reads the mask word that one of its blended columns starts.
    logic [LANES-1:0] v1_word_start;
    logic [LANES-1:0] v3_word_start;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_word_start
      assign v1_word_start[lane] = lanes[V1][lane].b && lanes[V1][lane].column[1:0] == 2'd0;
      assign v3_word_start[lane] = lanes[V3][lane].b && lanes[V3][lane].column[1:0] == 2'd0;
    end

    always_comb begin
      stream_mask_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (v1_word_start[lane]) begin
          stream_mask_word = {lanes[V1][lane].row, lanes[V1][lane].column[3:2]};
        end
      end
    end

    assign stream_mask_read = stage[V1].mode == MODE_WEDGE && |v1_word_start;
    assign stream_mask_capture = stage[V3].mode == MODE_WEDGE && |v3_word_start;

    logic [6:0] stream_wedge [LANES];

    mask_stream #(
      .LANES(LANES)
    ) u_mask_stream (
      .clk(blend_clk),
      .capture(stream_mask_capture),
      .word(mask_word),
      .lane_b(b1_lane),
      .lane_column(b1_column),
      .weights(stream_wedge)
    );

    // CHROMA MASK
    logic [6:0] stream_chroma [LANES];
    logic [6:0] stream_difference [LANES];

    chroma_mask_stream #(
      .LANES(LANES)
    ) u_chroma_mask (
      .clk(blend_clk),
      .wr_en(b2_write),
      .quadrant(stage[B2].quadrant),
      .wr_row(b2_row),
      .wr_column(b2_column),
      .wr_m(stream_difference),
      .rd_en(v3_read),
      .rd_row(v3_row),
      .rd_column(v3_column),
      .rd_m(stream_chroma)
    );

    // VERTICAL LANES AND BLEND
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic signed [16:0] pred [1];
      logic signed [16:0] pred0 [1];
      logic [6:0]         weight [1];
      logic [6:0]         difference [1];
      logic [9:0]         sample [1];

      vfilter_lane u_vfilter (
        .clk(vlane_clk),
        .v1_valid(lanes[V1][lane].v),
        .v2_valid(lanes[V2][lane].v),
        .v3_valid(lanes[V3][lane].v),
        .phase(lanes[V1][lane].vphase),
        .filter(stage[V1].filter_y),
        .compound(stage[V1].compound),
        .taps(stream_taps[lane]),
        .pred(pred[0])
      );

      pair_align #(
        .LANES(1)
      ) u_pair_align (
        .clk(blend_clk),
        .hold(lanes[B1][lane].v && !stage[B1].slot[0]),
        .pred(pred),
        .pred0(pred0)
      );

      assign weight[0] = (stage[B1].mode == MODE_WEDGE) ? stream_wedge[lane] : stream_chroma[lane];

      blend #(
        .LANES(1)
      ) u_blend (
        .clk(blend_clk),
        .rst(core_rst),
        .b1_valid(lanes[B1][lane].b),
        .b2_valid(lanes[B2][lane].b),
        .p0(pred0),
        .p1(pred),
        .mode(stage[B1].mode),
        .weight0(stage[B1].weight0),
        .weight1(stage[B1].weight1),
        .mask_sign(stage[B1].mask_sign),
        .depth10(stage[B1].depth10),
        .chroma(stage[B1].chroma),
        .mask_w(weight),
        .dw_m(difference),
        .out(sample)
      );

      assign stream_difference[lane] = difference[0];
      assign stream_samples[lane] = sample[0];
    end

    // OUTPUT
    // A beat is complete in the pair that holds its fourth column.
    logic [LANES-1:0] o2_fourth;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_fourth
      assign o2_fourth[lane] = lanes[O2][lane].b && lanes[O2][lane].column[1:0] == 2'd3;
    end

    assign stream_beat = |o2_fourth;
  end else begin : g_pair
    assign stream_mask_read = 1'b0;
    assign stream_mask_word = '0;
    assign stream_mask_capture = 1'b0;
    assign stream_valid = '0;
    assign stream_column = '0;
    assign stream_row = '0;
    assign stream_samples = '0;
    assign stream_beat = 1'b0;
  end

  // SCAN
  // The chains are stitched by the flow, which drives scan_out from their last flops.
  assign scan_out = '0;

endmodule
