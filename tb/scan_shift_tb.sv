`timescale 1ns/1ps
// Shifts a random pattern through every scan chain of the netlist and compares the tails.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         ref_ready;
  logic         cmd_ready;
  logic         mask_ready;
  logic         pred_valid;
  logic         pred_last;
  logic [39:0]  pred_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  waterbuck_mcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_sel(1'b0),
    .ref_addr(8'h00),
    .ref_last(1'b0),
    .ref_data(256'h0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(128'h0),
    .mask_valid(1'b0),
    .mask_ready(mask_ready),
    .mask_data(28'h0),
    .pred_valid(pred_valid),
    .pred_ready(1'b1),
    .pred_last(pred_last),
    .pred_data(pred_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN PLAN
  // The plan holds the number of flops of each chain, one line a chain.
  int unsigned length [CHAINS];
  int unsigned extra;
  string       plan;

  initial begin
    if (!$value$plusargs("plan=%s", plan)) begin
      $display("SCAN ERROR no +plan= file given");
      $finish;
    end
    $readmemh(plan, length);
    if (!$value$plusargs("extra=%d", extra))
      extra = 300;
  end

  // CLOCKS
  // Both clocks run from one source, so they are in phase as in the shift mode.
  always #(PERIOD / 2.0) clk = ~clk;
  assign hclk = clk;

  // PATTERN AND CHECK
  // A new bit goes in at each falling edge. The tail is read there before the bit
  // changes and must equal the bit that went in `length` rising edges earlier.
  logic        sent [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned ones [CHAINS];
  int unsigned first_wrong [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int unsigned longest;

  initial begin
    #0.1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || length[c] > 100000) begin
        $display("SCAN ERROR chain %0d has no length in %s", c, plan);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
      lfsr[c] = 32'hace1_0000 + 32'(c * 7919 + 1);
      checked[c] = 0;
      wrong[c] = 0;
      ones[c] = 0;
      first_wrong[c] = 0;
    end

    repeat (longest + extra) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int unsigned shifted;
        shifted = sent[c].size();
        if (shifted >= length[c]) begin
          logic expected;
          expected = sent[c][shifted - length[c]] ^ logic'(length[c] % 2);
          checked[c]++;
          if (scan_out[c] === 1'b1)
            ones[c]++;
          if (scan_out[c] !== expected) begin
            if (wrong[c] == 0)
              first_wrong[c] = shifted;
            wrong[c]++;
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
        sent[c].push_back(lfsr[c][0]);
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d checked %0d ones %0d wrong %0d first_wrong %0d",
               c, length[c], checked[c], ones[c], wrong[c], first_wrong[c]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
