// Waterbuck-MCP, AV1 scaled-reference inter predictor and compound blender.
module waterbuck_mcp
  import waterbuck_pkg::*;
#(
  parameter int LANES = 2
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
  logic        settings_valid;
  logic        core_enable;
  logic        core_depth10;
  logic [6:0]  clear_errors;
  logic [6:0]  core_error;
  logic [19:0] core_error_pos;
  logic [31:0] core_count;
  logic        core_busy;

  reg_block u_regs (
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
    .core_settings_valid(settings_valid),
    .core_enable(core_enable),
    .core_depth10(core_depth10),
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
    .settings_valid(settings_valid),
    .enable(core_enable),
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
    .gate_enable(gate_enable),
    .busy(control_busy),
    .stamp_now(stamp_now),
    .beat_stamp(beat_stamp),
    .beat_fresh(beat_fresh)
  );

  // POSITION
  logic [LANES-1:0][4:0] offset;
  logic [LANES-1:0][3:0] phase;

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
    .offset(offset),
    .phase(phase)
  );

  // REFERENCE BUFFERS
  logic [239:0] segment;

  ref_buffer u_ref_buffer (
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
    .lanes_segment(segment)
  );

  // HORIZONTAL LANES
  logic signed [15:0] intermediate [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hlane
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
  logic signed [15:0] taps [LANES][8];

  vwindow #(
    .LANES(LANES)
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
  logic signed [16:0] prediction [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vlane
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
    .rd_valid(stage[V1].b && stage[V1].mode == MODE_WEDGE && !stage[V1].slot[1]),
    .rd_slot(stage[V1].mask_slot),
    .rd_word({stage[V1].row, stage[V1].slot[3:2]}),
    .capture(stage[V3].b && stage[V3].mode == MODE_WEDGE && !stage[V3].slot[1]),
    .capture_macro(stage[V3].mask_slot[2]),
    .upper(stage[B1].slot[1]),
    .weights(wedge_weights),
    .full(mask_full),
    .bad(mask_bad),
    .pending(mask_pending)
  );

  // BLEND
  logic signed [16:0] prediction0 [LANES];
  logic [6:0]         chroma_weights [2];
  logic [6:0]         mask_weights [LANES];
  logic [6:0]         difference_weights [LANES];
  logic [9:0]         blended [LANES];

  pair_align #(
    .LANES(LANES)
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask_weight
    assign mask_weights[lane] = (stage[B1].mode == MODE_WEDGE) ? wedge_weights[lane] : chroma_weights[lane];
  end

  blend #(
    .LANES(LANES)
  ) u_blend (
    .clk(blend_clk),
    .rst(core_rst),
    .b1_valid(stage[B1].b),
    .b2_valid(stage[B2].b),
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
  logic output_busy;

  pred_out u_pred_out (
    .clk(clk),
    .gclk(output_clk),
    .rst(core_rst),
    .o1_valid(stage[O1].b),
    .o1_upper(stage[O1].slot[1]),
    .o1_last(stage[O1].row == 4'd15 && stage[O1].slot[3:1] == 3'd7),
    .samples({blended[1], blended[0]}),
    .o2_beat(stage[O2].b && stage[O2].slot[1]),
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

  // SCAN
  // The chains are stitched by the flow, which drives scan_out from their last flops.
  assign scan_out = '0;

endmodule
