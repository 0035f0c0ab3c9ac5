// Testbench of the Gray-coded event counter crossing, with random events and resets on both sides.
`timescale 1ps/1ps
module tb_count_sync;

  // CLOCKS
  // Each half period moves by up to 20 ps, so the two clocks keep no fixed
  // phase relation.
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  int   src_half = 5425;          // 92.16 MHz
  int   dst_half = 4000;          // 125 MHz
  int   jitter   = 20;

  initial begin
    #1733;
    forever #(src_half + int'($urandom_range(0, 2 * jitter)) - jitter) src_clk = ~src_clk;
  end

  initial forever #(dst_half + int'($urandom_range(0, 2 * jitter)) - jitter) dst_clk = ~dst_clk;

  // DUT
  logic        src_rst_n = 1'b0;
  logic        dst_rst_n = 1'b0;
  logic        src_event = 1'b0;
  logic [15:0] dst_count;

  jc_count_sync #(.WIDTH(16)) dut (
    .src_clk, .src_rst_n, .src_event, .dst_clk, .dst_rst_n, .dst_count
  );

  // SOURCE MODEL
  // Every change of the source count is kept with its time. Entries are
  // numbered in order, so the destination can be held to that order.
  localparam int RING = 4096;

  longint      entry_time [RING];
  logic [15:0] entry_value [RING];
  int          newest = -1;
  logic [15:0] count = '0;
  int          event_percent = 0;

  function automatic void record(input logic [15:0] value);
    newest++;
    entry_time[newest % RING]  = $time;
    entry_value[newest % RING] = value;
  endfunction

  initial record(16'd0);

  always @(posedge src_clk)
    if (src_rst_n && src_event) begin
      count = count + 16'd1;
      record(count);
    end

  always @(negedge src_rst_n) begin
    count = '0;
    record(count);
  end

  // Every source reset is followed by an event in its first cycle.
  logic event_first = 1'b0;

  always @(negedge src_clk) begin
    src_event   = event_first || ($urandom_range(0, 99) < event_percent);
    event_first = 1'b0;
  end

  // DESTINATION CHECK
  // A value read at time t must be one that the source count held at some
  // time in the last six dst_clk cycles, and never one older than the value
  // read before it. Six cycles cover the synchronizer, the two conversion
  // steps, the output register and the wait for the first sample. A source
  // reset must read as 0 from at most four dst_clk cycles after it starts.
  int     errors = 0;
  int     matched = 0;
  longint dst_release_at = 0;
  longint src_reset_at = -1;
  int     src_reset_late = 0;
  logic   check_all = 1'b0;
  bit     seen [65536];
  int     samples = 0;
  int     reset_zero_late = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic longint window();
    return longint'(6 * (2 * dst_half + 2 * jitter));
  endfunction

  function automatic int find(input logic [15:0] value, input longint now);
    int first;
    // Older entries ended before the window
    first = matched;
    if (first < newest - 64) first = newest - 64;
    for (int k = first; k <= newest; k++) begin
      if (entry_time[k % RING] > now) break;
      if (k < newest && entry_time[(k + 1) % RING] <= now - window()) continue;
      if (entry_value[k % RING] == value) return k;
    end
    return -1;
  endfunction

  always @(negedge dst_clk) begin
    int k;
    if (!dst_rst_n) begin
      if (dst_count != 16'd0) fail($sformatf("dst_count %0d in its own reset", dst_count));
    end else if (dst_count == 16'd0 && $time < dst_release_at + window()) begin
      // refilling after the destination reset
    end else begin
      samples++;
      k = find(dst_count, $time);
      if (k < 0)
        fail($sformatf("dst_count %0d was not the source count in the last %0d ps after entry %0d (%0d)",
                       dst_count, window(), matched, entry_value[matched % RING]));
      else begin
        matched = k;
        if (check_all) seen[dst_count] = 1'b1;
      end
    end

    if (src_reset_at >= 0 && !src_rst_n && dst_rst_n && dst_count != 16'd0
        && $time > src_reset_at + 4 * (2 * dst_half + 2 * jitter) + src_reset_late * (2 * dst_half + 2 * jitter))
      reset_zero_late++;
  end

  // SKEW AT THE SOURCE RESET
  // The reset clears several Gray bits at once, and with routed skew the
  // first dst_clk edge after it may take any mix of old and cleared bits,
  // while src_live may reach its synchronizer up to one dst_clk period after
  // the Gray bits. Simulation has no skew, so that edge's sample is written
  // into the synchronizers' first flops directly. Every bit has arrived by
  // the next edge, since the routed bound (8.0 ns) is within one period.
  // The gate then needs src_live low at the second edge, so a reset shorter
  // than two dst_clk periods gets no mixed sample unless +skew_all is given.
  // Every source reset in jc_top lasts at least three est_clk cycles.
  int   injected = 0;
  logic skew_on = 1'b0;
  logic skew_all = 1'b0;

  task automatic inject(input logic [15:0] old_count);
    logic [15:0] old_gray;
    logic [15:0] mixed;
    logic        live_late;

    old_gray  = old_count ^ (old_count >> 1);
    mixed     = old_gray & 16'($urandom);
    live_late = 1'($urandom_range(0, 3) != 0);
    @(posedge dst_clk);
    #1;
    if (!dst_rst_n) return;
    dut.sync.meta      = mixed;
    dut.sync_live.meta = dut.sync_live.meta | live_late;
    src_reset_late = int'(live_late);
    injected++;
  endtask

  // RESETS
  // Each reset starts at a random point of its cycle and ends 100 ps after an
  // edge of its own clock, as a reset leaf releases. The source counts again
  // from the edge after that. The shortest source reset here (two edges) is
  // shorter than any that jc_top gives.
  int src_resets = 0;
  int dst_resets = 0;

  task automatic src_reset(input int cycles);
    logic [15:0] old_count;
    @(posedge src_clk);
    #(int'($urandom_range(50, 2 * src_half - 100)));
    old_count      = count;
    src_reset_late = 0;
    src_reset_at   = $time;
    src_rst_n      = 1'b0;
    src_resets++;
    if (skew_on && old_count != 16'd0
        && (skew_all || cycles * (2 * src_half - 2 * jitter) >= 2 * (2 * dst_half + 2 * jitter)))
      fork inject(old_count); join_none
    repeat (cycles) @(posedge src_clk);
    #100;
    src_rst_n    = 1'b1;
    event_first  = 1'b1;
    @(posedge src_clk);
    src_reset_at = -1;
  endtask

  task automatic dst_reset(input int cycles);
    @(posedge dst_clk);
    #(int'($urandom_range(50, 2 * dst_half - 100)));
    dst_rst_n = 1'b0;
    dst_resets++;
    repeat (cycles) @(posedge dst_clk);
    #100;
    dst_rst_n = 1'b1;
  endtask

  always @(posedge dst_rst_n) dst_release_at = $time;

  // Random source and destination resets for a given time, short and long.
  task automatic traffic(input longint span);
    longint stop;
    stop = $time + span;
    while ($time < stop) begin
      event_percent = int'($urandom_range(0, 3)) * 33 + 1;
      #(longint'($urandom_range(1000, 5000)) * 1000);
      case ($urandom_range(0, 7))
        0, 1, 2: src_reset(int'($urandom_range(2, 4)));
        3, 4:    src_reset(int'($urandom_range(5, 300)));
        5:       dst_reset(int'($urandom_range(2, 40)));
        default: ;
      endcase
    end
  endtask

  // The source must be held still long enough for the destination to catch up.
  task automatic settle();
    event_percent = 0;
    #(window() + 2 * dst_half);
    if (dst_count != count) fail($sformatf("dst_count %0d after settling, source count %0d", dst_count, count));
  endtask

  // SEQUENCE
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));
    skew_all = $test$plusargs("skew_all");
    #40ns;
    dst_rst_n = 1'b1;
    #20ns;
    src_rst_n = 1'b1;

    // Source at 92.16 MHz, destination at 125 MHz
    skew_on = 1'b1;
    traffic(300us);
    settle();

    // Every count value in turn, with the source slower than the destination
    src_reset(3);
    settle();
    for (int v = 0; v < 65536; v++) seen[v] = 1'b0;
    check_all = 1'b1;
    event_percent = 100;
    repeat (65536 + 16) @(posedge src_clk);
    settle();
    check_all = 1'b0;
    begin
      int missing;
      missing = 0;
      for (int v = 0; v < 65536; v++) if (!seen[v]) begin
        missing++;
        if (missing < 5) fail($sformatf("count %0d never read at the destination", v));
      end
      $display("count sweep: %0d of 65536 values read, %0d missing", 65536 - missing, missing);
    end

    // Ratio reversed, source at 125 MHz and destination at 92.16 MHz
    src_half = 4000;
    dst_half = 5425;
    traffic(300us);
    settle();

    // Through the wrap with the destination slower
    event_percent = 100;
    #(540us);
    settle();
    traffic(100us);
    settle();

    $display("source resets %0d (%0d with a mixed sample), destination resets %0d, values checked %0d",
             src_resets, injected, dst_resets, samples);
    $display("samples not 0 four cycles into a source reset: %0d", reset_zero_late);
    if (reset_zero_late != 0) fail("count not cleared four cycles into a source reset");
    if (injected < 20) fail($sformatf("only %0d mixed samples injected", injected));
    if (errors == 0) $display("PASS tb_count_sync");
    else             $display("FAIL tb_count_sync, %0d errors", errors);
    $finish;
  end

endmodule
