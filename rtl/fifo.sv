// Register FIFO with a registered ready, for the input buffers and the command queue.
module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4   // a power of two
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             accept,      // ready may be 1 in the next cycle

  // INPUT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [PTR_BITS-1:0]         write_ptr_q;
  logic [PTR_BITS-1:0]         read_ptr_q;
  logic [PTR_BITS:0]           count_q;
  logic [PTR_BITS:0]           count_next;
  logic                        ready_q;
  logic                        push;

  assign in_ready = ready_q;
  assign push = in_valid && ready_q;
  assign head_valid = count_q != '0;
  assign head_data = entry_q[read_ptr_q];

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

  // POINTERS AND READY
  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (!push && pop) begin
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
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_next;
      ready_q <= accept && (count_next != (PTR_BITS + 1)'(DEPTH));
    end
  end

  // ASSERTIONS
  // A random start state can drop rst at the first edge, where a disable on its current
  // value no longer masks the checks. They take the sampled rst instead and start once an
  // edge has seen it at 1. Only the checks read the flag, and synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // The reader pops only an entry that is there
  assert property (@(posedge clk) reset_seen_q && !rst && pop |-> head_valid);

endmodule
