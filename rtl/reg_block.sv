// Register side of the block: AHB-Lite slave, settings and status crossings.
module reg_block #(
  parameter logic [31:0] BLOCK_ID = 32'h5742_0110
) (
  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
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

  // CORE
  input  logic        clk,
  input  logic        core_rst,
  input  logic [6:0]  core_error,
  input  logic [19:0] core_error_pos,
  input  logic [31:0] core_count,
  input  logic        core_busy,
  output logic        core_depth10,
  output logic        core_accept_next,
  output logic [6:0]  core_clear_errors
);

  logic        core_settings_valid;
  logic        core_enable;
  logic        hresetn_seen;
  logic        fabric_reset_seen;
  logic        core_reset_seen;
  logic        ctrl_enable;
  logic        ctrl_depth10;
  logic        send;
  logic [6:0]  send_clear;
  logic        send_busy;
  logic [6:0]  status_error;
  logic [19:0] status_error_pos;
  logic [31:0] status_count;
  logic        status_busy;
  logic        status_enable;
  logic        status_depth10;
  logic        status_settings_valid;

  // RESET LEVELS ACROSS DOMAINS
  // Neither synchronizer has a reset, so each side always sees the other's
  // present reset level, also while it is in reset itself.
  // hresetn is registered on hclk before it crosses. The port carries the AHB input
  // budget on hclk, which leaves no time for a direct path into a clk flop.
  logic hresetn_q;

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  sync_2ff u_hresetn_sync (
    .clk(clk),
    .rst(1'b0),
    .d(hresetn_q),
    .q(hresetn_seen)
  );

  assign fabric_reset_seen = ~hresetn_seen;

  sync_2ff u_core_rst_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_rst),
    .q(core_reset_seen)
  );

  // AHB SLAVE
  ahb_regs #(
    .BLOCK_ID(BLOCK_ID)
  ) u_ahb_regs (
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
    .ctrl_enable(ctrl_enable),
    .ctrl_depth10(ctrl_depth10),
    .send(send),
    .send_clear(send_clear),
    .send_busy(send_busy),
    .status_error(status_error),
    .status_error_pos(status_error_pos),
    .status_count(status_count),
    .status_busy(status_busy),
    .status_enable(status_enable),
    .status_depth10(status_depth10),
    .status_settings_valid(status_settings_valid)
  );

  // SETTINGS TO THE CORE
  settings_cdc u_settings_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .core_reset_seen(core_reset_seen),
    .send(send),
    .send_clear(send_clear),
    .ctrl_enable(ctrl_enable),
    .ctrl_depth10(ctrl_depth10),
    .send_busy(send_busy),
    .clk(clk),
    .core_rst(core_rst),
    .fabric_reset_seen(fabric_reset_seen),
    .settings_valid(core_settings_valid),
    .enable(core_enable),
    .depth10(core_depth10),
    .accept_next(core_accept_next),
    .clear_errors(core_clear_errors)
  );

  // STATUS TO THE FABRIC
  status_cdc u_status_cdc (
    .clk(clk),
    .core_rst(core_rst),
    .core_error(core_error),
    .core_error_pos(core_error_pos),
    .core_count(core_count),
    .core_busy(core_busy),
    .core_enable(core_enable),
    .core_depth10(core_depth10),
    .core_settings_valid(core_settings_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .core_reset_seen(core_reset_seen),
    .error(status_error),
    .error_pos(status_error_pos),
    .count(status_count),
    .busy(status_busy),
    .enable(status_enable),
    .depth10(status_depth10),
    .settings_valid(status_settings_valid)
  );

endmodule
