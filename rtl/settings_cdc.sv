// Request and acknowledge crossing that carries the CTRL settings and error clears to the core.
module settings_cdc (
  // FABRIC SIDE
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       core_reset_seen,  // core reset level, synchronized to hclk
  input  logic       send,
  input  logic [6:0] send_clear,
  input  logic       ctrl_enable,
  input  logic       ctrl_depth10,
  output logic       send_busy,

  // CORE SIDE
  input  logic       clk,
  input  logic       core_rst,
  input  logic       fabric_reset_seen,  // hresetn low, synchronized to clk
  output logic       settings_valid,
  output logic       enable,
  output logic       depth10,
  output logic       accept_next,  // settings_valid and enable as they stand after this edge
  output logic [6:0] clear_errors
);

  logic       fabric_rst;
  logic       request;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;
  logic       pending;
  logic [6:0] clear_pending;
  logic [8:0] word;  // {clear[6:0], depth10, enable}
  logic       idle;
  logic       start;
  logic       take;
  logic [1:0] reset_edges;

  assign fabric_rst = ~hresetn;

  // FABRIC SIDE

  sync_2ff u_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign idle = request == acknowledge_seen;
  assign start = pending & idle & ~core_reset_seen;
  assign send_busy = pending | ~idle;

  // FABRIC RESET EDGES
  // The core sees the fabric reset through hresetn_q and its own synchronizer, and the
  // request through another. The request is therefore pulled to 0 only at the third edge
  // of a fabric reset, so that the core has masked its take and cleared its acknowledge
  // before the change arrives, and never takes the held word again.
  always_ff @(posedge hclk) begin
    reset_edges[0] <= fabric_rst;
    reset_edges[1] <= fabric_rst & reset_edges[0];
  end

  // Pending resets to 1 so that CTRL is sent once after either reset.
  // The request is pulled to 0 while the core is in reset, so the core
  // finds no old request when its reset ends and waits for the new one.
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      pending <= 1'b1;
      clear_pending <= '0;
      if (reset_edges[1]) begin
        request <= 1'b0;
      end
    end else if (core_reset_seen) begin
      pending <= 1'b1;
      clear_pending <= clear_pending | send_clear;
      request <= 1'b0;
    end else if (start) begin
      pending <= send;
      clear_pending <= send ? send_clear : '0;
      request <= ~request;
    end else if (send) begin
      pending <= 1'b1;
      clear_pending <= clear_pending | send_clear;
    end
  end

  // The word has no reset. It changes only together with the request, so a
  // reset of either side can never show the core a word in the middle of a change.
  always_ff @(posedge hclk) begin
    if (start & ~fabric_rst) begin
      word <= {clear_pending, ctrl_depth10, ctrl_enable};
    end
  end

  // CORE SIDE

  sync_2ff u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  assign take = (request_seen != acknowledge) & ~fabric_reset_seen;

  // The command queue registers cmd_ready from the settings' next state, so that a command
  // is never taken in the cycle after the edge that clears ENABLE or settings_valid.
  assign accept_next = ~fabric_reset_seen & (take | settings_valid) & (take ? word[0] : enable);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      settings_valid <= 1'b0;
      enable <= 1'b0;
      depth10 <= 1'b0;
      clear_errors <= '0;
    end else begin
      clear_errors <= take ? word[8:2] : '0;
      if (fabric_reset_seen) begin
        acknowledge <= 1'b0;
        settings_valid <= 1'b0;
      end else if (take) begin
        acknowledge <= request_seen;
        settings_valid <= 1'b1;
        enable <= word[0];
        depth10 <= word[1];
      end
    end
  end

endmodule
