// Reference buffers: two 256-bit words per reference in SRAM, with their segment registers.
module ref_buffer #(
  parameter int LANES = 2
) (
  input  logic         clk,           // reference buffer root gate
  input  logic         rst,

  // R0 REQUESTS, ISSUED A CYCLE AHEAD
  input  logic         rd_valid,
  input  logic         rd_ref,
  input  logic [7:0]   rd_addr,
  input  logic         wr_valid,
  input  logic         wr_ref,
  input  logic [7:0]   wr_addr,
  input  logic [239:0] wr_data,

  // R1 AND H1
  input  logic [1:0]   capture,       // R1 token of that reference
  output logic [239:0] lanes_segment,
  output logic [239:0] lanes_previous   // three-lane stream only
);

  logic [1:0]         ce_q;
  logic [1:0]         we_q;
  logic [1:0][7:0]    addr_q;
  logic [239:0]       wdata_q;
  logic [1:0][255:0]  rdata;
  logic [1:0][239:0]  segment;

  // PIN REGISTERS
  // A reference port is read in its own cycle slots and written in the others, so a
  // read and a write never meet on one reference.
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        ce_q[x] <= (rd_valid && rd_ref == x[0]) || (wr_valid && wr_ref == x[0]);
        we_q[x] <= wr_valid && wr_ref == x[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rd_valid && rd_ref == x[0]) begin
        addr_q[x] <= rd_addr;
      end else if (wr_valid && wr_ref == x[0]) begin
        addr_q[x] <= wr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wdata_q <= wr_data;
    end
  end

  // MACROS
  // Macro A of each reference holds the low half of the word and stands in the west
  // column. Bits 255:240 are never used, so macro B stores zeros there.
  for (genvar x = 0; x < 2; x++) begin : g_ref
    sram_256x128 u_west (
      .clk(clk),
      .ce(ce_q[x]),
      .we(we_q[x]),
      .addr(addr_q[x]),
      .wdata(wdata_q[127:0]),
      .rdata(rdata[x][127:0])
    );

    sram_256x128 u_east (
      .clk(clk),
      .ce(ce_q[x]),
      .we(we_q[x]),
      .addr(addr_q[x]),
      .wdata({16'd0, wdata_q[239:128]}),
      .rdata(rdata[x][255:128])
    );

    // SEGMENT REGISTER
    logic [239:0] segment_q;

    always_ff @(posedge clk) begin
      if (capture[x]) begin
        segment_q <= rdata[x][239:0];
      end
    end

    assign segment[x] = segment_q;
  end

  // The lanes take the segment captured last. Its select is a register of its own
  // beside the segments, because it fans out to every bit of the H1 mux.
  logic select_q;

  always_ff @(posedge clk) begin
    if (capture != 2'b00) begin
      select_q <= capture[1];
    end
  end

  assign lanes_segment = select_q ? segment[1] : segment[0];

  // SECOND SEGMENT REGISTERS
  // With three lanes a cycle can take columns of two words. Every read of a reference
  // moves its segment into the second register, which then holds the word of the previous
  // cycle that served that reference.
  if (LANES == 3) begin : g_previous
    logic [1:0][239:0] previous_q;

    always_ff @(posedge clk) begin
      for (int x = 0; x < 2; x++) begin
        if (capture[x]) begin
          previous_q[x] <= segment[x];
        end
      end
    end

    assign lanes_previous = select_q ? previous_q[1] : previous_q[0];
  end else begin : g_single
    assign lanes_previous = '0;
  end

endmodule
