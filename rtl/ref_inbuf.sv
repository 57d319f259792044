// West input buffer that queues reference words until their reference port is free.
module ref_inbuf #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  // WEST PORT
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic         ref_sel,
  input  logic [7:0]   ref_addr,
  input  logic         ref_last,
  input  logic [239:0] ref_data,

  // HALVES AND PORTS
  input  logic [3:0]   complete,      // bit 2*ref+half: complete and not released
  input  logic [1:0]   port_busy,     // read issued to that reference this cycle

  // WRITE ISSUE
  output logic         wr_issue,
  output logic         wr_ref,
  output logic [7:0]   wr_addr,
  output logic         wr_last,
  output logic [239:0] wr_data,
  output logic         head_blocked,
  output logic         head_pending   // the head can be written once its port is free
);

  // ENTRIES
  logic         head_valid;
  logic [249:0] head_entry;   // {sel, last, addr, data}

  fifo #(
    .WIDTH(250),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .accept(1'b1),
    .in_valid(ref_valid),
    .in_ready(ref_ready),
    .in_data({ref_sel, ref_last, ref_addr, ref_data}),
    .head_valid(head_valid),
    .head_data(head_entry),
    .pop(wr_issue)
  );

  // HEAD
  assign wr_ref = head_entry[249];
  assign wr_last = head_entry[248];
  assign wr_addr = head_entry[247:240];
  assign wr_data = head_entry[239:0];
  assign head_blocked = head_valid && complete[{wr_ref, wr_addr[7]}];
  assign head_pending = head_valid && !complete[{wr_ref, wr_addr[7]}];
  assign wr_issue = head_valid && !complete[{wr_ref, wr_addr[7]}] && !port_busy[wr_ref] && run;

endmodule
