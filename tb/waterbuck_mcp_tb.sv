`timescale 1ns/1ps

module waterbuck_mcp_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_ERROR     = 12'h008;
  localparam logic [11:0] ADDR_ERROR_POS = 12'h00C;
  localparam logic [11:0] ADDR_COUNT     = 12'h010;
  localparam logic [11:0] ADDR_ID        = 12'h014;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int STATUS_SEND_BUSY    = 0;
  localparam int STATUS_CORE_READY   = 1;
  localparam int STATUS_CORE_BUSY    = 2;
  localparam int STATUS_CORE_ENABLE  = 3;
  localparam int STATUS_CORE_DEPTH10 = 4;

  localparam logic [31:0] ERROR_STEP   = 32'h01;
  localparam logic [31:0] ERROR_FILTER = 32'h02;
  localparam logic [31:0] ERROR_MODE   = 32'h04;
  localparam logic [31:0] ERROR_WEIGHT = 32'h08;
  localparam logic [31:0] ERROR_PLANE  = 32'h10;
  localparam logic [31:0] FIELD_ERRORS = 32'h1F;

  // CASE LIMITS
  localparam int MAX_COMMANDS   = 256;
  localparam int MAX_WORDS      = 40960;
  localparam int MAX_MASK_WORDS = 16384;
  localparam int MAX_BEATS      = MAX_COMMANDS * 64;

  // SPECIFICATION FIGURES
  localparam real HCLK_PERIOD        = 2.5;
  localparam int  CORE_RESET_CYCLES  = 16;
  localparam int  FABRIC_RESET_CYCLES = 4;
  localparam int  SLOT_COLUMNS       = 16;

  // A sub-block is timed against the schedule only when its last input was taken this
  // many cycles before the last beat of the sub-block before it. That beat leaves about
  // 13 cycles after the earlier sub-block's last read, and the input buffers add a few,
  // so 32 cycles cover both. At 3 lanes the feeder completes the next windows only about
  // 80 cycles before that beat.
  localparam int  INPUT_LEAD         = 32;
`ifdef WATERBUCK_L3
  localparam int  LANES              = 3;
`else
  localparam int  LANES              = 2;
`endif

  // ID FIELDS
  localparam int  BASE_REVISION      = LANES == 3 ? 2 : 1;
  localparam int  METAL_REVISION     = 0;
  localparam logic [31:0] ID_VALUE   = {16'h5742, 8'(LANES - 1), 4'(BASE_REVISION), 4'(METAL_REVISION)};

  // RECEIVER MODES
  localparam int READY_HIGH        = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_TOGGLE      = 3;
  localparam int READY_LOW         = 4;
  localparam int READY_AFTER_INPUT = 5;
  localparam int READY_LOW_K_OF_M  = 6;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         ref_valid;
  logic         ref_ready;
  logic         ref_sel;
  logic [7:0]   ref_addr;
  logic         ref_last;
  logic [255:0] ref_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         mask_valid;
  logic         mask_ready;
  logic [27:0]  mask_data;
  logic         pred_valid;
  logic         pred_ready;
  logic         pred_last;
  logic [39:0]  pred_data;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         hready_hold = 1'b0;   // another slave's wait state on the bus

  assign hready = hreadyout & !hready_hold;

