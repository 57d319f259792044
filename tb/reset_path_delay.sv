// Late paths into the core's settings synchronizers, for the fabric_reset sweep of the resets run.
module reset_path_delay;

`ifdef WATERBUCK_L3
`define SETTINGS_PATH waterbuck_mcp_tb.dut.u_core.u_regs
`else
`define SETTINGS_PATH waterbuck_mcp_tb.dut.u_regs
`endif

  // LATE PATH
  // +late_path=reset delays the fabric reset into its synchronizer (the default), and
  // +late_path=request the settings request into its own, by the sweep's delay.
  string late_path = "reset";
  logic  request_copy = 1'b0;

  initial begin
    void'($value$plusargs("late_path=%s", late_path));
    if (late_path != "reset" && late_path != "request")
      waterbuck_mcp_tb.report_error($sformatf("reset_path_delay: unknown +late_path=%s", late_path));
    waterbuck_mcp_tb.reset_path_model = 1'b1;
    $display("reset_path_delay: the %s path is late by the sweep's delay", late_path);
  end

  always @(`SETTINGS_PATH.u_settings_cdc.request) begin
    if (waterbuck_mcp_tb.reset_path_delay > 0.0)
      request_copy <= #(waterbuck_mcp_tb.reset_path_delay) `SETTINGS_PATH.u_settings_cdc.request;
    else
      request_copy <= `SETTINGS_PATH.u_settings_cdc.request;
  end

  // Each input is forced again with a constant at each change, because a force that follows
  // a variable lagged it by an hclk cycle in Verilator.
  always @(waterbuck_mcp_tb.reset_path_copy or request_copy or waterbuck_mcp_tb.reset_path_forced) begin
    if (waterbuck_mcp_tb.reset_path_forced && late_path == "reset") begin
      if (waterbuck_mcp_tb.reset_path_copy === 1'b1)
        force `SETTINGS_PATH.u_hresetn_sync.d = 1'b1;
      else
        force `SETTINGS_PATH.u_hresetn_sync.d = 1'b0;
    end
    if (waterbuck_mcp_tb.reset_path_forced && late_path == "request") begin
      if (request_copy === 1'b1)
        force `SETTINGS_PATH.u_settings_cdc.u_req_sync.d = 1'b1;
      else
        force `SETTINGS_PATH.u_settings_cdc.u_req_sync.d = 1'b0;
    end
  end

  // CMD_READY AFTER A FABRIC RESET
  // From the eighth clk edge after hresetn falls, cmd_ready stays 0 until the core takes
  // the CTRL value sent after the reset, whose ENABLE is 0, so until the next CTRL write.
  int clk_edges = -1;

  always @(negedge waterbuck_mcp_tb.hresetn) begin
    clk_edges = 0;
  end

  always @(posedge waterbuck_mcp_tb.hclk) begin
    if (waterbuck_mcp_tb.hsel && waterbuck_mcp_tb.hready && waterbuck_mcp_tb.htrans[1] && waterbuck_mcp_tb.hwrite
        && waterbuck_mcp_tb.haddr == 12'h000 && waterbuck_mcp_tb.hresetn)
      clk_edges = -1;
  end

  always @(posedge waterbuck_mcp_tb.clk) begin
    if (clk_edges >= 0) begin
      clk_edges++;
      if (clk_edges > 8 && waterbuck_mcp_tb.cmd_ready !== 1'b0)
        waterbuck_mcp_tb.report_error($sformatf("cmd_ready %b %0d clk edges after hresetn fell, before a CTRL write",
                                                waterbuck_mcp_tb.cmd_ready, clk_edges));
    end
  end

endmodule
