`timescale 1ns/1ps
// Four-state run with random legal traffic that counts unknown control outputs after each reset.
module xcheck_tb;

  localparam real CLK_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  CYCLES = 6000;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 4;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic         ref_sel;
  logic [7:0]   ref_addr;
  logic         ref_last;
  logic [255:0] ref_data;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         mask_valid = 1'b0;
  logic         mask_ready;
  logic [27:0]  mask_data;
  logic         pred_valid;
  logic         pred_ready = 1'b0;
  logic         pred_last;
  logic [39:0]  pred_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  waterbuck_mcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_sel(ref_sel),
    .ref_addr(ref_addr),
    .ref_last(ref_last),
    .ref_data(ref_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_data(mask_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_last(pred_last),
    .pred_data(pred_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // CORE INPUTS
  // Each sub-block gets a random command and its reference windows, sent in order as
  // the interface requires, with random gaps. Valid and data hold until the transfer,
  // and data is unknown whenever valid is 0. Masks flow without pause.
  logic [127:0] commands [$];
  int unsigned  window_count [2];
  logic         restart = 1'b0;

  function automatic logic [127:0] random_command();
    logic [127:0] command;
    command = {$urandom, $urandom, $urandom, $urandom};
    command[51:40] = 12'(64 + $urandom_range(0, 1984));
    command[63:52] = 12'(64 + $urandom_range(0, 1984));
    command[95:84] = 12'(64 + $urandom_range(0, 1984));
    command[107:96] = 12'(64 + $urandom_range(0, 1984));
    command[114:112] = 3'($urandom_range(0, 4));
    command[125:124] = 2'b00;
    return command;
  endfunction

  task automatic idle_west();
    ref_valid <= 1'b0;
    ref_sel <= 1'bx;
    ref_addr <= 'x;
    ref_last <= 1'bx;
    ref_data <= 'x;
  endtask

  task automatic send_window(input logic reference, input logic [11:0] step_y, input int unsigned half);
    int unsigned rows;
    rows = ((15 * step_y + 1023) >> 10) + 8;
    for (int unsigned word = 0; word < 2 * rows; word++) begin
      while ($urandom_range(0, 3) == 0) begin
        idle_west();
        @(negedge clk);
      end
      ref_valid <= 1'b1;
      ref_sel <= reference;
      ref_addr <= 8'(half * 128 + word);
      ref_last <= word == 2 * rows - 1;
      for (int sample = 0; sample < 24; sample++)
        ref_data[10 * sample +: 10] <= 10'($urandom);
      ref_data[255:240] <= 16'($urandom);
      @(posedge clk);
      while (ref_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
    idle_west();
  endtask

  task automatic west_traffic();
    logic [127:0] command;
    forever begin
      command = random_command();
      commands.push_back(command);
      send_window(1'b0, command[63:52], window_count[0] % 2);
      window_count[0]++;
      if (command[114:112] != 3'd0) begin
        send_window(1'b1, command[107:96], window_count[1] % 2);
        window_count[1]++;
      end
    end
  endtask

  task automatic north_traffic();
    forever begin
      while (commands.size() == 0 || $urandom_range(0, 7) == 0) begin
        cmd_valid <= 1'b0;
        cmd_data <= 'x;
        @(negedge clk);
      end
      cmd_valid <= 1'b1;
      cmd_data <= commands.pop_front();
      @(posedge clk);
      while (cmd_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
  endtask

  task automatic mask_traffic();
    forever begin
      mask_valid <= 1'b1;
      mask_data <= 28'($urandom);
      @(posedge clk);
      while (mask_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
  endtask

  // Traffic starts after each core reset with the halves and the queue empty.
  initial begin
    idle_west();
    cmd_data = 'x;
    mask_data = 'x;
    forever begin
      wait (rst_n === 1'b1);
      @(negedge clk);
      commands.delete();
      window_count = '{0, 0};
      fork
        west_traffic();
        north_traffic();
        mask_traffic();
        wait (rst_n === 1'b0);
      join_any
      disable fork;
      idle_west();
      cmd_valid <= 1'b0;
      cmd_data <= 'x;
      mask_valid <= 1'b0;
      mask_data <= 'x;
    end
  end

  always @(negedge clk)
    pred_ready <= rst_n ? 1'($urandom_range(0, 3) != 0) : 1'b0;

  logic ref_taken;
  logic cmd_taken;

  always @(posedge clk) begin
    ref_taken <= ref_valid && ref_ready === 1'b1;
    cmd_taken <= cmd_valid && cmd_ready === 1'b1;
  end

  // AHB MASTER
  // A random address phase is offered whenever the slave is ready. The first cycle of
  // an ERROR response turns the next phase into IDLE, and write data is known only in
  // the data phase of a write.
  logic write_phase = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      haddr <= 'x;
      hwrite <= 1'bx;
      hwdata <= 'x;
      write_phase <= 1'b0;
    end else if (hreadyout === 1'b1) begin
      hwdata <= write_phase ? {$urandom_range(0, 3) == 0 ? 30'($urandom) : 30'h0, 2'b11} : 'x;
      hsel <= $urandom_range(0, 1);
      htrans <= $urandom_range(0, 3) == 0 ? 2'b00 : 2'b10;
      haddr <= 12'($urandom_range(0, 7) * 4);
      hwrite <= $urandom_range(0, 1);
      hsize <= $urandom_range(0, 7) == 0 ? 3'($urandom_range(0, 1)) : 3'd2;
      write_phase <= 1'b0;
      #0.01;
      write_phase = hsel && htrans == 2'b10 && hwrite;
    end else begin
      htrans <= 2'b00;
      hwdata <= 'x;
      write_phase <= 1'b0;
    end
  end

  // RESETS
  // The first reset starts from an all-unknown state. A core reset alone and a fabric
  // reset alone follow in mid-traffic, each at its minimum length.
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;

  initial begin
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    core_checked = 1'b1;
    @(negedge hclk);
    fabric_checked = 1'b1;

    repeat (CYCLES / 3) @(negedge clk);
    core_checked = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    core_checked = 1'b1;

    repeat (CYCLES / 3) @(negedge hclk);
    fabric_checked = 1'b0;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge hclk);
    fabric_checked = 1'b1;

    repeat (CYCLES / 3) @(negedge clk);
    report();
    $finish;
  end

  // MONITORS
  // Outputs change only at rising edges, so they are read at the falling edges.
  localparam int OUTPUTS = 7;
  string       output_name [OUTPUTS] = '{"ref_ready", "cmd_ready", "mask_ready", "pred_valid",
                                         "pred_last", "hreadyout", "hresp"};
  int unsigned samples [OUTPUTS] = '{default: 0};
  int unsigned unknown [OUTPUTS] = '{default: 0};
  real         first_unknown [OUTPUTS] = '{default: 0.0};
  int unsigned transfers [3] = '{default: 0};

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, ref_ready);
      sample(1, cmd_ready);
      sample(2, mask_ready);
      sample(3, pred_valid);
      sample(4, pred_last);
      if (pred_valid === 1'b1 && pred_ready)
        transfers[2]++;
    end
    if (ref_taken)
      transfers[0]++;
    if (cmd_taken)
      transfers[1]++;
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      sample(5, hreadyout);
      sample(6, hresp);
    end
  end

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++)
      $display("XCHECK output %s samples %0d unknown %0d first_unknown_ns %0.3f",
               output_name[index], samples[index], unknown[index], first_unknown[index]);
    $display("XCHECK traffic west %0d commands %0d beats %0d", transfers[0], transfers[1], transfers[2]);
    $display("XCHECK DONE");
  endtask

endmodule