`ifdef WATERBUCK_L3
  waterbuck_mcp_l3 dut (
`else
  waterbuck_mcp dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_sel    (ref_sel),
    .ref_addr   (ref_addr),
    .ref_last   (ref_last),
    .ref_data   (ref_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .mask_valid (mask_valid),
    .mask_ready (mask_ready),
    .mask_data  (mask_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_last  (pred_last),
    .pred_data  (pred_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name;
  int          error_count = 0;
  real         clk_period;
  real         hclk_phase;
  logic [31:0] random_state = 32'h1234_5678;
  longint      cycle = 0;
  longint      hcycle = 0;

  // CASE DATA
  logic [31:0]  case_info [0:7];
  logic [127:0] cmd_mem   [0:MAX_COMMANDS-1];
  logic [271:0] ref_mem   [0:MAX_WORDS-1];
  logic [27:0]  mask_mem  [0:MAX_MASK_WORDS-1];
  logic [43:0]  pred_mem  [0:MAX_BEATS-1];
  logic [3:0]   depth_mem [0:MAX_COMMANDS-1];
  logic [7:0]   error_mem [0:MAX_COMMANDS-1];

  int           num_commands = 0;
  int           num_words;
  int           num_mask_words;
  int           num_beats;
  int           num_tail = 0;
  int           num_started;
  logic         case_depth10;
  logic [31:0]  case_error;
  int           word_first  [0:MAX_COMMANDS];
  int           mask_first  [0:MAX_COMMANDS];
  bit           reads_ref1  [0:MAX_COMMANDS-1];
  bit           is_wedge    [0:MAX_COMMANDS-1];
  int           periods     [0:MAX_COMMANDS-1];
  int           row_slot    [0:MAX_COMMANDS-1][16];   // slot that runs each output row
  int           mask_owner  [0:MAX_COMMANDS-1];

  // TRAFFIC CONTROL
  bit           traffic_abort = 1'b0;
  bit           west_done;
  bit           cmd_done;
  bit           mask_done;
  int           west_gap_percent = 0;
  int           cmd_gap_percent = 0;
  int           mask_gap_percent = 0;
  int           ready_mode = READY_HIGH;
  int           ready_percent = 100;
  int           ready_low_left = 0;
  int           ready_low_count = 1;
  int           ready_low_period = 3;
  int           stall_left = 0;
  bit           stall_phases = 1'b0;
  bit           pattern_sweep = 1'b0;
  int           sweep_base = 0;
  bit           mask_pause_sweep = 1'b0;
  bit           mask_long_pause [0:MAX_COMMANDS-1];
  bit           core_depth10 = 1'b0;
  bit           ahb_busy = 1'b0;
  bit           cmd_forbidden = 1'b0;
  bit           cmd_ready_forbidden = 1'b0;
  longint       input_cycle [0:MAX_COMMANDS-1];

  // CHECKER STATE
  bit           monitors_on = 1'b0;
  bit           check_on = 1'b0;
  bit           expect_zero = 1'b0;
  int           expect_index = 0;
  bit           head_shown = 1'b0;
  longint       beat_shown [0:MAX_BEATS-1];
  longint       ready_low_cycle = 0;
  int           beat_time_checks = 0;
  int           expect_end = 0;
  longint       last_beat_cycle [0:MAX_COMMANDS-1];
  real          last_beat_time  [0:MAX_COMMANDS-1];
  int           last_beat_mode  [0:MAX_COMMANDS-1];
  logic [3:0]   rst_history = 4'b0000;
  logic         hresetn_before = 1'b0;
  bit           hold_pending = 1'b0;
  bit           input_taken;
  bit           receiver_valid;
  bit           receiver_ready;
  logic [40:0]  hold_beat = '0;
  longint       last_progress_cycle = 0;
  longint       beats_total = 0;
  longint       ref_accepts = 0;
  longint       cmd_accepts = 0;
  longint       mask_accepts = 0;

  // MESSAGES

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic finish_run();
    $display("%s: %0d beats, %0d west words, %0d commands, %0d mask words, %0d cycles, %0d sub-blocks with every beat timed",
             test_name, beats_total, ref_accepts, cmd_accepts, mask_accepts, cycle, beat_time_checks);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  // RANDOM NUMBERS

  // A private generator gives the same sequence in every simulator.
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic int name_hash(input string text);
    int value = 17;
    for (int i = 0; i < text.len(); i++)
      value = (value * 31 + int'(text[i])) & 32'h7fff_ffff;
    return value;
  endfunction

  // CLOCKS

  // A run can lengthen one half period of clk by clk_stretch to set the phase of its
  // edges against hclk.
  real clk_stretch = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.888;
    forever begin
      real half;
      half = clk_period / 2.0 + clk_stretch;
      clk_stretch = 0.0;
      #(half);
      clk = ~clk;
    end
  end

  // The fabric clock starts at an odd offset that differs between runs, so each run
  // meets the crossings at another phase.
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name))
      name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    hclk_phase = 0.313 + 0.0371 * real'((name_hash(name) + seed) % 29);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // The bench drives its inputs at the falling edges. Outputs change only at rising
  // edges, so the monitors look at every port late in the cycle, where the values are
  // those of the next rising edge.
  event clk_sample;
  event hclk_sample;

  always @(negedge clk) begin
    #(clk_period * 0.25);
    ->clk_sample;
  end

  always @(negedge hclk) begin
    #(HCLK_PERIOD * 0.25);
    ->hclk_sample;
  end

  // MONITORS

  // A port's register sees the synchronized reset one edge after the synchronizer, so
  // a ready or valid at edge t is 0 whenever rst_n was low at edge t-3.
  always @(clk_sample) begin
    if (monitors_on) begin
      if ($isunknown({ref_ready, cmd_ready, mask_ready, pred_valid}))
        report_error($sformatf("unknown control output: ref_ready %b cmd_ready %b mask_ready %b pred_valid %b",
                               ref_ready, cmd_ready, mask_ready, pred_valid));
      if (pred_valid === 1'b1 && $isunknown(pred_last))
        report_error("pred_last unknown with pred_valid");
      if (scan_out !== 16'h0000)
        report_error($sformatf("scan_out %h while scan_mode is 0", scan_out));
      if (rst_history[2] !== 1'b1) begin
        if (pred_valid !== 1'b0)
          report_error("pred_valid is not 0 during a core reset");
        if (ref_ready !== 1'b0 || cmd_ready !== 1'b0 || mask_ready !== 1'b0)
          report_error($sformatf("a ready is not 0 during a core reset: ref %b cmd %b mask %b",
                                 ref_ready, cmd_ready, mask_ready));
      end

      // east protocol: a beat shown and not taken stays until taken
      if (hold_pending && rst_n === 1'b1 && rst_history === 4'b1111) begin
        if (pred_valid !== 1'b1)
          report_error("pred_valid fell before the beat was taken");
        else if ({pred_last, pred_data} !== hold_beat)
          report_error($sformatf("beat changed while not taken: %h then %h",
                                 hold_beat, {pred_last, pred_data}));
      end
      hold_pending = (pred_valid === 1'b1 && pred_ready !== 1'b1);
      hold_beat = {pred_last, pred_data};
    end
    rst_history = {rst_history[2:0], rst_n};
  end

  always @(hclk_sample) begin
    if (hcycle > 1 && hresetn_before === 1'b0 && hresetn === 1'b0 && hreadyout !== 1'b1)
      report_error("hreadyout is not 1 during the fabric reset");
    if (monitors_on) begin
      if (hresetn === 1'b1 && $isunknown({hreadyout, hresp}))
        report_error($sformatf("unknown AHB response: hreadyout %b hresp %b", hreadyout, hresp));
    end
    hresetn_before = hresetn;
  end

  // transfers on the input ports
  always @(clk_sample) begin
    input_taken = 1'b0;
    if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
      input_taken = 1'b1;
      ref_accepts++;
      last_progress_cycle = cycle;
    end
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      input_taken = 1'b1;
      cmd_accepts++;
      last_progress_cycle = cycle;
      if (cmd_forbidden)
        report_error("a command was accepted after a fabric reset before CTRL was written again");
    end
    if (cmd_ready_forbidden && cmd_ready === 1'b1)
      report_error("cmd_ready is 1 after a reset although the settings that follow it clear ENABLE");
    if (mask_valid === 1'b1 && mask_ready === 1'b1) begin
      input_taken = 1'b1;
      mask_accepts++;
      last_progress_cycle = cycle;
    end
  end

  // BEAT CHECKER

  // A sub-block whose beats all met a ready receiver, with no low ready shortly before
  // its first beat to leave a backlog, shows every beat a fixed number of cycles after
  // the cycle that completes it. The beats of a row are then 4 cycles apart at 2 lanes,
  // and 2, 2 and 4 cycles apart in some order at 3 lanes.
  task automatic check_beat_times(input int k);
    longint offset;
    longint first_offset;
    if (expect_zero || ready_low_cycle + 16 >= beat_shown[64 * k])
      return;
    first_offset = beat_shown[64 * k] - longint'(beat_cycle(k, 0));
    for (int beat = 1; beat < 64; beat++) begin
      offset = beat_shown[64 * k + beat] - longint'(beat_cycle(k, beat));
      if (offset != first_offset) begin
        report_error($sformatf("sub-block %0d beat %0d was shown %0d cycles after beat 0, the schedule gives %0d (row slot %0d, beat 0 in row slot %0d)",
                               k, beat, beat_shown[64 * k + beat] - beat_shown[64 * k],
                               beat_cycle(k, beat) - beat_cycle(k, 0), row_slot[k][beat / 4], row_slot[k][0]));
        return;
      end
    end
    beat_time_checks++;
  endtask

  always @(clk_sample) begin
    if (pred_ready !== 1'b1)
      ready_low_cycle = cycle;
    if (check_on && pred_valid === 1'b1 && !head_shown && expect_index < expect_end) begin
      beat_shown[expect_index] = cycle;
      head_shown = 1'b1;
    end
    if (pred_valid === 1'b1 && pred_ready === 1'b1) begin
      logic [40:0] expected;
      logic [40:0] seen;
      beats_total++;
      last_progress_cycle = cycle;
      seen = {pred_last, pred_data};
      if (check_on) begin
        if (expect_index >= expect_end) begin
          report_error($sformatf("unexpected beat %h after the last expected beat %0d",
                                 seen, expect_end));
        end else begin
          if (expect_zero)
            expected = {expect_index % 64 == 63, 40'h0};
          else
            expected = pred_mem[expect_index][40:0];
          if (seen !== expected)
            report_error($sformatf("sub-block %0d beat %0d: expected last %b data %h, got last %b data %h",
                                   expect_index / 64, expect_index % 64, expected[40], expected[39:0],
                                   seen[40], seen[39:0]));
          if (expect_index % 64 == 63) begin
            last_beat_cycle[expect_index / 64] = cycle;
            last_beat_time[expect_index / 64] = $realtime;
            last_beat_mode[expect_index / 64] = ready_mode;
            check_beat_times(expect_index / 64);
          end
          expect_index++;
          head_shown = 1'b0;
        end
      end
    end
  end

  // COUNT TIMING

  // The rising edges of both clocks are kept while COUNT is polled, so that each
  // sub-block's bounds can be found from the edges around its last beat afterwards.
  bit          count_watch = 1'b0;
  bit          count_poll_stop = 1'b0;
  real         clk_edges [$];
  real         hclk_edges [$];
  int          count_beat_edge [$];  // clk edge that took a last beat
  real         count_read_edge [$];  // hclk edge of a COUNT address phase
  logic [31:0] count_read_value [$];

  always @(posedge clk)
    if (count_watch)
      clk_edges.push_back($realtime);

  always @(posedge hclk)
    if (count_watch)
      hclk_edges.push_back($realtime);

  // The sample point comes before the edge that takes the beat, which is the next one
  // to be kept.
  always @(clk_sample)
    if (count_watch && pred_valid === 1'b1 && pred_ready === 1'b1 && pred_last === 1'b1)
      count_beat_edge.push_back(clk_edges.size());

  // Time of the n-th kept edge strictly after a time, or -1 when it was not kept.
  function automatic real edge_after(input bit fabric, input real after, input int n);
    int low;
    int high;
    int size;
    size = fabric ? hclk_edges.size() : clk_edges.size();
    low = 0;
    high = size;
    while (low < high) begin
      int middle;
      real at;
      middle = (low + high) / 2;
      at = fabric ? hclk_edges[middle] : clk_edges[middle];
      if (at > after)
        high = middle;
      else
        low = middle + 1;
    end
    if (after < 0.0 || low + n - 1 >= size)
      return -1.0;
    return fabric ? hclk_edges[low + n - 1] : clk_edges[low + n - 1];
  endfunction

  // Reads COUNT back to back, one address phase at every hclk edge, until told to stop.
  task automatic poll_count();
    real address_edge;
    ahb_acquire();
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= ADDR_COUNT;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    while (!count_poll_stop) begin
      @(posedge hclk);
      address_edge = $realtime;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata))
        report_error($sformatf("COUNT poll: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      count_read_edge.push_back(address_edge);
      count_read_value.push_back(hrdata);
    end
    ahb_drive_idle();
    @(negedge hclk);
    ahb_release();
  endtask

  // Sub-block k moves the counter at clk edge t, one after its last beat. No read up to
  // the third hclk edge after t + 1 may show it, and every read from the fourth hclk edge
  // after u on must, where u is the third clk edge after the third hclk edge after t.
  task automatic check_count_timing(input logic [31:0] base);
    int   changes;
    int   earliest_margin;
    int   latest_margin;
    real  shortest;
    real  longest;
    changes = count_beat_edge.size();
    earliest_margin = 1000;
    latest_margin = 1000;
    shortest = 1.0e9;
    longest = 0.0;
    if (count_read_edge.size() < 2)
      report_error("COUNT poll: no reads were made");
    for (int i = 1; i < count_read_edge.size(); i++) begin
      if (count_read_edge[i] - count_read_edge[i - 1] > 1.01 * HCLK_PERIOD)
        report_error($sformatf("COUNT poll: no read between %0.3f and %0.3f ns",
                               count_read_edge[i - 1], count_read_edge[i]));
      if (count_read_value[i] < count_read_value[i - 1])
        report_error($sformatf("COUNT went back from %0d to %0d at %0.3f ns",
                               count_read_value[i - 1], count_read_value[i], count_read_edge[i]));
    end
    for (int k = 0; k < changes; k++) begin
      int   beat;
      real  taken;
      real  counted;
      real  old_until;
      real  new_from;
      real  first_new;
      real  last_old;
      beat = count_beat_edge[k];
      if (beat + 2 >= clk_edges.size()) begin
        report_error($sformatf("COUNT timing of sub-block %0d: its last beat is too close to the end of the poll", k));
        continue;
      end
      taken = clk_edges[beat];
      counted = clk_edges[beat + 1];
      old_until = edge_after(1'b1, clk_edges[beat + 2], 3);
      new_from = edge_after(1'b1, edge_after(1'b0, edge_after(1'b1, counted, 3), 3), 4);
      if (old_until < 0.0 || new_from < 0.0) begin
        report_error($sformatf("COUNT timing of sub-block %0d: the poll ended before its bounds", k));
        continue;
      end
      first_new = -1.0;
      last_old = -1.0;
      for (int i = 0; i < count_read_edge.size(); i++) begin
        if (count_read_value[i] > base + 32'(k)) begin
          if (first_new < 0.0)
            first_new = count_read_edge[i];
        end else begin
          last_old = count_read_edge[i];
        end
      end
      if (first_new < 0.0 || last_old < 0.0) begin
        report_error($sformatf("COUNT poll did not see the change for sub-block %0d, whose last beat left at %0.3f ns", k, taken));
        continue;
      end
      if (first_new <= old_until)
        report_error($sformatf("COUNT showed sub-block %0d at the hclk edge of %0.3f ns, but its last beat left at %0.3f ns and no read up to %0.3f ns may show it",
                               k, first_new, taken, old_until));
      if (last_old >= new_from)
        report_error($sformatf("COUNT did not show sub-block %0d at the hclk edge of %0.3f ns, but its last beat left at %0.3f ns and every read from %0.3f ns on must show it",
                               k, last_old, taken, new_from));
      if (int'((first_new - old_until) / HCLK_PERIOD) - 1 < earliest_margin)
        earliest_margin = int'((first_new - old_until) / HCLK_PERIOD) - 1;
      if (int'((new_from - last_old) / HCLK_PERIOD) - 1 < latest_margin)
        latest_margin = int'((new_from - last_old) / HCLK_PERIOD) - 1;
      if (first_new - taken < shortest)
        shortest = first_new - taken;
      if (first_new - taken > longest)
        longest = first_new - taken;
    end
    if (changes != num_started)
      report_error($sformatf("COUNT timing: %0d last beats seen, expected %0d", changes, num_started));
    if (count_read_value.size() > 0 && count_read_value[count_read_value.size() - 1] !== base + 32'(changes))
      report_error($sformatf("COUNT poll ended at %0d, expected %0d", count_read_value[count_read_value.size() - 1],
                             base + 32'(changes)));
    $display("%s: %0d COUNT changes in %0d reads, shown %0.1f to %0.1f ns after the last beat",
             test_name, changes, count_read_edge.size(), shortest, longest);
    $display("%s: reads of a new COUNT began at least %0d hclk edges after the earliest edge allowed, and of the old one ended at least %0d before the latest",
             test_name, earliest_margin, latest_margin);
  endtask

  // RECEIVER

  // The receiver decides at each falling edge from what it saw in the cycle before, as
  // a registered receiver would.
  always @(negedge clk) begin
    bit accepted;
    bit valid_before;
    bit ready_before;
    accepted = input_taken;
    valid_before = receiver_valid;
    ready_before = receiver_ready;
    receiver_valid = pred_valid === 1'b1;
    case (ready_mode)
      READY_HIGH:
        pred_ready <= 1'b1;
      READY_LOW:
        pred_ready <= 1'b0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          pred_ready <= 1'b0;
        end else if (random_below(100) < 2) begin
          ready_low_left = 20 + random_below(130);
          pred_ready <= 1'b0;
        end else begin
          pred_ready <= random_below(100) < ready_percent;
        end
      end
      READY_AFTER_VALID:
        pred_ready <= valid_before && !ready_before;
      READY_TOGGLE:
        pred_ready <= !ready_before;
      READY_LOW_K_OF_M:
        pred_ready <= int'(cycle % longint'(ready_low_period)) >= ready_low_count;
      READY_AFTER_INPUT: begin
        if (accepted)
          stall_left = 4 + random_below(12);
        if (stall_left > 0) begin
          stall_left--;
          pred_ready <= 1'b0;
        end else begin
          pred_ready <= 1'b1;
        end
      end
      default:
        pred_ready <= 1'b1;
    endcase
  end

  always @(clk_sample)
    receiver_ready = pred_ready === 1'b1;

  // Phases of the stalls run follow the sub-block being received.
  always @(clk_sample) begin
    if (stall_phases && num_commands > 0) begin
      int quarter;
      quarter = (expect_index / 64) * 4 / num_commands;
      case (quarter)
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = 60;
          west_gap_percent = 30;
          cmd_gap_percent = 50;
          mask_gap_percent = 30;
        end
        1: begin
          ready_mode = READY_AFTER_VALID;
          west_gap_percent = 0;
          cmd_gap_percent = 0;
          mask_gap_percent = 0;
        end
        2: begin
          ready_mode = READY_TOGGLE;
          west_gap_percent = 0;
          cmd_gap_percent = 0;
          mask_gap_percent = 0;
        end
        default: begin
          ready_mode = READY_AFTER_INPUT;
          west_gap_percent = 40;
          cmd_gap_percent = 40;
          mask_gap_percent = 40;
        end
      endcase
    end
  end

  // READY PATTERNS

  localparam int PATTERNS = 7;
  localparam int PATTERN_SUBBLOCKS = 7;
  localparam int PATTERN_PASSES = 3;

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0: return "high";
      1: return "after_valid";
      2: return "toggle";
      3: return "low_1_of_3";
      4: return "low_2_of_4";
      5: return "low_3_of_4";
      default: return "random";
    endcase
  endfunction

  task automatic set_ready_pattern(input int pattern);
    case (pattern)
      0: ready_mode = READY_HIGH;
      1: ready_mode = READY_AFTER_VALID;
      2: ready_mode = READY_TOGGLE;
      3: begin
        ready_mode = READY_LOW_K_OF_M;
        ready_low_count = 1;
        ready_low_period = 3;
      end
      4: begin
        ready_mode = READY_LOW_K_OF_M;
        ready_low_count = 2;
        ready_low_period = 4;
      end
      5: begin
        ready_mode = READY_LOW_K_OF_M;
        ready_low_count = 3;
        ready_low_period = 4;
      end
      default: begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
      end
    endcase
  endtask

  // Cycles that a ready pattern adds to a unit-step sub-block on average, or -1 where
  // the specification gives no bound. Beats never come closer than 2 cycles, so only a
  // receiver that is low for 3 cycles in a row can fill the output buffer.
  function automatic int pattern_cost(input int pattern);
    case (pattern)
      0, 1, 2, 3, 4: return 0;
      5: return LANES == 3 ? 82 : 0;
      default: return -1;
    endcase
  endfunction

  // In the sweep, the pattern follows the sub-block being received.
  always @(clk_sample)
    if (pattern_sweep)
      set_ready_pattern((sweep_base + expect_index / 64) / PATTERN_SUBBLOCKS);

  // WATCHDOGS

  initial begin
    #(2_000_000.0);
    report_error("watchdog: the run took more than 2 ms of simulated time");
    finish_run();
  end

  always @(clk_sample) begin
    if (check_on && expect_index < expect_end && cycle - last_progress_cycle > 60000) begin
      report_error($sformatf("watchdog: no transfer for 60000 cycles, waiting for sub-block %0d beat %0d (inputs: %0d west words, %0d commands, %0d mask words accepted)",
                             expect_index / 64, expect_index % 64, ref_accepts, cmd_accepts, mask_accepts));
      finish_run();
    end
  end

  // AHB MASTER

  task automatic ahb_drive_idle();
    hsel <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    haddr <= 12'(random32() & 32'hffc);
  endtask

  task automatic ahb_acquire();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  // An access starts at a falling edge of hclk, so its address phase is taken at the
  // next rising edge, and returns at the falling edge after its data phase. The
  // response is 0 for OKAY without wait state, 1 for the two-cycle ERROR response and
  // -1 for anything else.
  task automatic ahb_access_now(input bit write, input logic [11:0] address, input logic [2:0] size,
                                input logic [1:0] trans, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int response);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= trans;
    hwrite <= write;
    hsize <= size;
    while (hreadyout !== 1'b1 || hready_hold)
      @(negedge hclk);
    @(negedge hclk);
    ahb_drive_idle();
    hwdata <= write ? wdata : random32();
    response = 0;
    rdata = hrdata;
    if (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1) begin
        response = -1;
      end else begin
        @(negedge hclk);
        response = (hreadyout === 1'b1 && hresp === 1'b1) ? 1 : -1;
      end
    end else if (hresp !== 1'b0) begin
      response = -1;
    end
    @(negedge hclk);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [1:0] trans, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response);
    ahb_acquire();
    @(negedge hclk);
    ahb_access_now(write, address, size, trans, wdata, rdata, response);
    ahb_release();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int response;
    ahb_access(1'b1, address, 3'd2, HTRANS_NONSEQ, wdata, rdata, response);
    if (response != 0)
      report_error($sformatf("AHB write of %h to %h: response %0d, expected OKAY", wdata, address, response));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    int response;
    ahb_access(1'b0, address, 3'd2, HTRANS_NONSEQ, 32'h0, rdata, response);
    if (response != 0)
      report_error($sformatf("AHB read of %h: response %0d, expected OKAY", address, response));
    if ($isunknown(rdata))
      report_error($sformatf("AHB read of %h returned unknown bits %h", address, rdata));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // Waits until STATUS shows that the core holds the given settings.
  task automatic wait_core_ready(input bit enable, input bit depth10, input real timeout_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[STATUS_CORE_READY] === 1'b1 && status[STATUS_CORE_ENABLE] === enable &&
          status[STATUS_CORE_DEPTH10] === depth10)
        break;
      if ($realtime - start > timeout_ns) begin
        report_error($sformatf("STATUS %h did not show CORE_READY with ENABLE %b DEPTH10 %b within %0.0f ns",
                               status, enable, depth10, timeout_ns));
        break;
      end
    end
    core_depth10 = depth10;
  endtask

  task automatic write_settings(input bit enable, input bit depth10);
    ahb_write(ADDR_CTRL, {30'h0, depth10, enable});
    wait_core_ready(enable, depth10, 2000.0);
  endtask

  // RESETS

  // rst_n moves early in a cycle, at a point that changes from reset to reset, so the
  // monitors and the synchronizer see it at the same edge.
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * (0.1 + 0.5 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release_after(input real start);
    real remaining;
    remaining = start + CORE_RESET_CYCLES * clk_period - $realtime;
    if (remaining > 0.0)
      #(remaining);
    rst_n = 1'b1;
  endtask

  // hresetn is low at exactly four rising edges of hclk, and the caller can start an
  // access in the first cycle after it.
  task automatic fabric_reset_pulse();
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(negedge clk);
    @(negedge hclk);
    hresetn <= 1'b1;
    set_core_reset(1'b1);
    monitors_on = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  task automatic bring_up(input bit enable, input bit depth10);
    initial_reset();
    write_settings(enable, depth10);
    @(negedge clk);
    if (enable && cmd_ready !== 1'b1)
      report_error("cmd_ready is not 1 once the core holds ENABLE");
    if (ref_ready !== 1'b1 || mask_ready !== 1'b1)
      report_error("ref_ready or mask_ready is not 1 after reset");
  endtask

  // CASE FILES

  function automatic bit mode_reads_ref1(input logic [2:0] mode);
    return mode != 3'd0;
  endfunction

  function automatic int clamp_step(input int step);
    if (step < 64)
      return 64;
    if (step > 2048)
      return 2048;
    return step;
  endfunction

  // Row slots of one sub-block by the sequencer's rule, and the slot that runs each
  // output row.
  function automatic int count_periods(input logic [127:0] command, output int output_slot [16]);
    int  step_y [2];
    int  frac_y [2];
    int  rows [2];
    int  next_row [2];
    bit  used [2];
    int  output_row;
    int  count;
    step_y[0] = clamp_step(int'(command[63:52]));
    step_y[1] = clamp_step(int'(command[107:96]));
    frac_y[0] = int'(command[39:30]);
    frac_y[1] = int'(command[83:74]);
    used[0] = 1'b1;
    used[1] = mode_reads_ref1(command[114:112]);
    for (int x = 0; x < 2; x++) begin
      rows[x] = ((15 * step_y[x] + 1023) >> 10) + 8;
      next_row[x] = 0;
    end
    output_row = 0;
    count = 0;
    while (output_row < 16 && count < 200) begin
      bit horizontal [2];
      bit vertical;
      vertical = 1'b1;
      for (int x = 0; x < 2; x++) begin
        horizontal[x] = 1'b0;
        if (used[x]) begin
          int low;
          int held;
          low = (frac_y[x] + output_row * step_y[x]) >> 10;
          horizontal[x] = next_row[x] < rows[x] && next_row[x] <= low + 7;
          held = horizontal[x] ? next_row[x] : next_row[x] - 1;
          if (low + 7 != held)
            vertical = 1'b0;
        end
      end
      for (int x = 0; x < 2; x++)
        if (horizontal[x])
          next_row[x]++;
      if (vertical) begin
        output_slot[output_row] = count;
        output_row++;
      end
      count++;
    end
    return count;
  endfunction

  // The lanes take the 16 columns of each slot LANES at a time, in cycle pairs that
  // serve reference 0 and then reference 1, and a pair never mixes two sub-blocks.
  function automatic int subblock_cycles(input int slots);
    return 2 * ((SLOT_COLUMNS * slots + LANES - 1) / LANES);
  endfunction

  // Cycle of its sub-block in which a beat completes: the reference 1 cycle of the pair
  // that holds the beat's fourth column.
  function automatic int beat_cycle(input int k, input int beat);
    int position;
    position = SLOT_COLUMNS * row_slot[k][beat / 4] + 4 * (beat % 4) + 3;
    return 2 * (position / LANES) + 1;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [7];
    int    word;
    int    masks;
    bit    parity [2];
    folder = {"tests/cases/", name, "/"};
    files = '{"case.hex", "cmd.hex", "ref.hex", "mask.hex", "pred.hex", "depth.hex", "error.hex"};
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        report_error($sformatf("case file %s%s is missing", folder, files[i]));
        finish_run();
      end
    for (int i = 0; i < 8; i++)
      case_info[i] = 32'h0;
    $readmemh({folder, "case.hex"}, case_info);
    num_commands = int'(case_info[0]);
    num_words = int'(case_info[1]);
    num_mask_words = int'(case_info[2]);
    num_beats = int'(case_info[3]);
    case_depth10 = case_info[4][0];
    case_error = case_info[5];
    num_tail = int'(case_info[6]);
    num_started = num_commands - num_tail;
    if (num_commands < 1 || num_commands > MAX_COMMANDS || num_words > MAX_WORDS ||
        num_mask_words > MAX_MASK_WORDS || num_beats != 64 * num_started || num_tail < 0) begin
      report_error($sformatf("case %s: header %0d commands, %0d west words, %0d mask words, %0d beats, %0d never started does not fit the bench",
                             name, num_commands, num_words, num_mask_words, num_beats, num_tail));
      finish_run();
    end
    $readmemh({folder, "cmd.hex"}, cmd_mem, 0, num_commands - 1);
    $readmemh({folder, "ref.hex"}, ref_mem, 0, num_words - 1);
    if (num_mask_words > 0)
      $readmemh({folder, "mask.hex"}, mask_mem, 0, num_mask_words - 1);
    if (num_beats > 0)
      $readmemh({folder, "pred.hex"}, pred_mem, 0, num_beats - 1);
    $readmemh({folder, "depth.hex"}, depth_mem, 0, num_commands - 1);
    $readmemh({folder, "error.hex"}, error_mem, 0, num_commands - 1);

    // split the west words and masks by sub-block
    word = 0;
    masks = 0;
    parity[0] = 1'b0;
    parity[1] = 1'b0;
    for (int k = 0; k < num_commands; k++) begin
      int needed;
      int seen;
      logic [2:0] mode;
      mode = cmd_mem[k][114:112];
      reads_ref1[k] = mode_reads_ref1(mode);
      is_wedge[k] = mode == 3'd3;
      periods[k] = count_periods(cmd_mem[k], row_slot[k]);
      word_first[k] = word;
      mask_first[k] = 64 * masks;
      if (is_wedge[k]) begin
        mask_owner[masks] = k;
        masks++;
      end
      needed = reads_ref1[k] ? 2 : 1;
      seen = 0;
      while (seen < needed && word < num_words) begin
        logic [271:0] entry;
        entry = ref_mem[word];
        if (entry[263] !== parity[entry[265]] && k < num_started)
          report_error($sformatf("case %s: west word %0d of sub-block %0d writes half %0d of reference %0d, expected half %0d",
                                 name, word, k, entry[263], entry[265], parity[entry[265]]));
        if (entry[264])
          seen++;
        word++;
      end
      parity[0] = ~parity[0];
      if (reads_ref1[k])
        parity[1] = ~parity[1];
    end
    word_first[num_commands] = num_words;
    mask_first[num_commands] = 64 * masks;
    if (word != num_words && num_tail == 0)
      report_error($sformatf("case %s: %0d west words are left over after the last window", name, num_words - word));
    if (64 * masks > num_mask_words)
      report_error($sformatf("case %s: %0d wedge sub-blocks but only %0d mask words", name, masks, num_mask_words));
    for (int k = 0; k < MAX_COMMANDS; k++)
      mask_long_pause[k] = 1'b0;
    $display("case %s: %0d commands, %0d west words, %0d mask words, %0d beats, DEPTH10 %0d, ERROR %h, %0d never start",
             name, num_commands, num_words, num_mask_words, num_beats, case_depth10, case_error, num_tail);
  endtask

  function automatic logic [31:0] expected_error_from(input int first);
    logic [31:0] bits;
    bits = 32'h0;
    for (int k = first; k < num_commands; k++)
      bits |= {24'h0, error_mem[k]};
    return bits;
  endfunction

  // DRIVERS

  // A driver changes its port at a falling edge and looks at ready late in the cycle,
  // then returns at the falling edge after the transfer.
  task automatic wait_ref_taken(input bit stop_on_abort);
    bit taken;
    do begin
      @(clk_sample);
      taken = ref_ready === 1'b1;
      @(negedge clk);
    end while (!taken && !(stop_on_abort && traffic_abort));
  endtask

  task automatic wait_cmd_taken(input bit stop_on_abort);
    bit taken;
    do begin
      @(clk_sample);
      taken = cmd_ready === 1'b1;
      @(negedge clk);
    end while (!taken && !(stop_on_abort && traffic_abort));
  endtask

  task automatic wait_mask_taken(input bit stop_on_abort);
    bit taken;
    do begin
      @(clk_sample);
      taken = mask_ready === 1'b1;
      @(negedge clk);
    end while (!taken && !(stop_on_abort && traffic_abort));
  endtask

  task automatic gap_cycles(input int percent, input int longest);
    if (percent > 0 && random_below(100) < percent) begin
      int length;
      length = 1 + random_below(longest);
      repeat (length) begin
        if (traffic_abort)
          break;
        @(negedge clk);
      end
    end
  endtask

  task automatic west_driver(input int first, input int last, input bit flip0, input bit flip1);
    int k;
    k = first;
    @(negedge clk);
    for (int i = word_first[first]; i < word_first[last] && !traffic_abort; i++) begin
      logic [271:0] entry;
      bit flip;
      entry = ref_mem[i];
      flip = entry[265] ? flip1 : flip0;
      gap_cycles(west_gap_percent, 6);
      if (traffic_abort)
        break;
      ref_valid <= 1'b1;
      ref_sel <= entry[265];
      ref_addr <= {entry[263] ^ flip, entry[262:256]};
      ref_last <= entry[264];
      ref_data <= entry[255:0];
      wait_ref_taken(1'b1);
      if (traffic_abort)
        break;
      while (k < last && i >= word_first[k + 1] - 1) begin
        if (input_cycle[k] < cycle)
          input_cycle[k] = cycle;
        k++;
      end
      ref_valid <= 1'b0;
      if (west_gap_percent > 0)
        ref_data <= random256();
    end
    ref_valid <= 1'b0;
    west_done = 1'b1;
  endtask

  // A command whose bit depth differs from the core's waits until the new setting has
  // reached the core, so the commands before it are accepted with the old one.
  task automatic cmd_driver(input int first, input int last);
    @(negedge clk);
    for (int k = first; k < last && !traffic_abort; k++) begin
      gap_cycles(cmd_gap_percent, 12);
      if (traffic_abort)
        break;
      if (depth_mem[k][0] !== core_depth10) begin
        $display("%0.3f ns: DEPTH10 changes to %0d before command %0d", $realtime, depth_mem[k][0], k);
        write_settings(1'b1, depth_mem[k][0]);
        @(negedge clk);
      end
      cmd_valid <= 1'b1;
      cmd_data <= cmd_mem[k];
      wait_cmd_taken(1'b1);
      if (traffic_abort)
        break;
      if (input_cycle[k] < cycle)
        input_cycle[k] = cycle;
      cmd_valid <= 1'b0;
      if (cmd_gap_percent > 0)
        cmd_data <= {random32(), random32(), random32(), random32()};
    end
    cmd_valid <= 1'b0;
    cmd_done = 1'b1;
  endtask

  task automatic mask_driver(input int first, input int last);
    @(negedge clk);
    for (int i = mask_first[first]; i < mask_first[last] && !traffic_abort; i++) begin
      int mask;
      int position;
      mask = i / 64;
      position = i % 64;
      gap_cycles(mask_gap_percent, 6);
      if (mask_pause_sweep && (position % 8) == (mask % 8))
        repeat (12 + random_below(24)) @(negedge clk);
      if (mask_long_pause[mask] && position == 32) begin
        // hold the rest of this mask while the one before it is being read
        wait (traffic_abort || expect_index > 64 * mask_owner[mask - 1]);
        repeat (1200) begin
          if (traffic_abort)
            break;
          @(negedge clk);
        end
      end
      if (traffic_abort)
        break;
      mask_valid <= 1'b1;
      mask_data <= mask_mem[i];
      wait_mask_taken(1'b1);
      if (traffic_abort)
        break;
      if (position == 63 && input_cycle[mask_owner[mask]] < cycle)
        input_cycle[mask_owner[mask]] = cycle;
      mask_valid <= 1'b0;
      if (mask_gap_percent > 0)
        mask_data <= 28'(random32());
    end
    mask_valid <= 1'b0;
    mask_done = 1'b1;
  endtask

  // Sends sub-blocks first to last-1 from the case files and checks their beats. The
  // halves restart at 0 after a core reset, so the half bit of every window is flipped
  // when an odd number of earlier sub-blocks used that reference.
  task automatic run_session(input int first, input int last);
    bit flip [2];
    longint done_cycle;
    flip[0] = 1'b0;
    flip[1] = 1'b0;
    for (int k = 0; k < first; k++) begin
      flip[0] = ~flip[0];
      if (reads_ref1[k])
        flip[1] = ~flip[1];
    end
    for (int k = first; k < last; k++) begin
      input_cycle[k] = 0;
      last_beat_cycle[k] = 0;
    end
    traffic_abort = 1'b0;
    west_done = 1'b0;
    cmd_done = 1'b0;
    mask_done = 1'b0;
    expect_zero = 1'b0;
    expect_index = 64 * first;
    head_shown = 1'b0;
    expect_end = 64 * (last < num_started ? last : num_started);
    last_progress_cycle = cycle;
    check_on = 1'b1;
    fork
      west_driver(first, last, flip[0], flip[1]);
      cmd_driver(first, last);
      mask_driver(first, last);
      begin
        wait (traffic_abort || expect_index >= expect_end);
        if (!traffic_abort) begin
          done_cycle = cycle;
          wait (traffic_abort || (west_done && cmd_done && mask_done) || cycle > done_cycle + 3000);
          if (!(west_done && cmd_done && mask_done)) begin
            if (num_tail == 0 || last < num_commands)
              report_error($sformatf("inputs not taken 3000 cycles after the last beat: west %b commands %b masks %b done",
                                     west_done, cmd_done, mask_done));
            traffic_abort = 1'b1;
          end
        end
      end
    join
    ref_valid <= 1'b0;
    cmd_valid <= 1'b0;
    mask_valid <= 1'b0;
  endtask

  // Waits for the status copies to settle and checks the core's view after a case.
  task automatic check_case_end(input int completed, input logic [31:0] expected_error,
                                input bit check_position, input logic [31:0] expected_position);
    logic [31:0] status;
    repeat (300) @(negedge clk);
    #(100.0);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_CORE_ENABLE] !== 1'b1 ||
        status[STATUS_CORE_DEPTH10] !== core_depth10 || status[31:5] !== 27'h0)
      report_error($sformatf("STATUS %h at the end of the case, expected CORE_READY, CORE_ENABLE and CORE_DEPTH10 %b",
                             status, core_depth10));
    if (num_tail == 0 && status[STATUS_CORE_BUSY] !== 1'b0)
      report_error($sformatf("STATUS %h shows CORE_BUSY after the last beat", status));
    ahb_expect(ADDR_ERROR, expected_error, "ERROR at the end of the case");
    ahb_expect(ADDR_COUNT, completed, "COUNT at the end of the case");
    if (check_position)
      ahb_expect(ADDR_ERROR_POS, expected_position, "ERROR_POS at the end of the case");
  endtask

  // ERROR_POS holds the first sub-block with an error. Only a field error is sure to be
  // seen in command order, so the check is made when the first error is one.
  task automatic expected_position(input int first, output bit valid, output logic [31:0] position);
    valid = 1'b0;
    position = 32'h0;
    for (int k = first; k < num_commands; k++)
      if (error_mem[k] != 8'h0) begin
        valid = (error_mem[k] & FIELD_ERRORS[7:0]) != 8'h0;
        position = {6'h0, cmd_mem[k][19:10], 6'h0, cmd_mem[k][9:0]};
        break;
      end
  endtask

  // Checks the time between the last beats of consecutive sub-blocks against the
  // schedule, where the later sub-block had all its inputs well before it could start
  // and the receiver was one that costs no throughput.
  task automatic check_throughput(input int first, input int last, output int checked);
    checked = 0;
    for (int k = first + 1; k < last && k < num_started; k++) begin
      longint measured;
      bit free_flow;
      free_flow = last_beat_mode[k] != READY_RANDOM && last_beat_mode[k] != READY_LOW &&
                  last_beat_mode[k] != READY_AFTER_INPUT && last_beat_mode[k] == last_beat_mode[k - 1];
      if (free_flow && last_beat_cycle[k - 1] > 0 && last_beat_cycle[k] > 0 &&
          input_cycle[k] > 0 && input_cycle[k] + INPUT_LEAD < last_beat_cycle[k - 1]) begin
        measured = last_beat_cycle[k] - last_beat_cycle[k - 1];
        checked++;
        if (measured != subblock_cycles(periods[k]))
          report_error($sformatf("sub-block %0d took %0d cycles after the one before, the schedule gives %0d slots (%0d cycles)",
                                 k, measured, periods[k], subblock_cycles(periods[k])));
      end
    end
  endtask

  // RUNS

  task automatic run_plain_case(input string name, input bit poll, input bit cycles_figure);
    bit position_valid;
    logic [31:0] position;
    int checked;
    longint start_cycle;
    longint end_cycle;
    int timed_before;
    load_case(name);
    bring_up(1'b1, depth_mem[0][0]);
    start_cycle = cycle;
    timed_before = beat_time_checks;
    if (poll) begin
      count_watch = 1'b1;
      count_poll_stop = 1'b0;
      fork
        begin
          run_session(0, num_commands);
          end_cycle = cycle;
          #(100.0);
          count_poll_stop = 1'b1;
        end
        poll_count();
      join
      count_watch = 1'b0;
      check_count_timing(32'h0);
    end else begin
      run_session(0, num_commands);
      end_cycle = cycle;
    end
    $display("%s: %0d sub-blocks received in %0d cycles", name, num_started, end_cycle - start_cycle);
    if (cycles_figure)
      $display("FIGURE cycles %0d", end_cycle - start_cycle);
    check_throughput(0, num_commands, checked);
    $display("%s: %0d sub-block times checked against the schedule", name, checked);
    $display("%s: %0d sub-blocks showed every beat at its scheduled cycle", name, beat_time_checks - timed_before);
    if (beat_time_checks - timed_before != num_started)
      report_error($sformatf("%s: the beat times of %0d sub-blocks were checked, expected all %0d with ready held high",
                             name, beat_time_checks - timed_before, num_started));
    expected_position(0, position_valid, position);
    check_case_end(num_started, case_error, position_valid, position);
  endtask

  task automatic print_subblock_figure(input string figure, input int first, input int last);
    longint total;
    longint expected;
    real average;
    total = last_beat_cycle[last - 1] - last_beat_cycle[first - 1];
    expected = 0;
    for (int k = first; k < last; k++)
      expected += subblock_cycles(periods[k]);
    average = real'(total) / real'(last - first);
    $display("%s: sub-blocks %0d to %0d took %0d cycles, the schedule gives %0d", test_name,
             first, last - 1, total, expected);
    $display("FIGURE %s %0.1f", figure, average);
    $display("FIGURE %s_start_ns %0.1f", test_name, last_beat_time[first - 1]);
    $display("FIGURE %s_end_ns %0.1f", test_name, last_beat_time[last - 1]);
  endtask

  task automatic run_workload();
    int first;
    int last;
    run_plain_case("workload", 1'b0, 1'b1);
    first = num_commands / 4;
    last = num_commands - num_commands / 4;
    if (first < 1)
      first = 1;
    $display("FIGURE lanes %0d", LANES);
    print_subblock_figure("cycles_per_subblock", first, last);
  endtask

  task automatic run_vstep2();
    int first;
    int last;
    run_plain_case("vstep2", 1'b0, 1'b1);
    first = num_commands / 4;
    last = num_commands - num_commands / 4;
    if (first < 1)
      first = 1;
    print_subblock_figure("cycles_per_subblock_vstep2", first, last);

    // compound sub-blocks at unequal vertical steps, after a reset of both domains
    run_plain_case("vsteps", 1'b0, 1'b0);
  endtask

  // The workload case is played several times over, and each ready pattern takes a run
  // of consecutive sub-blocks. A sub-block is timed when the one before it met the same
  // pattern and its own inputs were in well before. Its time runs between the cycles in
  // which the two last beats were first shown, since the cycle that takes a beat also
  // depends on where the pattern stands.
  task automatic ready_pattern_sweep();
    longint measured [PATTERNS];
    longint scheduled [PATTERNS];
    int     timed [PATTERNS];
    int     ref1_windows;
    load_case("workload");
    ref1_windows = 0;
    for (int k = 0; k < num_commands; k++)
      if (reads_ref1[k])
        ref1_windows++;
    if (num_commands % 2 != 0 || ref1_windows % 2 != 0 || num_tail != 0)
      report_error("stalls: the workload case does not leave both references at half 0, so it cannot be played again");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      measured[pattern] = 0;
      scheduled[pattern] = 0;
      timed[pattern] = 0;
    end
    bring_up(1'b1, depth_mem[0][0]);
    pattern_sweep = 1'b1;
    for (int pass = 0; pass < PATTERN_PASSES; pass++) begin
      sweep_base = pass * num_commands;
      run_session(0, num_commands);
      for (int k = 1; k < num_commands; k++) begin
        int pattern;
        longint taken;
        int expected;
        pattern = (sweep_base + k) / PATTERN_SUBBLOCKS;
        if (pattern >= PATTERNS || (sweep_base + k - 1) / PATTERN_SUBBLOCKS != pattern ||
            input_cycle[k] == 0 || input_cycle[k] + INPUT_LEAD >= last_beat_cycle[k - 1])
          continue;
        taken = beat_shown[64 * k + 63] - beat_shown[64 * k - 1];
        expected = subblock_cycles(periods[k]);
        measured[pattern] += taken;
        scheduled[pattern] += expected;
        timed[pattern]++;
        if (taken < expected)
          report_error($sformatf("stalls: sub-block %0d with ready %s took %0d cycles, fewer than the schedule's %0d",
                                 k, pattern_name(pattern), taken, expected));
        if (pattern_cost(pattern) == 0 && taken != expected)
          report_error($sformatf("stalls: sub-block %0d with ready %s took %0d cycles, the schedule gives %0d and the pattern costs nothing",
                                 k, pattern_name(pattern), taken, expected));
      end
    end
    pattern_sweep = 1'b0;
    ready_mode = READY_HIGH;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (timed[pattern] == 0) begin
        report_error($sformatf("stalls: no sub-block was timed with ready %s", pattern_name(pattern)));
        continue;
      end
      $display("stalls: ready %s, %0d sub-blocks took %0d cycles, the schedule gives %0d", pattern_name(pattern),
               timed[pattern], measured[pattern], scheduled[pattern]);

      // Where the pattern stands against the beats moves a sub-block by a cycle or two,
      // so its cost is held to the average, with one cycle allowed.
      if (pattern_cost(pattern) > 0 &&
          measured[pattern] > scheduled[pattern] + timed[pattern] * (pattern_cost(pattern) + 1))
        report_error($sformatf("stalls: ready %s cost %0.1f cycles per sub-block, more than the %0d that the specification gives",
                               pattern_name(pattern), real'(measured[pattern] - scheduled[pattern]) / real'(timed[pattern]),
                               pattern_cost(pattern)));
      $display("FIGURE cycles_per_subblock_ready_%s %0.1f", pattern_name(pattern),
               real'(measured[pattern]) / real'(timed[pattern]));
    end
    check_case_end(PATTERN_PASSES * num_started, case_error, 1'b0, 32'h0);
  endtask

  task automatic run_stalls();
    int checked;
    load_case("modes10");
    bring_up(1'b1, depth_mem[0][0]);
    stall_phases = 1'b1;
    run_session(0, num_commands);
    stall_phases = 1'b0;
    ready_mode = READY_HIGH;
    check_throughput(0, num_commands, checked);
    $display("stalls: %0d sub-block times checked against the schedule with a slow receiver", checked);
    if (checked == 0)
      report_error("stalls: no sub-block time could be checked with a slow receiver");
    check_case_end(num_started, case_error, 1'b0, 32'h0);
    ready_pattern_sweep();
  endtask

  task automatic run_masks();
    int checked;
    int masks;
    load_case("masks");
    masks = mask_first[num_commands] / 64;
    if (masks < 8)
      report_error($sformatf("masks: the case has %0d masks, fewer than the eight that fill both buffers", masks));
    for (int m = 2; m < masks; m += 3)
      mask_long_pause[m] = 1'b1;
    mask_pause_sweep = 1'b1;
    bring_up(1'b1, depth_mem[0][0]);
    run_session(0, num_commands);
    mask_pause_sweep = 1'b0;
    check_throughput(0, num_commands, checked);
    $display("masks: %0d sub-block times checked against the schedule", checked);
    check_case_end(num_started, case_error, 1'b0, 32'h0);
  endtask

  task automatic run_limits();
    run_plain_case("limits", 1'b0, 1'b1);

    // a fabric reset leaves the core's error bits as they are
    begin
      logic [31:0] rdata;
      int response;
      ahb_acquire();
      fabric_reset_pulse();
      ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, core_depth10, 1'b1}, rdata, response);
      if (response != 0)
        report_error("CTRL write in the first cycle after hresetn: no OKAY");
      ahb_release();
      wait_core_ready(1'b1, core_depth10, 2000.0);
      #(100.0);
      ahb_expect(ADDR_ERROR, case_error, "ERROR after a fabric reset");
      ahb_expect(ADDR_COUNT, num_started, "COUNT after a fabric reset");
    end

    // The order case leaves the block stuck on purpose, and only a core reset clears it.
    if (file_exists("tests/cases/order/case.hex")) begin
      real start;
      load_case("order");
      core_reset_assert();
      start = $realtime;
      check_on = 1'b0;
      core_reset_release_after(start);
      wait_core_ready(1'b1, depth_mem[0][0], 2000.0);
      run_session(0, num_commands);
      check_case_end(num_started, case_error, 1'b0, 32'h0);
      core_reset_assert();
      start = $realtime;
      check_on = 1'b0;
      core_reset_release_after(start);
      wait_core_ready(1'b1, core_depth10, 2000.0);
      #(100.0);
      ahb_expect(ADDR_ERROR, 32'h0, "ERROR after the core reset that ends the order case");
      ahb_expect(ADDR_COUNT, 32'h0, "COUNT after the core reset that ends the order case");
      run_session(0, 1);
      check_case_end(1, error_mem[0], 1'b0, 32'h0);
    end else begin
      report_error("case folder tests/cases/order is missing");
    end
  endtask

  task automatic run_idle();
    longint start_cycle;
    longint bad_cycles;
    logic [31:0] status;
    bring_up(1'b1, 1'b1);
    start_cycle = cycle;
    bad_cycles = 0;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (int'(20000.0 / clk_period)) begin
      @(negedge clk);
      if (pred_valid !== 1'b0 || ref_ready !== 1'b1 || cmd_ready !== 1'b1 || mask_ready !== 1'b1) begin
        if (bad_cycles == 0)
          report_error($sformatf("idle: pred_valid %b ref_ready %b cmd_ready %b mask_ready %b",
                                 pred_valid, ref_ready, cmd_ready, mask_ready));
        bad_cycles++;
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("idle: %0d cycles without commands, %0d cycles off", cycle - start_cycle, bad_cycles);
    ahb_read(ADDR_STATUS, status);
    if (status[4:0] !== 5'b11010)
      report_error($sformatf("idle: STATUS %h, expected CORE_READY, CORE_ENABLE and CORE_DEPTH10 only", status));
    ahb_expect(ADDR_COUNT, 32'h0, "idle: COUNT");
    ahb_expect(ADDR_ERROR, 32'h0, "idle: ERROR");
  endtask

  // RUN AHB

  function automatic logic [127:0] make_command(input int pos_x, input int pos_y, input int mode,
                                                input int filter_x, input int plane,
                                                input int step_x0, input int weight0, input int weight1);
    logic [127:0] command;
    command = '0;
    command[9:0] = 10'(pos_x);
    command[19:10] = 10'(pos_y);
    command[51:40] = 12'(step_x0);
    command[63:52] = 12'd1024;
    command[95:84] = 12'd1024;
    command[107:96] = 12'd1024;
    command[109:108] = 2'(filter_x);
    command[114:112] = 3'(mode);
    command[118:115] = 4'(weight0);
    command[122:119] = 4'(weight1);
    command[125:124] = 2'(plane);
    return command;
  endfunction

  task automatic send_command(input logic [127:0] command);
    longint start;
    @(negedge clk);
    start = cycle;
    cmd_valid <= 1'b1;
    cmd_data <= command;
    begin
      bit taken;
      taken = 1'b0;
      while (!taken && cycle < start + 20000) begin
        @(clk_sample);
        taken = cmd_ready === 1'b1;
        @(negedge clk);
      end
      if (!taken)
        report_error("a command was not accepted within 20000 cycles");
    end
    cmd_valid <= 1'b0;
  endtask

  // A window of zero samples at unit vertical step: 23 rows of two words.
  task automatic send_zero_window(input bit reference, input bit half);
    @(negedge clk);
    for (int i = 0; i < 46; i++) begin
      ref_valid <= 1'b1;
      ref_sel <= reference;
      ref_addr <= {half, 7'(i)};
      ref_last <= i == 45;
      ref_data <= '0;
      wait_ref_taken(1'b0);
    end
    ref_valid <= 1'b0;
    ref_data <= random256();
  endtask

  // Zero windows give zero samples in every mode, so these sub-blocks need no vectors.
  task automatic expect_zero_subblocks(input int count);
    expect_zero = 1'b1;
    expect_index = 0;
    head_shown = 1'b0;
    expect_end = 64 * count;
    last_progress_cycle = cycle;
    check_on = 1'b1;
  endtask

  task automatic wait_beats(input int subblocks, input string what);
    longint start;
    start = cycle;
    wait (expect_index >= 64 * subblocks || cycle > start + 20000);
    if (expect_index < 64 * subblocks)
      report_error($sformatf("%s: %0d of %0d beats arrived", what, expect_index, 64 * subblocks));
  endtask

  task automatic wait_error(input logic [31:0] expected, input string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    do
      ahb_read(ADDR_ERROR, value);
    while (value !== expected && $realtime < start + 500.0);
    if (value !== expected)
      report_error($sformatf("%s: ERROR reads %h, expected %h", what, value, expected));
  endtask

  task automatic expect_response(input bit write, input logic [11:0] address, input logic [2:0] size,
                                 input logic [1:0] trans, input logic [31:0] wdata,
                                 input int expected, input string what);
    logic [31:0] rdata;
    int response;
    ahb_access(write, address, size, trans, wdata, rdata, response);
    if (response != expected)
      report_error($sformatf("%s: response %0d, expected %0d", what, response, expected));
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] status;
    int response;
    logic [11:0] addresses [6];

    // reset values, read from the first hclk cycle after hresetn with the core still in reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(negedge clk);
    @(negedge hclk);
    hresetn <= 1'b1;
    monitors_on = 1'b1;
    ahb_acquire();
    ahb_access_now(1'b0, ADDR_ID, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
    if (response != 0 || value !== ID_VALUE)
      report_error($sformatf("ID in the first cycle after hresetn: %h response %0d", value, response));
    if (value[31:16] !== 16'h5742 || int'(value[15:8]) + 1 != LANES || int'(value[7:4]) != BASE_REVISION
        || int'(value[3:0]) != METAL_REVISION)
      report_error($sformatf("ID fields: identifier %h, %0d lanes, base revision %0d, metal revision %0d",
                             value[31:16], int'(value[15:8]) + 1, value[7:4], value[3:0]));
    ahb_access_now(1'b0, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
    if (response != 0 || value !== 32'h0)
      report_error($sformatf("CTRL after reset: %h response %0d", value, response));
    ahb_access_now(1'b0, ADDR_STATUS, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
    if (response != 0 || value[31:1] !== 31'h0)
      report_error($sformatf("STATUS during the core reset: %h response %0d", value, response));
    ahb_release();
    ahb_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
    ahb_expect(ADDR_ERROR_POS, 32'h0, "ERROR_POS after reset");
    ahb_expect(ADDR_COUNT, 32'h0, "COUNT after reset");
    set_core_reset(1'b1);
    #(200.0);
    ahb_expect(ADDR_STATUS, 32'h2, "STATUS once the core holds CTRL 0");
    repeat (50) begin
      @(negedge clk);
      if (cmd_ready !== 1'b0)
        report_error("cmd_ready is 1 while ENABLE is 0");
      if (ref_ready !== 1'b1 || mask_ready !== 1'b1)
        report_error("ref_ready or mask_ready is not 1 out of reset");
    end

    // CTRL keeps its two fields, and a read right after a write sees it
    ahb_write(ADDR_CTRL, 32'h3);
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after writing 3");
    ahb_write(ADDR_CTRL, 32'hffff_fffe);
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL after writing ffff_fffe");
    ahb_acquire();
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= ADDR_CTRL;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge hclk);
    hwrite <= 1'b0;
    hwdata <= 32'h1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("pipelined write of CTRL: no OKAY without wait state");
    @(negedge hclk);
    ahb_drive_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h1)
      report_error($sformatf("read of CTRL right behind its write: %h, expected 1", hrdata));
    @(negedge hclk);
    ahb_release();

    // a transfer is shown as busy until the core holds the new value
    ahb_write(ADDR_CTRL, 32'h2);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_SEND_BUSY] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b0)
      report_error($sformatf("STATUS %h right after a CTRL write, expected SEND_BUSY and not CORE_READY", status));
    wait_core_ready(1'b0, 1'b1, 1000.0);
    ahb_expect(ADDR_STATUS, 32'h12, "STATUS once the transfer has ended");

    // back-to-back writes leave the last value in the core
    ahb_acquire();
    @(negedge hclk);
    hsel <= 1'b1;
    haddr <= ADDR_CTRL;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge hclk);
    hwdata <= 32'h0;
    @(negedge hclk);
    hwdata <= 32'h1;
    @(negedge hclk);
    ahb_drive_idle();
    hwdata <= 32'h3;
    @(negedge hclk);
    ahb_release();
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after three back-to-back writes");
    wait_core_ready(1'b1, 1'b1, 1000.0);

    // read-only registers ignore writes
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_ERROR_POS, 32'hffff_ffff);
    ahb_write(ADDR_COUNT, 32'hffff_ffff);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDR_ERROR_POS, 32'h0, "ERROR_POS after a write");
    ahb_expect(ADDR_COUNT, 32'h0, "COUNT after a write");
    ahb_expect(ADDR_STATUS, 32'h1a, "STATUS after a write");
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after writes to read-only registers");

    // unmapped addresses
    addresses = '{12'h018, 12'h01c, 12'h040, 12'h100, 12'h800, 12'hffc};
    foreach (addresses[i]) begin
      ahb_write(addresses[i], 32'hffff_ffff);
      ahb_expect(addresses[i], 32'h0, "unmapped address");
    end
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after writes to unmapped addresses");

    // only word accesses are legal
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_response(1'b1, ADDR_CTRL, 3'(size), HTRANS_NONSEQ, 32'h0, 1,
                      $sformatf("CTRL write of size %0d", size));
      expect_response(1'b0, ADDR_CTRL, 3'(size), HTRANS_NONSEQ, 32'h0, 1,
                      $sformatf("CTRL read of size %0d", size));
    end
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after accesses of other sizes");

    // IDLE and BUSY, and a slave that is not selected
    expect_response(1'b1, ADDR_CTRL, 3'd2, HTRANS_IDLE, 32'h0, 0, "IDLE write");
    expect_response(1'b1, ADDR_CTRL, 3'd2, HTRANS_BUSY, 32'h0, 0, "BUSY write");
    ahb_acquire();
    @(negedge hclk);
    hsel <= 1'b0;
    haddr <= ADDR_CTRL;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    @(negedge hclk);
    ahb_drive_idle();
    hwdata <= 32'h0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("the slave answered a transfer with hsel 0");
    @(negedge hclk);
    ahb_release();
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after IDLE, BUSY and unselected writes");
    write_settings(1'b1, 1'b0);

    // sub-blocks with illegal fields on zero windows
    expect_zero_subblocks(4);
    send_command(make_command(3, 9, 0, 3, 3, 1024, 0, 0));
    send_zero_window(1'b0, 1'b0);
    wait_beats(1, "FILTER and PLANE sub-block");
    wait_error(ERROR_FILTER | ERROR_PLANE, "FILTER and PLANE sub-block");
    ahb_expect(ADDR_ERROR_POS, {6'h0, 10'd9, 6'h0, 10'd3}, "ERROR_POS of the first error");

    // accesses that must not clear ERROR
    expect_response(1'b1, ADDR_ERROR, 3'd0, HTRANS_NONSEQ, 32'hffff_ffff, 1, "byte write of ERROR");
    expect_response(1'b1, ADDR_ERROR, 3'd1, HTRANS_NONSEQ, 32'hffff_ffff, 1, "halfword write of ERROR");
    expect_response(1'b1, ADDR_ERROR, 3'd2, HTRANS_IDLE, 32'hffff_ffff, 0, "IDLE write of ERROR");
    expect_response(1'b1, ADDR_ERROR, 3'd2, HTRANS_BUSY, 32'hffff_ffff, 0, "BUSY write of ERROR");
    ahb_write(ADDR_ERROR, 32'h0);

    // An address phase that another slave's wait state holds is taken once, when
    // hready rises, so the data on the bus before then must be ignored.
    ahb_acquire();
    @(negedge hclk);
    hready_hold <= 1'b1;
    hsel <= 1'b1;
    haddr <= ADDR_ERROR;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    hwdata <= 32'hffff_ffff;
    repeat (2) @(negedge hclk);
    hready_hold <= 1'b0;
    @(negedge hclk);
    ahb_drive_idle();
    hwdata <= 32'h0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("write behind a held address phase: no OKAY");
    @(negedge hclk);
    ahb_release();
    #(200.0);
    ahb_expect(ADDR_ERROR, ERROR_FILTER | ERROR_PLANE, "ERROR after writes that clear nothing");

    // write 1 to clear, one bit at a time
    ahb_write(ADDR_ERROR, ERROR_FILTER);
    wait_error(ERROR_PLANE, "ERROR after clearing FILTER");
    ahb_write(ADDR_ERROR, ERROR_PLANE | 32'hffff_ff80);
    wait_error(32'h0, "ERROR after clearing PLANE");
    #(200.0);
    ahb_expect(ADDR_ERROR, 32'h0, "ERROR stays clear");

    // the first error after a clear records its position, later ones add bits only
    send_command(make_command(5, 7, 6, 0, 0, 1024, 0, 0));
    send_zero_window(1'b0, 1'b1);
    send_zero_window(1'b1, 1'b0);
    wait_beats(2, "MODE sub-block");
    wait_error(ERROR_MODE, "MODE sub-block");
    ahb_expect(ADDR_ERROR_POS, {6'h0, 10'd7, 6'h0, 10'd5}, "ERROR_POS after a clear");
    send_command(make_command(1, 2, 0, 0, 0, 4095, 0, 0));
    send_zero_window(1'b0, 1'b0);
    wait_beats(3, "STEP sub-block");
    wait_error(ERROR_MODE | ERROR_STEP, "STEP sub-block");
    send_command(make_command(8, 4, 2, 0, 0, 1024, 5, 5));
    send_zero_window(1'b0, 1'b1);
    send_zero_window(1'b1, 1'b1);
    wait_beats(4, "WEIGHT sub-block");
    wait_error(ERROR_MODE | ERROR_STEP | ERROR_WEIGHT, "WEIGHT sub-block");
    ahb_expect(ADDR_ERROR_POS, {6'h0, 10'd7, 6'h0, 10'd5}, "ERROR_POS keeps the first error");
    ahb_expect(ADDR_COUNT, 32'd4, "COUNT after four sub-blocks");

    // clearing ENABLE stops new commands, and an accepted one still finishes
    expect_zero_subblocks(1);
    send_command(make_command(2, 2, 0, 0, 0, 1024, 0, 0));
    #(100.0);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_CORE_BUSY] !== 1'b1)
      report_error($sformatf("STATUS %h while a sub-block waits for its window, expected CORE_BUSY", status));
    write_settings(1'b0, 1'b0);
    repeat (200) begin
      @(negedge clk);
      if (cmd_ready !== 1'b0)
        report_error("cmd_ready is 1 after ENABLE was cleared");
    end
    send_zero_window(1'b0, 1'b0);
    wait_beats(1, "sub-block accepted before ENABLE was cleared");
    #(200.0);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_CORE_BUSY] !== 1'b0)
      report_error($sformatf("STATUS %h after the last beat, expected no CORE_BUSY", status));
    ahb_expect(ADDR_COUNT, 32'd5, "COUNT after five sub-blocks");

    // the queue holds four commands while none can start
    write_settings(1'b1, 1'b0);
    begin
      int accepted;
      longint start;
      accepted = 0;
      @(negedge clk);
      start = cycle;
      cmd_valid <= 1'b1;
      cmd_data <= make_command(0, 0, 0, 0, 0, 1024, 0, 0);
      while (cycle < start + 600) begin
        @(clk_sample);
        if (cmd_ready === 1'b1)
          accepted++;
      end
      if (accepted != 4)
        report_error($sformatf("the command queue took %0d commands without windows, expected 4", accepted));
    end

    // a core reset empties the queue and clears the core's registers
    expect_zero_subblocks(0);
    begin
      real start;
      core_reset_assert();
      start = $realtime;
      cmd_valid <= 1'b0;
      core_reset_release_after(start);
    end
    wait_core_ready(1'b1, 1'b0, 1000.0);
    repeat (1000) @(negedge clk);
    ahb_expect(ADDR_COUNT, 32'h0, "COUNT after a core reset");
    ahb_expect(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    if (cmd_ready !== 1'b1)
      report_error("cmd_ready is not 1 after a core reset with ENABLE set");

    // accesses in the first cycle after hresetn: a write and a read behind it
    ahb_acquire();
    fabric_reset_pulse();
    hsel <= 1'b1;
    haddr <= ADDR_CTRL;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge hclk);
    hwrite <= 1'b0;
    hwdata <= 32'h3;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("write of CTRL in the first cycle after hresetn: no OKAY");
    @(negedge hclk);
    ahb_drive_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h3)
      report_error($sformatf("read of CTRL behind the first write after hresetn: %h, expected 3", hrdata));
    @(negedge hclk);
    ahb_release();
    wait_core_ready(1'b1, 1'b1, 1000.0);

    // and a read alone, of CTRL, which the fabric reset clears
    ahb_acquire();
    fabric_reset_pulse();
    ahb_access_now(1'b0, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
    if (response != 0 || value !== 32'h0)
      report_error($sformatf("CTRL read in the first cycle after hresetn: %h response %0d", value, response));
    ahb_access_now(1'b0, ADDR_ID, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
    if (response != 0 || value !== ID_VALUE)
      report_error($sformatf("ID read in the second cycle after hresetn: %h response %0d", value, response));
    ahb_release();
    wait_core_ready(1'b0, 1'b0, 1000.0);
    repeat (50) begin
      @(negedge clk);
      if (cmd_ready !== 1'b0)
        report_error("cmd_ready is 1 after a fabric reset cleared ENABLE");
    end
  endtask

  // RUN RESETS

  // Moves rst_n in the early part of a clock cycle, so the monitors and the
  // synchronizer see it at the same edge.
  task automatic set_core_reset(input logic value);
    real phase;
    phase = $realtime - clk_period * $floor($realtime / clk_period) - clk_period / 2.0;
    if (phase < 0.0)
      phase = phase + clk_period;
    if (phase < 0.1 * clk_period)
      #(0.1 * clk_period - phase + 0.01);
    else if (phase > 0.6 * clk_period)
      #(1.1 * clk_period - phase + 0.01);
    rst_n = value;
  endtask

  task automatic random_traffic(input int length);
    traffic_abort = 1'b0;
    check_on = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    @(negedge clk);
    fork
      begin
        repeat (length) @(negedge clk);
        traffic_abort = 1'b1;
      end
      while (!traffic_abort) begin
        ref_valid <= 1'b1;
        ref_sel <= random32() % 2 == 1;
        ref_addr <= 8'(random32());
        ref_last <= random_below(16) == 0;
        ref_data <= random256();
        wait_ref_taken(1'b1);
      end
      while (!traffic_abort) begin
        cmd_valid <= 1'b1;
        cmd_data <= {random32(), random32(), random32(), random32()};
        wait_cmd_taken(1'b1);
      end
      while (!traffic_abort) begin
        mask_valid <= 1'b1;
        mask_data <= 28'(random32());
        wait_mask_taken(1'b1);
      end
    join
  endtask

  // Both resets start together from a random state. CTRL is written in the first hclk
  // cycle after hresetn, while the core is still in reset.
  task automatic both_resets(input bit enable, input bit depth10);
    real start;
    ahb_acquire();
    @(negedge hclk);
    hresetn <= 1'b0;
    set_core_reset(1'b0);
    start = $realtime;
    check_on = 1'b0;
    ref_valid <= 1'b0;
    cmd_valid <= 1'b0;
    mask_valid <= 1'b0;
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn <= 1'b1;
        begin
          logic [31:0] rdata;
          int response;
          ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, depth10, enable}, rdata, response);
          if (response != 0)
            report_error("CTRL write in the first cycle after hresetn: no OKAY");
        end
        ahb_release();
      end
      core_reset_release_after(start);
    join
    ready_mode = READY_HIGH;
  endtask

  // hresetn alone while sub-blocks stream, with CTRL written again in the first cycle
  // after it and read back in the second. Commands must stop until then.
  task automatic fabric_reset_in_traffic(input int trigger);
    wait (traffic_abort || expect_index >= trigger);
    if (traffic_abort)
      return;
    ahb_acquire();
    @(negedge hclk);
    hresetn <= 1'b0;
    $display("%0.3f ns: hresetn alone at beat %0d", $realtime, expect_index);
    fork
      begin
        repeat (5) @(negedge clk);
        cmd_forbidden = 1'b1;
      end
      repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    join
    hresetn <= 1'b1;
    hsel <= 1'b1;
    haddr <= ADDR_CTRL;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge hclk);
    cmd_forbidden = 1'b0;
    hwrite <= 1'b0;
    hwdata <= {30'h0, core_depth10, 1'b1};
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error("CTRL write in the first cycle after hresetn: no OKAY");
    @(negedge hclk);
    ahb_drive_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== {30'h0, core_depth10, 1'b1})
      report_error($sformatf("CTRL read in the second cycle after hresetn: %h", hrdata));
    @(negedge hclk);
    ahb_release();
  endtask

  // A core reset while sub-blocks stream. Kind 0 is rst_n alone, kind 1 rst_n with
  // pred_ready low and the output buffer full, kind 2 both resets together. The
  // session after it starts offering words, commands and masks delay cycles after
  // rst_n rises, and resumes at the first sub-block not fully received.
  task automatic core_reset_in_traffic(input int first, input int trigger, input int kind,
                                       input int delay, output int resume);
    real start;
    fork
      run_session(first, num_commands);
      begin
        wait (traffic_abort || expect_index >= trigger);
        if (kind == 1) begin
          ready_mode = READY_LOW;
          wait (pred_valid === 1'b1);
          repeat (40) @(negedge clk);
          if (pred_valid !== 1'b1)
            report_error("pred_valid fell while pred_ready was held low");
        end
        if (kind == 2) begin
          ahb_acquire();
          @(negedge hclk);
          hresetn <= 1'b0;
        end
        if (kind == 2)
          set_core_reset(1'b0);
        else
          core_reset_assert();
        start = $realtime;
        $display("%0.3f ns: core reset of kind %0d at beat %0d", $realtime, kind, expect_index);
        traffic_abort = 1'b1;
        check_on = 1'b0;
      end
    join
    fork
      if (kind == 2) begin
        logic [31:0] rdata;
        int response;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn <= 1'b1;
        ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, core_depth10, 1'b1}, rdata, response);
        if (response != 0)
          report_error("CTRL write in the first cycle after hresetn: no OKAY");
        ahb_access_now(1'b0, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, rdata, response);
        if (response != 0 || rdata !== {30'h0, core_depth10, 1'b1})
          report_error($sformatf("CTRL read in the second cycle after hresetn: %h", rdata));
        ahb_release();
      end
      begin
        repeat (8) @(negedge clk);
        resume = expect_index / 64;
        core_reset_release_after(start);
        ready_mode = READY_HIGH;
        repeat (delay) @(negedge clk);
      end
    join
    $display("%0.3f ns: resuming at sub-block %0d, offering %0d cycles after rst_n rose", $realtime, resume, delay);
  endtask

  // Each reset alone, started in each cycle of a settings transfer. The core must end
  // with the old or the new settings whole, never a mix, and with the value that CTRL
  // shows once the transfer after the reset has ended.
  task automatic settings_point(input logic [1:0] old_value, input logic [1:0] new_value,
                                input int offset, input bit fabric);
    logic [1:0] final_value;
    logic [31:0] status;
    real start;
    bit ready_seen;
    write_settings(old_value[0], old_value[1]);
    ahb_acquire();
    @(negedge hclk);
    fork
      begin
        logic [31:0] rdata;
        int response;
        ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, new_value}, rdata, response);
      end
      if (fabric) begin
        repeat (offset) @(negedge hclk);
        hresetn <= 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn <= 1'b1;
      end else begin
        #(clk_period * (real'(offset) + 0.3));
        set_core_reset(1'b0);
        start = $realtime;
        core_reset_release_after(start);
      end
      begin
        if (fabric)
          wait (hresetn === 1'b0);
        else
          wait (rst_n === 1'b0);
        repeat (8) @(negedge clk);
        cmd_ready_forbidden = 1'b1;
      end
    join
    if (fabric) begin
      logic [31:0] rdata;
      int response;
      ahb_access_now(1'b0, offset % 2 == 1 ? ADDR_ID : ADDR_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, rdata, response);
      if (response != 0 || rdata !== (offset % 2 == 1 ? ID_VALUE : 32'h0))
        report_error($sformatf("read in the first cycle after hresetn: %h response %0d", rdata, response));
    end
    ahb_release();
    final_value = fabric ? 2'b00 : new_value;
    ready_seen = 1'b0;
    start = $realtime;
    while (!ready_seen && $realtime < start + 1000.0) begin
      logic [1:0] shown;
      ahb_read(ADDR_STATUS, status);
      shown = {status[STATUS_CORE_DEPTH10], status[STATUS_CORE_ENABLE]};
      if (shown !== old_value && shown !== new_value && shown !== 2'b00)
        report_error($sformatf("%s reset %0d cycles into a transfer from %b to %b: the core shows %b",
                               fabric ? "fabric" : "core", offset, old_value, new_value, shown));
      ready_seen = status[STATUS_CORE_READY] === 1'b1 && shown === final_value;
    end
    if (!ready_seen)
      report_error($sformatf("%s reset %0d cycles into a transfer from %b to %b: STATUS %h, expected CORE_READY with %b",
                             fabric ? "fabric" : "core", offset, old_value, new_value, status, final_value));
    ahb_expect(ADDR_CTRL, {30'h0, final_value}, "CTRL after a reset in a transfer");
    cmd_ready_forbidden = 1'b0;
  endtask

  task automatic settings_sweeps();
    logic [1:0] old_values [2];
    logic [1:0] new_values [2];
    old_values = '{2'b01, 2'b11};
    new_values = '{2'b10, 2'b00};
    for (int pair = 0; pair < 2; pair++) begin
      for (int offset = 0; offset < 24; offset++)
        settings_point(old_values[pair], new_values[pair], offset, 1'b0);
      for (int offset = 0; offset < 10; offset++)
        settings_point(old_values[pair], new_values[pair], offset, 1'b1);
    end
    $display("%0.3f ns: resets at 48 points of a settings transfer for rst_n and 20 for hresetn done", $realtime);
  endtask

  task automatic run_resets();
    int resume;
    bit position_valid;
    logic [31:0] position;
    load_case("modes8");
    bring_up(1'b1, depth_mem[0][0]);

    // random start
    random_traffic(1500);
    both_resets(1'b1, depth_mem[0][0]);
    wait_core_ready(1'b1, depth_mem[0][0], 2000.0);

    // hresetn alone in mid-traffic, then the whole case is checked
    fork
      run_session(0, num_commands);
      fabric_reset_in_traffic(64 * 2 + 10);
    join
    expected_position(0, position_valid, position);
    check_case_end(num_started, case_error, position_valid, position);

    // resets in each cycle of a settings transfer
    settings_sweeps();
    write_settings(1'b1, depth_mem[0][0]);

    // core resets in mid-traffic, each followed by the rest of the case
    ready_mode = READY_HIGH;
    core_reset_in_traffic(0, 64 + 20, 0, 0, resume);
    core_reset_in_traffic(resume, 64 * resume + 64 + 40, 1, 2, resume);
    core_reset_in_traffic(resume, 64 * resume + 64 + 7, 2, 3, resume);
    core_reset_in_traffic(resume, 64 * resume + 130, 0, 1, resume);
    run_session(resume, num_commands);
    expected_position(resume, position_valid, position);
    check_case_end(num_started - resume, expected_error_from(resume), position_valid, position);
  endtask

  // RUN ENABLE CLEAR

  // Single-reference sub-blocks at the half-sample phase of the sharp filter, on windows of
  // 0 and 255. About a fifth of their samples exceed 255 at 10 bits, so a sub-block that
  // runs at the other depth differs from its expected beats.
  localparam int SHARP_HALF [8] = '{-4, 12, -24, 80, 80, -24, 12, -4};
  localparam int ENABLE_SWEEPS = 66;
  localparam int RESTART_CYCLE = 90;   // of a sweep, when ENABLE is set again

  bit  stream_on = 1'b0;
  bit  stream_stop = 1'b0;
  bit  stream_depth10 = 1'b0;
  int  stream_taken = 0;
  int  stream_beats = 0;
  int  stream_reported = -1;
  int  stream_first_offer;
  int  stream_take_edge [$];   // clk edge that took a command, as an index into clk_edges

  function automatic int pulse_sample(input int subblock, input int row, input int column);
    logic [31:0] value;
    value = 32'(subblock) * 32'h9e37_79b9 + 32'(row) * 32'h85eb_ca6b + 32'(column) * 32'hc2b2_ae35;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 13);
    return value[16] ? 255 : 0;
  endfunction

  // Word 2r + g of a window holds row r, and its sample j column 8g + j of the pattern.
  function automatic logic [255:0] pulse_word(input int subblock, input int word);
    logic [255:0] data;
    data = '0;
    for (int j = 0; j < 24; j++)
      data[10 * j +: 10] = 10'(pulse_sample(subblock, word / 2, 8 * (word % 2) + j));
    return data;
  endfunction

  // Output row r is window row r + 3 through the vertical filter at phase 0, and column c
  // the horizontal filter at phase 8 on pattern columns c to c + 7.
  function automatic int pulse_expected(input int subblock, input int row, input int column, input bit depth10);
    int sum;
    int value;
    int top;
    sum = 0;
    for (int t = 0; t < 8; t++)
      sum += SHARP_HALF[t] * pulse_sample(subblock, row + 3, column + t);
    value = (128 * ((sum + 4) >>> 3) + 1024) >>> 11;
    top = depth10 ? 1023 : 255;
    if (value < 0)
      value = 0;
    if (value > top)
      value = top;
    return value;
  endfunction

  function automatic logic [39:0] pulse_beat(input int subblock, input int beat, input bit depth10);
    logic [39:0] data;
    for (int i = 0; i < 4; i++)
      data[10 * i +: 10] = 10'(pulse_expected(subblock, beat / 4, 4 * (beat % 4) + i, depth10));
    return data;
  endfunction

  function automatic logic [127:0] pulse_command(input int subblock);
    logic [127:0] command;
    command = make_command(subblock % 1024, subblock / 1024, 0, 2, 0, 1024, 0, 0);
    command[29:20] = 10'd512;
    command[111:110] = 2'd2;
    return command;
  endfunction

  // Windows of reference 0 for sub-blocks 0, 1, 2 and so on, as far ahead as the port takes them
  task automatic pulse_windows();
    @(negedge clk);
    for (int subblock = 0; stream_on; subblock++) begin
      for (int word = 0; word < 46; word++) begin
        ref_valid <= 1'b1;
        ref_sel <= 1'b0;
        ref_addr <= {subblock % 2 == 1, 7'(word)};
        ref_last <= word == 45;
        ref_data <= pulse_word(subblock, word);
        wait_ref_taken(1'b0);
      end
    end
    ref_valid <= 1'b0;
  endtask

  always @(clk_sample) begin
    if (stream_on && cmd_valid === 1'b1) begin
      if (stream_first_offer < 0)
        stream_first_offer = clk_edges.size();
      if (cmd_ready === 1'b1) begin
        stream_take_edge.push_back(clk_edges.size());
        stream_taken++;
      end
    end
  end

  always @(clk_sample) begin
    if (stream_on && pred_valid === 1'b1 && pred_ready === 1'b1) begin
      int subblock;
      int beat;
      logic [40:0] expected;
      logic [40:0] seen;
      subblock = stream_beats / 64;
      beat = stream_beats % 64;
      seen = {pred_last, pred_data};
      expected = {beat == 63, pulse_beat(subblock, beat, stream_depth10)};
      if (subblock >= stream_taken)
        report_error($sformatf("enable_clear: beat %0d of sub-block %0d, of which no command was accepted", beat, subblock));
      else if (seen !== expected && subblock != stream_reported) begin
        stream_reported = subblock;
        report_error($sformatf("enable_clear: sub-block %0d beat %0d: expected last %b data %h at %0d bits, got last %b data %h%s",
                               subblock, beat, expected[40], expected[39:0], stream_depth10 ? 10 : 8, seen[40], seen[39:0],
                               seen[39:0] === pulse_beat(subblock, beat, !stream_depth10) ? ", the result at the other depth" : ""));
      end
      stream_beats++;
    end
  end

  // Offers commands back to back until told to stop, and ends with one taken
  task automatic offer_stream(input int delay);
    bit taken;
    repeat (delay) @(negedge clk);
    do begin
      cmd_valid <= 1'b1;
      cmd_data <= pulse_command(stream_taken);
      do begin
        @(clk_sample);
        taken = cmd_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end while (!stream_stop);
    cmd_valid <= 1'b0;
  endtask

  // Index of the n-th kept clk edge strictly after a time, or -1 when it was not kept
  function automatic int clk_index_after(input real after, input int n);
    for (int i = 0; i < clk_edges.size(); i++)
      if (clk_edges[i] > after)
        return i + n - 1 < clk_edges.size() ? i + n - 1 : -1;
    return -1;
  endfunction

  // The core takes the settings word at the third clk edge after the transfer starts, and
  // the transfer starts at the hclk edge after the one that ends the write's data phase.
  // For a write that starts at a falling hclk edge, that is the third rising one after it.
  function automatic int settings_take_index(input real write_start);
    real start_edge;
    start_edge = edge_after(1'b1, write_start, 3);
    return start_edge < 0.0 ? -1 : clk_index_after(start_edge, 3);
  endfunction

  // One sweep. Commands are offered from delay clk cycles after its start, and CTRL is
  // written with stop_value in the first hclk cycle. STATUS is read until it shows the core's
  // ENABLE at 0, and CTRL is written back to stream_value at RESTART_CYCLE, which lets the
  // held command in and ends the offers.
  task automatic enable_clear_point(input int delay, input logic [1:0] stream_value, input logic [1:0] stop_value,
                                    inout int hazards);
    real         stop_start;
    real         restart_start;
    real         read_edge [$];
    logic [31:0] read_value [$];
    longint      first_cycle;
    int          take;
    int          restart_take;
    int          early_takes;
    int          status_bound;
    int          shown;
    clk_edges.delete();
    hclk_edges.delete();
    count_beat_edge.delete();
    stream_take_edge.delete();
    stream_first_offer = -1;
    stream_stop = 1'b0;
    @(negedge clk);
    count_watch = 1'b1;
    first_cycle = cycle;
    fork
      offer_stream(delay);
      begin
        logic [31:0] rdata;
        int response;
        real address_edge;
        ahb_acquire();
        @(negedge hclk);
        stop_start = $realtime;
        ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, stop_value}, rdata, response);
        if (response != 0)
          report_error("enable_clear: CTRL write got no OKAY");
        do begin
          address_edge = $realtime + HCLK_PERIOD / 2.0;
          read_edge.push_back(address_edge);
          ahb_access_now(1'b0, ADDR_STATUS, 3'd2, HTRANS_NONSEQ, 32'h0, rdata, response);
          read_value.push_back(rdata);
        end while (rdata[STATUS_CORE_ENABLE] !== stop_value[0] && read_value.size() < 40);
        ahb_release();
        wait (cycle >= first_cycle + RESTART_CYCLE);
        ahb_acquire();
        @(negedge hclk);
        restart_start = $realtime;
        ahb_access_now(1'b1, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, {30'h0, stream_value}, rdata, response);
        ahb_release();
        stream_stop = 1'b1;
      end
    join
    while (stream_beats < 64 * stream_taken && cycle < first_cycle + 20000)
      @(negedge clk);
    count_watch = 1'b0;
    if (stream_beats < 64 * stream_taken)
      report_error($sformatf("enable_clear: %0d of %0d beats arrived after sweep %0d", stream_beats, 64 * stream_taken, delay));

    // no command between the take of ENABLE 0 and that of ENABLE 1
    take = settings_take_index(stop_start);
    restart_take = settings_take_index(restart_start);
    if (take < 0 || restart_take < 0) begin
      report_error($sformatf("enable_clear: sweep %0d ended before the settings edges", delay));
      return;
    end
    early_takes = 0;
    foreach (stream_take_edge[i]) begin
      if (stream_take_edge[i] <= take)
        early_takes++;
      else if (stream_take_edge[i] <= restart_take)
        report_error($sformatf("enable_clear: sweep %0d took a command at the clk edge of %0.3f ns, %0d edges after the one of %0.3f ns at which the core takes CTRL %0d",
                               delay, clk_edges[stream_take_edge[i]], stream_take_edge[i] - take, clk_edges[take], stop_value));
    end
    if (stream_first_offer >= 0 && stream_first_offer <= take + 1 && early_takes <= 3)
      hazards++;

    // STATUS shows one of the two settings whole, and the change no earlier than allowed
    shown = -1;
    foreach (read_value[i]) begin
      logic [1:0] core_value;
      core_value = {read_value[i][STATUS_CORE_DEPTH10], read_value[i][STATUS_CORE_ENABLE]};
      if (core_value !== stream_value && core_value !== stop_value)
        report_error($sformatf("enable_clear: STATUS %h shows the core with ENABLE %b and DEPTH10 %b, between CTRL %0d and %0d",
                               read_value[i], core_value[0], core_value[1], stream_value, stop_value));
      if (shown < 0 && core_value === stop_value)
        shown = i;
    end
    if (shown < 0) begin
      report_error($sformatf("enable_clear: STATUS did not show CTRL %0d in the core in %0d reads", stop_value, read_value.size()));
      return;
    end

    // A read shows a change made at clk edge t only after the third hclk edge after t + 1,
    // so the latest edge whose third hclk edge comes before the read bounds t + 1.
    status_bound = -1;
    for (int i = 0; i < clk_edges.size(); i++) begin
      real third;
      third = edge_after(1'b1, clk_edges[i], 3);
      if (third >= 0.0 && third < read_edge[shown])
        status_bound = i;
    end
    if (status_bound <= take)
      report_error($sformatf("enable_clear: the STATUS read of %0.3f ns shows CTRL %0d in the core, earlier than its take at %0.3f ns allows",
                             read_edge[shown], stop_value, clk_edges[take]));
    foreach (stream_take_edge[i])
      if (stream_take_edge[i] >= status_bound && stream_take_edge[i] <= restart_take)
        report_error($sformatf("enable_clear: a command was taken at %0.3f ns, after the core's ENABLE 0 that the STATUS read of %0.3f ns shows",
                               clk_edges[stream_take_edge[i]], read_edge[shown]));
  endtask

  task automatic enable_clear_sweeps(input logic [1:0] stream_value, input logic [1:0] stop_value);
    int hazards;
    int first;
    hazards = 0;
    first = stream_taken;
    write_settings(stream_value[0], stream_value[1]);
    stream_depth10 = stream_value[1];
    for (int delay = 0; delay < ENABLE_SWEEPS; delay++)
      enable_clear_point(delay, stream_value, stop_value, hazards);
    $display("enable_clear: CTRL %0d then %0d in %0d sweeps, %0d sub-blocks; in %0d sweeps a command was offered at the edge after the take, with room in the queue",
             stream_value, stop_value, ENABLE_SWEEPS, stream_taken - first, hazards);
    if (hazards == 0)
      report_error($sformatf("enable_clear: no sweep of CTRL %0d then %0d offered a command with room in the queue at the edge after the take",
                             stream_value, stop_value));
  endtask

  // The stream's windows are fed by a process of their own, which run_enable_clear starts.
  // A fork in the task stopped Verilator's build of the netlist bench with SAIF tracing
  // (an internal error in V3Localize).
  event pulse_windows_start;

  initial begin
    forever begin
      @(pulse_windows_start);
      pulse_windows();
    end
  end

  task automatic run_enable_clear();
    // The stream checks its own beats, so the case checker of the run before it stands down
    check_on = 1'b0;
    bring_up(1'b1, 1'b1);
    stream_on = 1'b1;
    -> pulse_windows_start;
    enable_clear_sweeps(2'b11, 2'b00);
    enable_clear_sweeps(2'b01, 2'b10);
    #(100.0);
    ahb_expect(ADDR_COUNT, stream_taken, "enable_clear: COUNT");
    ahb_expect(ADDR_ERROR, 32'h0, "enable_clear: ERROR");
    stream_on = 1'b0;
  endtask

  // RUN FABRIC RESET

  localparam int RESET_DELAYS_PS [4] = '{0, 30, 60, 120};

  real  reset_path_delay = 0.0;
  logic reset_path_copy = 1'b0;
  bit   reset_path_forced = 1'b0;

  // A copy of the core's view of hresetn, before its synchronizer, that can arrive late
  always @(posedge hclk)
    if (reset_path_delay > 0.0)
      reset_path_copy <= #(reset_path_delay) hresetn;
    else
      reset_path_copy <= hresetn;

  // The reset path's delay acts only where tb/reset_path_delay.sv is built beside the bench,
  // which forces the synchronizer's input from reset_path_copy. The sign-off runs, RTL and
  // netlists alike, leave it out, so there the sweep runs with both paths in step.
  bit reset_path_model = 1'b0;

  // Sets clk_stretch so that a rising clk edge comes phase_ps after a given time
  task automatic align_clk(input real edge_time, input int phase_ps);
    longint period_ps;
    longint fall_ps;
    longint stretch_ps;
    real    fall;
    period_ps = longint'(clk_period * 1000.0);
    @(negedge clk);
    fall = $realtime;
    fall_ps = longint'(fall * 1000.0);
    #(clk_period / 4.0);
    stretch_ps = (longint'(edge_time * 1000.0) + longint'(phase_ps) - fall_ps - 3 * period_ps / 2) % period_ps;
    if (stretch_ps < 0)
      stretch_ps += period_ps;
    clk_stretch = real'(stretch_ps) / 1000.0;
  endtask

  // One point: CTRL with ENABLE and a clear of MODE, which with the transfer after the last
  // reset make three and leave the request at 1. A MODE error follows, and then hresetn for
  // four cycles, with a rising clk edge phase_ps after the first hclk edge of the reset.
  task automatic fabric_reset_point(input int point, input int delay, input int phase_ps, input bit half,
                                    output bit kept);
    logic [31:0] position;
    logic [31:0] value;
    real         edge_time;
    real         reset_edge;
    real         clk_edge;
    position = {6'h0, 10'(delay + 1), 6'h0, 10'(point)};
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_write(ADDR_ERROR, ERROR_MODE);
    wait_core_ready(1'b1, 1'b0, 2000.0);
    wait_error(32'h0, "fabric_reset: ERROR after its clear");
    expect_end += 64;
    send_command(make_command(point, delay + 1, 5, 0, 0, 1024, 0, 0));
    send_zero_window(1'b0, half);
    send_zero_window(1'b1, half);
    wait_error(ERROR_MODE, "fabric_reset: MODE sub-block");
    ahb_expect(ADDR_ERROR_POS, position, "fabric_reset: ERROR_POS of the MODE sub-block");

    ahb_acquire();
    @(negedge hclk);
    edge_time = $realtime + 2.5 * HCLK_PERIOD;
    reset_edge = -1.0;
    clk_edge = -1.0;
    fork
      align_clk(edge_time, phase_ps);
      begin
        repeat (2) @(negedge hclk);
        hresetn <= 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn <= 1'b1;
      end
      begin
        wait (hresetn === 1'b0);
        @(posedge hclk);
        reset_edge = $realtime;
        @(posedge clk);
        clk_edge = $realtime;
      end
    join
    ahb_release();
    if (reset_edge - edge_time > 0.0005 || edge_time - reset_edge > 0.0005 ||
        clk_edge - reset_edge - real'(phase_ps) / 1000.0 > 0.0015 || reset_edge + real'(phase_ps) / 1000.0 - clk_edge > 0.0015)
      report_error($sformatf("fabric_reset: the first clk edge of the reset came %0.3f ns after its hclk edge at %0.3f ns, not %0.3f ns",
                             clk_edge - reset_edge, reset_edge, real'(phase_ps) / 1000.0));

    wait_core_ready(1'b0, 1'b0, 2000.0);
    ahb_read(ADDR_ERROR, value);
    kept = value === ERROR_MODE;
    if (!kept)
      report_error($sformatf("fabric_reset: ERROR reads %h after hresetn, expected %h (reset path %0d ps late, clk %0d ps after hclk)",
                             value, ERROR_MODE, RESET_DELAYS_PS[delay], phase_ps));
    ahb_read(ADDR_ERROR_POS, value);
    kept = kept && value === position;
    if (value !== position)
      report_error($sformatf("fabric_reset: ERROR_POS reads %h after hresetn, expected %h (reset path %0d ps late, clk %0d ps after hclk)",
                             value, position, RESET_DELAYS_PS[delay], phase_ps));
  endtask

  // Both synchronizers into clk see their inputs change at the same hclk edge, and in
  // zero-delay simulation they always cross at the same clk edge. The run therefore
  // delays the reset's input to its synchronizer by a fraction of a clk period, as a
  // longer wire would, and sweeps the phase of clk against the reset in 10 ps steps.
  task automatic run_fabric_reset();
    int  period_ps;
    int  points;
    int  kept_count;
    bit  kept;
    bit  half;
    reset_path_forced = 1'b1;
    period_ps = int'(clk_period * 1000.0);
    initial_reset();
    wait_core_ready(1'b0, 1'b0, 2000.0);
    expect_zero_subblocks(0);
    points = 0;
    half = 1'b0;
    for (int delay = 0; delay < $size(RESET_DELAYS_PS); delay++) begin
      reset_path_delay = real'(RESET_DELAYS_PS[delay]) / 1000.0;
      kept_count = 0;
      for (int phase = 5; phase < period_ps; phase += 10) begin
        fabric_reset_point(points, delay, phase, half, kept);
        points++;
        half = ~half;
        if (kept)
          kept_count++;
      end
      $display("fabric_reset: reset path %0d ps late (%s), ERROR and ERROR_POS kept at %0d of %0d clk phases",
               RESET_DELAYS_PS[delay], reset_path_model ? "applied" : "not modelled, paths in step",
               kept_count, (period_ps + 5) / 10);
    end
    wait_beats(points, "fabric_reset: MODE sub-blocks");
    reset_path_delay = 0.0;
  endtask

  // MAIN

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    ref_valid = 1'b0;
    ref_sel = 1'b0;
    ref_addr = 8'h0;
    ref_last = 1'b0;
    ref_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    mask_valid = 1'b0;
    mask_data = '0;
    pred_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      report_error("no +test=NAME given");
      finish_run();
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = random_state ^ seed;
      random_state = random_state ^ name_hash(test_name);
      if (random_state == 0)
        random_state = 32'h1;
    end
    $display("test %s, clk %0.3f ns, hclk %0.3f ns from %0.3f ns", test_name, clk_period,
             HCLK_PERIOD, hclk_phase);

    case (test_name)
      "workload": run_workload();
      "vstep2":   run_vstep2();
      "modes8":   run_plain_case("modes8", 1'b0, 1'b1);
      "modes10":  run_plain_case("modes10", 1'b1, 1'b1);
      "block64":  run_plain_case("block64", 1'b0, 1'b1);
      "chroma":   run_plain_case("chroma", 1'b0, 1'b1);
      "stalls":   run_stalls();
      "masks":    run_masks();
      "limits":   run_limits();
      "resets":   begin
        run_resets();
        run_fabric_reset();
      end
      "ahb":      begin
        run_ahb();
        run_enable_clear();
      end
      "idle":     run_idle();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
