// Types and indices shared by the command queue, the sequencer and the top.
package waterbuck_pkg;

  // Command as accepted, after the replacements of illegal fields
  typedef struct packed {
    logic [9:0]       pos_x;
    logic [9:0]       pos_y;
    logic [1:0][9:0]  frac_x;
    logic [1:0][9:0]  frac_y;
    logic [1:0][11:0] step_x;
    logic [1:0][11:0] step_y;
    logic [1:0]       filter_x;
    logic [1:0]       filter_y;
    logic [2:0]       mode;
    logic [3:0]       weight0;
    logic [3:0]       weight1;
    logic             mask_sign;
    logic [1:0]       plane;
    logic [1:0]       quadrant;
    logic             depth10;
    logic [4:0]       errors;       // STEP, FILTER, MODE, WEIGHT, PLANE
  } command_t;

  localparam logic [2:0] MODE_SINGLE = 3'd0;
  localparam logic [2:0] MODE_AVERAGE = 3'd1;
  localparam logic [2:0] MODE_DISTANCE = 3'd2;
  localparam logic [2:0] MODE_WEDGE = 3'd3;
  localparam logic [2:0] MODE_DIFFERENCE = 3'd4;

  // Stage token, one per cycle slot of a period
  typedef struct packed {
    logic       pv;                 // slot of a running period
    logic       h;                  // horizontal work of reference slot[0]
    logic       v;                  // vertical work of reference slot[0]
    logic       b;                  // blend of the column pair, on reference 1's slot
    logic [3:0] slot;               // reference slot[0], group slot[3], pair slot[2:1]
    logic [2:0] write_slot;         // window row slot of the horizontal row
    logic [2:0] base;               // window row slot of the vertical tap 0
    logic [3:0] vphase;
    logic [3:0] row;                // output row
    logic [1:0] filter_x;
    logic [1:0] filter_y;
    logic       compound;
    logic [2:0] mode;
    logic [3:0] weight0;
    logic [3:0] weight1;
    logic       mask_sign;
    logic       depth10;
    logic       chroma;
    logic [1:0] quadrant;
    logic [2:0] mask_slot;
  } token_t;

  // Work of one lane in a cycle of the three-lane column stream
  typedef struct packed {
    logic       h;
    logic       v;
    logic       b;                  // on the reference 1 cycle of the pair
    logic       take_previous;      // taps from the second segment register
    logic [3:0] column;
    logic [2:0] write_slot;
    logic [2:0] base;
    logic [3:0] vphase;
    logic [3:0] row;                // output row
  } lane_work_t;

  // Stage index of the token registers
  localparam int R0 = 0;
  localparam int R1 = 1;
  localparam int H1 = 2;
  localparam int H2 = 3;
  localparam int H3 = 4;
  localparam int V1 = 5;
  localparam int V2 = 6;
  localparam int V3 = 7;
  localparam int B1 = 8;
  localparam int B2 = 9;
  localparam int O1 = 10;
  localparam int O2 = 11;
  localparam int STAGES = 12;

  // Root clock gates
  localparam int GATE_REF = 0;
  localparam int GATE_HLANE = 1;
  localparam int GATE_WINDOW = 2;
  localparam int GATE_VLANE = 3;
  localparam int GATE_BLEND = 4;
  localparam int GATE_OUTPUT = 5;
  localparam int GATES = 6;

endpackage
