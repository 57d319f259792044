// Late path from hresetn_q into the core's fabric-reset synchronizer, for the fabric_reset sweep.
module reset_path_delay;

  // The synchronizer's input follows the bench's delayed copy of the fabric reset while the
  // sweep asks for it. It is forced again with a constant at each change, because a force
  // that follows a variable lagged it by an hclk cycle in Verilator.
  initial begin
    waterbuck_mcp_tb.reset_path_model = 1'b1;
  end

  always @(waterbuck_mcp_tb.reset_path_copy or waterbuck_mcp_tb.reset_path_forced) begin
    if (waterbuck_mcp_tb.reset_path_forced) begin
`ifdef WATERBUCK_L3
      if (waterbuck_mcp_tb.reset_path_copy === 1'b1)
        force waterbuck_mcp_tb.dut.u_core.u_regs.u_hresetn_sync.d = 1'b1;
      else
        force waterbuck_mcp_tb.dut.u_core.u_regs.u_hresetn_sync.d = 1'b0;
`else
      if (waterbuck_mcp_tb.reset_path_copy === 1'b1)
        force waterbuck_mcp_tb.dut.u_regs.u_hresetn_sync.d = 1'b1;
      else
        force waterbuck_mcp_tb.dut.u_regs.u_hresetn_sync.d = 1'b0;
`endif
    end
  end

endmodule
