// AHB-Lite register slave with zero wait states on the fabric clock.
module ahb_regs #(
  parameter logic [31:0] BLOCK_ID = 32'h5742_0110
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // SETTINGS TRANSFER
  output logic        ctrl_enable,
  output logic        ctrl_depth10,
  output logic        send,
  output logic [6:0]  send_clear,
  input  logic        send_busy,

  // STATUS COPIES
  input  logic [6:0]  status_error,
  input  logic [19:0] status_error_pos,
  input  logic [31:0] status_count,
  input  logic        status_busy,
  input  logic        status_enable,
  input  logic        status_depth10,
  input  logic        status_settings_valid
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_ERROR_POS = 12'h00C;
  localparam logic [11:0] ADDR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;

  logic        rst;
  logic        access;
  logic        legal;
  logic        write_ctrl_q;
  logic        write_error_q;
  logic        write_ctrl;
  logic        write_error;
  logic        ctrl_enable_next;
  logic        ctrl_depth10_next;
  logic        send_busy_next;
  logic        core_ready;
  logic [31:0] read_data;
  logic        unused;

  assign rst = ~hresetn;

  // SEQ and NONSEQ are served alike, and only the low CTRL and ERROR bits are written.
  assign unused = ^{htrans[0], hwdata[31:7]};

  // ADDRESS PHASE
  assign access = hsel & hready & htrans[1];
  assign legal = hsize == 3'b010;

  // DATA PHASE WRITES
  assign write_ctrl = write_ctrl_q;
  assign write_error = write_error_q & (hwdata[6:0] != 7'd0);
  assign send = write_ctrl | write_error;
  assign send_clear = write_error_q ? hwdata[6:0] : 7'd0;

  // Reads see the write whose data phase runs in the same cycle.
  assign ctrl_enable_next = write_ctrl ? hwdata[0] : ctrl_enable;
  assign ctrl_depth10_next = write_ctrl ? hwdata[1] : ctrl_depth10;
  assign send_busy_next = send_busy | send;
  assign core_ready = status_settings_valid & ~send_busy_next & (status_enable == ctrl_enable_next) & (status_depth10 == ctrl_depth10_next);

  // READ MUX
  always_comb begin
    case (haddr)
      ADDR_CTRL: read_data = {30'd0, ctrl_depth10_next, ctrl_enable_next};
      ADDR_STATUS: read_data = {27'd0, status_depth10, status_enable, status_busy, core_ready, send_busy_next};
      ADDR_ERROR: read_data = {25'd0, status_error};
      ADDR_ERROR_POS: read_data = {6'd0, status_error_pos[19:10], 6'd0, status_error_pos[9:0]};
      ADDR_COUNT: read_data = status_count;
      ADDR_ID: read_data = BLOCK_ID;
      default: read_data = 32'd0;
    endcase
  end

  // RESPONSE AND READ DATA
  // A wait state (hreadyout low) marks the first cycle of the ERROR response,
  // so hresp stays high for exactly one more cycle after it.
  always_ff @(posedge hclk) begin
    if (rst) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_ctrl_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      hreadyout <= ~(access & ~legal);
      hresp <= (access & ~legal) | ~hreadyout;
      hrdata <= (access & legal & ~hwrite) ? read_data : '0;
      write_ctrl_q <= access & legal & hwrite & (haddr == ADDR_CTRL);
      write_error_q <= access & legal & hwrite & (haddr == ADDR_ERROR);
    end
  end

  // CTRL
  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_depth10 <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= hwdata[0];
      ctrl_depth10 <= hwdata[1];
    end
  end

endmodule
