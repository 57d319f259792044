// Three-lane derivative of Waterbuck-MCP, hardened as a macro of its own.
module waterbuck_mcp_l3 (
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

  waterbuck_mcp #(
    .LANES(3),
    .BASE_REVISION(2)
  ) u_core (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_sel(ref_sel),
    .ref_addr(ref_addr),
    .ref_last(ref_last),
    .ref_data(ref_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_data(mask_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_last(pred_last),
    .pred_data(pred_data),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
