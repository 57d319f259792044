// Request and acknowledge crossing that repeatedly copies core status to the fabric side.
module status_cdc (
  // CORE SIDE
  input  logic        clk,
  input  logic        core_rst,
  input  logic [6:0]  core_error,
  input  logic [19:0] core_error_pos,
  input  logic [31:0] core_count,
  input  logic        core_busy,
  input  logic        core_enable,
  input  logic        core_depth10,
  input  logic        core_settings_valid,

  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_seen,  // core reset level, synchronized to hclk
  output logic [6:0]  error,
  output logic [19:0] error_pos,
  output logic [31:0] count,
  output logic        busy,
  output logic        enable,
  output logic        depth10,
  output logic        settings_valid
);

  localparam int WIDTH = 63;

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] snapshot;
  logic             start;
  logic             capture;
  logic             copy_rst;

  // CORE SIDE

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign start = request == acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  // The snapshot has no reset, so that a core reset cannot change it while
  // the fabric side may be taking it. It changes only together with the request.
  always_ff @(posedge clk) begin
    if (start & ~core_rst) begin
      snapshot <= {core_error, core_error_pos, core_count, core_busy, core_enable, core_depth10, core_settings_valid};
    end
  end

  // FABRIC SIDE

  sync_2ff u_req_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  assign capture = request_seen != acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // The copies read as the core's reset values while the core is in reset.
  assign copy_rst = ~hresetn | core_reset_seen;

  always_ff @(posedge hclk) begin
    if (copy_rst) begin
      error <= '0;
      error_pos <= '0;
      count <= '0;
      busy <= 1'b0;
      enable <= 1'b0;
      depth10 <= 1'b0;
      settings_valid <= 1'b0;
    end else if (capture) begin
      {error, error_pos, count, busy, enable, depth10, settings_valid} <= snapshot;
    end
  end

endmodule
