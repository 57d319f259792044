// Command queue with the field checks of its head and the core's error bits.
module cmd_queue
  import waterbuck_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  // NORTH PORT
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // CORE SETTINGS
  input  logic         accept_next,     // settings_valid and enable after this edge
  input  logic         depth10,

  // HEAD
  output logic         head_valid,
  output command_t     head,
  input  logic         pop,
  input  logic         pop_mask_error,  // the popped wedge command's mask had a weight over 64
  input  logic         order_error,

  // ERRORS
  input  logic [6:0]   clear_errors,
  output logic [6:0]   error,
  output logic [19:0]  error_pos        // {pos_y, pos_x}
);

  // QUEUE
  // Commands are stored as they arrive, so that the north inputs meet only the entry
  // registers, and the field checks act on the head.
  logic [128:0] head_entry;   // {depth10, command}
  logic [127:0] raw;

  fifo #(
    .WIDTH(129),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .accept(accept_next),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data({depth10, cmd_data}),
    .head_valid(head_valid),
    .head_data(head_entry),
    .pop(pop)
  );

  assign raw = head_entry[127:0];

  // FIELD CHECKS
  logic [2:0] mode_field;
  logic       mode_error;
  logic       step_error;
  logic       filter_error;
  logic       weight_error;
  logic       plane_error;
  logic [4:0] weight_sum;

  function automatic logic [11:0] clamp_step(input logic [11:0] step);
    if (step < 12'd64) begin
      return 12'd64;
    end else if (step > 12'd2048) begin
      return 12'd2048;
    end
    return step;
  endfunction

  function automatic logic step_out_of_range(input logic [11:0] step);
    return (step < 12'd64) || (step > 12'd2048);
  endfunction

  assign mode_field = raw[114:112];
  assign mode_error = mode_field > MODE_DIFFERENCE;
  assign weight_sum = {1'b0, raw[118:115]} + {1'b0, raw[122:119]};

  always_comb begin
    head.pos_x = raw[9:0];
    head.pos_y = raw[19:10];
    head.frac_x[0] = raw[29:20];
    head.frac_y[0] = raw[39:30];
    head.step_x[0] = clamp_step(raw[51:40]);
    head.step_y[0] = clamp_step(raw[63:52]);
    head.frac_x[1] = raw[73:64];
    head.frac_y[1] = raw[83:74];
    head.step_x[1] = clamp_step(raw[95:84]);
    head.step_y[1] = clamp_step(raw[107:96]);
    head.filter_x = (raw[109:108] == 2'd3) ? 2'd0 : raw[109:108];
    head.filter_y = (raw[111:110] == 2'd3) ? 2'd0 : raw[111:110];
    head.mode = mode_error ? MODE_AVERAGE : mode_field;
    head.weight0 = raw[118:115];
    head.weight1 = raw[122:119];
    head.mask_sign = raw[123];
    head.plane = (raw[125:124] == 2'd3) ? 2'd0 : raw[125:124];
    head.quadrant = raw[127:126];
    head.depth10 = head_entry[128];
    head.errors = {plane_error, weight_error, mode_error, filter_error, step_error};
  end

  // Reference 1 is read by every mode but single, the replacement of modes 5 to 7 included
  always_comb begin
    step_error = step_out_of_range(raw[51:40]) || step_out_of_range(raw[63:52]);
    if (mode_field != MODE_SINGLE) begin
      step_error = step_error || step_out_of_range(raw[95:84]) || step_out_of_range(raw[107:96]);
    end
  end

  assign filter_error = (raw[109:108] == 2'd3) || (raw[111:110] == 2'd3);
  assign weight_error = (mode_field == MODE_DISTANCE) && (weight_sum != 5'd16);
  assign plane_error = raw[125:124] == 2'd3;

  // ERROR BITS
  // A sub-block's errors are raised when it starts, so ERROR_POS follows command order
  // also for a mask that was written long before its command.
  logic [6:0] raised;
  logic       pos_held_q;

  always_comb begin
    raised = '0;
    if (pop) begin
      raised[4:0] = head.errors;
      raised[5] = pop_mask_error;
    end
    raised[6] = order_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
      error_pos <= '0;
      pos_held_q <= 1'b0;
    end else begin
      error <= (error & ~clear_errors) | raised;
      if (raised != '0 && (!pos_held_q || clear_errors != '0)) begin
        error_pos <= {head.pos_y, head.pos_x};
        pos_held_q <= 1'b1;
      end else if (clear_errors != '0) begin
        pos_held_q <= 1'b0;
      end
    end
  end

endmodule
