// Stress testbench of the dual-clock FIFO with registered flags, at the depths the out units use.
`timescale 1ps/1ps
module tb_afifo;

  // CLOCKS
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  int   wr_half = 5425;
  int   rd_half = 4069;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // DUTS
  // One FIFO per depth used by the out units: 64, 4 and 2 entries.
  localparam int COUNT = 3;
  localparam int DEPTH [COUNT] = '{64, 4, 2};

  logic [15:0] wr_data;
  logic        wr_en [COUNT];
  logic        wr_full [COUNT];
  logic [6:0]  wr_level [COUNT];
  logic        rd_en [COUNT];
  logic        rd_empty [COUNT];
  logic [15:0] rd_data [COUNT];

  jc_afifo #(.WIDTH(16), .AW(6)) fifo64 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[0]), .wr_data(wr_data),
    .wr_full(wr_full[0]), .wr_level(wr_level[0]),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[0]), .rd_data(rd_data[0]), .rd_empty(rd_empty[0])
  );

  jc_afifo #(.WIDTH(16), .AW(2)) fifo4 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[1]), .wr_data(wr_data),
    .wr_full(wr_full[1]), .wr_level(wr_level[1][2:0]),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[1]), .rd_data(rd_data[1]), .rd_empty(rd_empty[1])
  );

  jc_afifo #(.WIDTH(16), .AW(1)) fifo2 (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en[2]), .wr_data(wr_data),
    .wr_full(wr_full[2]), .wr_level(wr_level[2][1:0]),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en[2]), .rd_data(rd_data[2]), .rd_empty(rd_empty[2])
  );

  assign wr_level[1][6:3] = '0;
  assign wr_level[2][6:2] = '0;

  // MODEL
  // Every word written carries its own number, so a word read can be found
  // in the queue of words taken. A word queued when either reset is asserted
  // is doomed: it may still be read in the first FLUSH_CYCLES cycles of the
  // reader after that, and is lost otherwise. A word taken while a flush is
  // open (either reset asserted, or in the first FLUSH_CYCLES cycles of each
  // side after both are released) may be delivered or lost. Any other word
  // must be delivered, in order, exactly once.
  localparam int FLUSH_CYCLES = 4;

  localparam int RING = 256;

  logic [15:0] word [COUNT][RING];
  bit          doomed [COUNT][RING];
  bit          loose [COUNT][RING];
  int          head [COUNT];
  int          tail [COUNT];
  int          errors = 0;
  int          pushed [COUNT];
  int          popped [COUNT];
  int          doomed_read [COUNT];
  int          full_seen [COUNT];
  int          write_percent = 50;
  int          read_percent = 50;
  logic [15:0] next_value = 16'd0;

  int          flushes = 0;
  string       plant = "";           // see PLANTED FAULTS
  bit          skip_read = 1'b0;
  bit          read_flag_plant = 1'b0;
  bit          write_flag_plant = 1'b0;
  int          rd_since_flush = 1000;
  int          wr_since_open = 1000;
  int          rd_since_open = 1000;

  function automatic void fail(input string message);
    errors++;
    if (errors < 20 || $test$plusargs("all")) $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic bit flush_open();
    return !wr_rst_n || !rd_rst_n || wr_since_open < FLUSH_CYCLES || rd_since_open < FLUSH_CYCLES;
  endfunction

  always @(negedge wr_rst_n or negedge rd_rst_n) begin
    flushes++;
    rd_since_flush = 0;
    for (int f = 0; f < COUNT; f++)
      for (int i = head[f]; i < tail[f]; i++) doomed[f][i % RING] = 1'b1;
  end

  // WRITE SIDE
  // Inputs change on the falling edge, where the flags are stable, and a
  // word is counted as taken there when the FIFO is not full.
  always @(negedge wr_clk) begin
    wr_data = next_value;
    for (int f = 0; f < COUNT; f++) begin
      wr_en[f] = ($urandom_range(0, 99) < write_percent);
      if (wr_en[f] && wr_rst_n && !wr_full[f]) begin
        word[f][tail[f] % RING]   = wr_data;
        doomed[f][tail[f] % RING] = 1'b0;
        loose[f][tail[f] % RING]  = flush_open();
        tail[f]++;
        pushed[f]++;
      end
      if (wr_full[f]) full_seen[f]++;
    end
    next_value++;
    wr_since_open = (wr_rst_n && rd_rst_n) ? wr_since_open + 1 : 0;
  end

  // READ SIDE
  function automatic void take(input int f, input logic [15:0] value);
    int at;
    at = -1;
    for (int i = head[f]; i < tail[f]; i++)
      if (at < 0 && word[f][i % RING] == value) at = i;
    if (at < 0) begin
      fail($sformatf("FIFO %0d read %h, which is not a queued word", f, value));
      return;
    end
    for (int i = head[f]; i < at; i++)
      if (!doomed[f][i % RING] && !loose[f][i % RING])
        fail($sformatf("FIFO %0d skipped %h and read %h", f, word[f][i % RING], value));
    if (doomed[f][at % RING]) begin
      doomed_read[f]++;
      if (rd_since_flush >= FLUSH_CYCLES)
        fail($sformatf("FIFO %0d read %h, queued before a flush %0d reader cycles ago", f, value, rd_since_flush));
    end
    head[f] = at + 1;
    popped[f]++;
  endfunction

  always @(negedge rd_clk) begin
    for (int f = 0; f < COUNT; f++) begin
      rd_en[f] = ($urandom_range(0, 99) < read_percent);
      if (rd_en[f] && rd_rst_n && !rd_empty[f]) begin
        if (skip_read && f == 0) skip_read = plant == "drain";
        else take(f, rd_data[f]);
      end
    end
    rd_since_flush++;
    rd_since_open = (wr_rst_n && rd_rst_n) ? rd_since_open + 1 : 0;
  end

  // The flags may lag the other side, but must never accept a word past the
  // depth.
  always @(negedge wr_clk)
    for (int f = 0; f < COUNT; f++) begin
      int live;
      live = 0;
      for (int i = head[f]; i < tail[f]; i++) if (!doomed[f][i % RING] && !loose[f][i % RING]) live++;
      if (live > DEPTH[f]) fail($sformatf("FIFO %0d over its depth", f));
    end

  // FLAGS IN RESET
  // A side shows full or empty from its first clock cycle in its own reset,
  // and within FLUSH_CYCLES of its own cycles in the other side's reset.
  int wr_own_low = 0, wr_other_low = 0;
  int rd_own_low = 0, rd_other_low = 0;

  always @(negedge wr_clk) begin
    wr_own_low   = wr_rst_n ? 0 : wr_own_low + 1;
    wr_other_low = (rd_rst_n && !write_flag_plant) ? 0 : wr_other_low + 1;
    for (int f = 0; f < COUNT; f++)
      if ((wr_own_low > 1 || wr_other_low > FLUSH_CYCLES) && !wr_full[f])
        fail($sformatf("FIFO %0d not full with a side in reset", f));
  end

  always @(negedge rd_clk) begin
    rd_own_low   = rd_rst_n ? 0 : rd_own_low + 1;
    rd_other_low = (wr_rst_n && !read_flag_plant) ? 0 : rd_other_low + 1;
    for (int f = 0; f < COUNT; f++)
      if ((rd_own_low > 1 || rd_other_low > FLUSH_CYCLES) && !rd_empty[f])
        fail($sformatf("FIFO %0d not empty with a side in reset", f));
  end

  // OUTPUTS BETWEEN EDGES
  // While a side is out of its own reset, its outputs may change only at its
  // own rising clock edge. Each change is logged with its time, and 1 ps
  // after every edge the log must hold that edge's time only, which keeps
  // the check clear of the order of events within one time step. rd_data is
  // judged only while a word is shown.
  realtime wr_change_at [$];
  realtime rd_change_at [$];
  int      wr_changes = 0;
  int      rd_changes = 0;
  int      wr_between = 0;
  int      rd_between = 0;

  for (genvar f = 0; f < COUNT; f++) begin : watch
    logic shown_empty = 1'b1;

    always @(rd_empty[f] or rd_data[f]) begin
      if (rd_rst_n && !(rd_empty[f] && shown_empty)) rd_change_at.push_back($realtime);
      shown_empty = rd_empty[f];
    end

    always @(wr_full[f] or wr_level[f])
      if (wr_rst_n) wr_change_at.push_back($realtime);
  end

  always @(posedge rd_clk) begin
    realtime edge_at;
    edge_at = $realtime;
    #1;
    foreach (rd_change_at[i]) begin
      rd_changes++;
      if (rd_change_at[i] != edge_at) begin
        rd_between++;
        fail($sformatf("read side changed at %0t, between rd_clk edges", rd_change_at[i]));
      end
    end
    rd_change_at = {};
  end

  always @(posedge wr_clk) begin
    realtime edge_at;
    edge_at = $realtime;
    #1;
    foreach (wr_change_at[i]) begin
      wr_changes++;
      if (wr_change_at[i] != edge_at) begin
        wr_between++;
        fail($sformatf("write side changed at %0t, between wr_clk edges", wr_change_at[i]));
      end
    end
    wr_change_at = {};
  end

  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    repeat (200) @(posedge rd_clk);
    for (int f = 0; f < COUNT; f++) begin
      int kept;
      kept = 0;
      for (int i = head[f]; i < tail[f]; i++) if (!doomed[f][i % RING] && !loose[f][i % RING]) kept++;
      if (kept != 0) fail($sformatf("FIFO %0d kept %0d words after draining", f, kept));
      head[f] = tail[f];
    end
  endtask

  // RESET OF THE OTHER SIDE
  // The reset is asserted at offset ps after a rising edge of the side that
  // stays up, and released on its own clock after hold cycles, as a reset
  // synchronizer does. The traffic keeps words queued on the side watched:
  // shown on the read side for a writer reset, and the write side below full
  // for a reader reset.
  task automatic other_reset(input bit writer, input int offset, input int hold);
    if (writer) begin
      write_percent = 70;  read_percent = 30;
      #5us;
      @(posedge rd_clk);
      #(offset);
      wr_rst_n = 1'b0;
      repeat (hold) @(posedge wr_clk);
      wr_rst_n <= 1'b1;
    end else begin
      write_percent = 30;  read_percent = 70;
      #5us;
      @(posedge wr_clk);
      #(offset);
      rd_rst_n = 1'b0;
      repeat (hold) @(posedge rd_clk);
      rd_rst_n <= 1'b1;
    end
  endtask

  // PLANTED FAULTS
  // +plant=NAME corrupts, once and 100 us into the run, what one check sees,
  // and the run then ends after the first phase. Each must fail its check.
  initial begin
    void'($value$plusargs("plant=%s", plant));
    #100us;
    @(negedge rd_clk);
    case (plant)
      "read_edge":  rd_change_at.push_back($realtime);
      "write_edge": begin
        @(negedge wr_clk);
        wr_change_at.push_back($realtime);
      end
      "unknown":    take(0, next_value + 16'd1000);
      "skip":       skip_read = 1'b1;
      "doomed":     begin
        for (int i = head[0]; i < tail[0]; i++) doomed[0][i % RING] = 1'b1;
        rd_since_flush = FLUSH_CYCLES;
      end
      "read_flag":  begin
        read_flag_plant = 1'b1;
        repeat (40) @(negedge rd_clk);
        read_flag_plant = 1'b0;
      end
      "write_flag": begin
        write_flag_plant = 1'b1;
        repeat (40) @(negedge wr_clk);
        write_flag_plant = 1'b0;
      end
      "drain":      begin
        #99us;
        skip_read = 1'b1;
      end
      "":           ;
      default:      $fatal(1, "unknown plant %s", plant);
    endcase
  end

  // SEQUENCE
  initial begin
    void'($urandom(3));
    for (int f = 0; f < COUNT; f++) begin
      head[f]        = 0;
      tail[f]        = 0;
      pushed[f]      = 0;
      popped[f]      = 0;
      doomed_read[f] = 0;
      full_seen[f]   = 0;
      wr_en[f]       = 1'b0;
      rd_en[f]       = 1'b0;
    end
    #20ns;
    @(posedge wr_clk) wr_rst_n <= 1'b1;
    @(posedge rd_clk) rd_rst_n <= 1'b1;

    // Balanced, writer faster, reader faster
    write_percent = 50;  read_percent = 50;  #200us;
    if (plant != "") begin
      drain();
      if (errors == 0) $display("PASS tb_afifo with plant %s", plant);
      else             $display("FAIL tb_afifo with plant %s, %0d errors", plant, errors);
      $finish;
    end
    write_percent = 90;  read_percent = 20;  #200us;
    write_percent = 20;  read_percent = 95;  #200us;
    drain();

    // Clock ratio swapped, reader slower than the writer
    wr_half = 4000;
    rd_half = 5425;
    write_percent = 80;  read_percent = 60;  #200us;
    drain();

    // Each reset alone, in traffic
    write_percent = 70;  read_percent = 40;  #50us;
    wr_rst_n = 1'b0;
    #1us;
    @(posedge wr_clk) wr_rst_n <= 1'b1;
    #50us;
    rd_rst_n = 1'b0;
    #1us;
    @(posedge rd_clk) rd_rst_n <= 1'b1;
    #100us;
    drain();

    // Other side reset at every phase
    // Offsets run from just after the watched side's edge to just before the
    // next one. The hold alternates between a short and a long reset.
    for (int k = 0; k < 2; k++) begin
      int half;
      int offsets [8];
      half = k == 0 ? rd_half : wr_half;
      offsets = '{1, 100, half / 2, half - 1, half + 1, half + half / 2, 2 * half - 100, 2 * half - 1};
      foreach (offsets[i]) other_reset(k == 0, offsets[i], i % 2 == 0 ? 4 : 37);
    end
    #5us;
    drain();

    // Both sides reset, overlapping and released in the other order
    write_percent = 60;  read_percent = 50;  #20us;
    @(posedge rd_clk);
    #(rd_half / 3);
    wr_rst_n = 1'b0;
    @(posedge wr_clk);
    #(wr_half / 2);
    rd_rst_n = 1'b0;
    repeat (20) @(posedge rd_clk);
    rd_rst_n <= 1'b1;
    repeat (5) @(posedge wr_clk);
    wr_rst_n <= 1'b1;
    #50us;
    drain();

    for (int f = 0; f < COUNT; f++) begin
      $display("FIFO %0d: pushed %0d, popped %0d, doomed words read %0d, cycles full %0d", f, pushed[f],
               popped[f], doomed_read[f], full_seen[f]);
      if (full_seen[f] == 0) fail($sformatf("FIFO %0d never full", f));
    end
    $display("%0d flushes, %0d read side and %0d write side output changes watched, %0d and %0d between edges",
             flushes, rd_changes, wr_changes, rd_between, wr_between);
    if (flushes != 20) fail($sformatf("%0d flushes, expected 20", flushes));
    if (errors == 0) $display("PASS tb_afifo");
    else             $display("FAIL tb_afifo, %0d errors", errors);
    $finish;
  end

endmodule
