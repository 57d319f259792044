// Mask buffers: eight wedge masks in two SRAM macros, written and read in order.
module mask_buffer (
  input  logic            clk,
  input  logic            gclk,          // blend root gate
  input  logic            rst,
  input  logic            run,

  // WRITE SIDE
  input  logic            head_valid,
  input  logic [27:0]     head_data,
  output logic            write,

  // READ SIDE
  input  logic            rd_valid,      // V1
  input  logic [2:0]      rd_slot,
  input  logic [5:0]      rd_word,
  input  logic            capture,       // V3
  input  logic            capture_macro,
  input  logic            upper,         // B1, columns 2 and 3 of the word
  output logic [1:0][6:0] weights,
  output logic [3:0][6:0] word,          // the whole captured word, for the column stream

  // SLOTS
  output logic [7:0]      full,          // complete and not yet read to its end
  output logic [7:0]      bad,           // a weight above 64 was replaced
  output logic            pending
);

  // SLOT STATE
  logic [2:0]      write_slot_q;
  logic [5:0]      write_word_q;
  logic [7:0]      full_q;
  logic [7:0]      bad_q;
  logic [3:0][6:0] clipped;
  logic            over;

  // A read takes the macro's port in its cycle and a write to that macro waits
  assign write = head_valid && !full_q[write_slot_q] && !(rd_valid && rd_slot[2] == write_slot_q[2]) && run;

  always_comb begin
    over = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (head_data[7*i +: 7] > 7'd64) begin
        clipped[i] = 7'd64;
        over = 1'b1;
      end else begin
        clipped[i] = head_data[7*i +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= '0;
      write_word_q <= '0;
      full_q <= '0;
      bad_q <= '0;
    end else begin
      if (run && rd_valid && rd_word == 6'd63) begin
        full_q[rd_slot] <= 1'b0;
      end
      if (write) begin
        write_word_q <= write_word_q + 1'b1;
        bad_q[write_slot_q] <= (bad_q[write_slot_q] && write_word_q != 6'd0) || over;
        if (write_word_q == 6'd63) begin
          full_q[write_slot_q] <= 1'b1;
          write_slot_q <= write_slot_q + 1'b1;
        end
      end
    end
  end

  assign full = full_q;
  assign bad = bad_q;

  // PIN REGISTERS
  logic [1:0]      ce_q;
  logic [1:0]      we_q;
  logic [1:0][7:0] addr_q;
  logic [27:0]     wdata_q;
  logic [1:0][31:0] rdata;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ce_q[m] <= (rd_valid && rd_slot[2] == m[0]) || (write && write_slot_q[2] == m[0]);
        we_q[m] <= write && write_slot_q[2] == m[0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      if (rd_valid && rd_slot[2] == m[0]) begin
        addr_q[m] <= {rd_slot[1:0], rd_word};
      end else if (write && write_slot_q[2] == m[0]) begin
        addr_q[m] <= {write_slot_q[1:0], write_word_q};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (write) begin
      wdata_q <= clipped;
    end
  end

  assign pending = |ce_q;

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x32 u_mask (
      .clk(gclk),
      .ce(ce_q[m]),
      .we(we_q[m]),
      .addr(addr_q[m]),
      .wdata({4'd0, wdata_q}),
      .rdata(rdata[m])
    );
  end

  // READ WORD
  logic [3:0][6:0] word_q;

  always_ff @(posedge gclk) begin
    if (capture) begin
      word_q <= rdata[capture_macro][27:0];
    end
  end

  assign weights = upper ? word_q[3:2] : word_q[1:0];
  assign word = word_q;

endmodule
