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

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][239:0] data_q;
  logic [DEPTH-1:0][7:0]   addr_q;
  logic [DEPTH-1:0]        sel_q;
  logic [DEPTH-1:0]        last_q;
  logic [PTR_BITS-1:0]     write_ptr_q;
  logic [PTR_BITS-1:0]     read_ptr_q;
  logic [PTR_BITS:0]       count_q;
  logic                    ready_q;
  logic                    push;
  logic                    head_valid;
  logic [PTR_BITS:0]       count_next;

  assign ref_ready = ready_q;
  assign push = ref_valid && ready_q;
  assign head_valid = count_q != '0;

  // HEAD
  assign wr_ref = sel_q[read_ptr_q];
  assign wr_addr = addr_q[read_ptr_q];
  assign wr_last = last_q[read_ptr_q];
  assign wr_data = data_q[read_ptr_q];
  assign head_blocked = head_valid && complete[{wr_ref, wr_addr[7]}];
  assign head_pending = head_valid && !complete[{wr_ref, wr_addr[7]}];
  assign wr_issue = head_valid && !complete[{wr_ref, wr_addr[7]}] && !port_busy[wr_ref] && run;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_ptr_q] <= ref_data;
      addr_q[write_ptr_q] <= ref_addr;
      sel_q[write_ptr_q] <= ref_sel;
      last_q[write_ptr_q] <= ref_last;
    end
  end

  // POINTERS AND READY
  always_comb begin
    count_next = count_q;
    if (push && !wr_issue) begin
      count_next = count_q + 1'b1;
    end else if (!push && wr_issue) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (wr_issue) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_next;
      ready_q <= count_next != (PTR_BITS + 1)'(DEPTH);
    end
  end

endmodule
