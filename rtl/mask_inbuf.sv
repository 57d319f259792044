// North input buffer that queues mask words until the mask buffers take them.
module mask_inbuf #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // NORTH PORT
  input  logic        mask_valid,
  output logic        mask_ready,
  input  logic [27:0] mask_data,

  // HEAD
  output logic        head_valid,
  output logic [27:0] head_data,
  input  logic        pop
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][27:0] data_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS:0]      count_q;
  logic [PTR_BITS:0]      count_next;
  logic                   ready_q;
  logic                   push;

  assign mask_ready = ready_q;
  assign push = mask_valid && ready_q;
  assign head_valid = count_q != '0;
  assign head_data = data_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_ptr_q] <= mask_data;
    end
  end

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
      ready_q <= count_next != (PTR_BITS + 1)'(DEPTH);
    end
  end

endmodule
