// Smoke testbench of the correction transmitter, decoding frames at the pads.
`timescale 1ps/1ps
module tb_cor_tx;
  import jc_pkg::*;
  import jc_out_pkg::*;

  // CLOCKS AND DUT
  logic est_clk = 1'b0;
  logic cor_clk = 1'b0;
  logic est_rst_n = 1'b0;
  logic cor_rst_n = 1'b0;

  always #5425 est_clk = ~est_clk;     // 92.16 MHz
  always #4069 cor_clk = ~cor_clk;     // 122.88 MHz

  correction_t cor = '0;
  logic        cor_valid = 1'b0;
  cor_cfg_t    cfg = COR_CFG_DEFAULT;
  cor_stat_t   stat;
  logic        cor_clk_out;
  logic [1:0]  cor_data;

  jc_cor_tx dut (
    .est_clk(est_clk), .est_rst_n(est_rst_n), .cor(cor), .cor_valid(cor_valid),
    .cor_clk(cor_clk), .cor_rst_n(cor_rst_n), .cfg(cfg), .stat(stat),
    .cor_clk_out(cor_clk_out), .cor_data(cor_data)
  );

  // MODEL
  typedef struct {
    correction_t value;
    bit          lossable;     // queued when a reset came, may never be sent
  } expected_t;

  expected_t   expected[$];
  correction_t table_model[32];
  bit          known_model[32];
  logic [20:0] sent_reports[$];
  int errors      = 0;
  int fresh_seen  = 0;
  int repeat_seen = 0;
  int fresh_total = 0;
  int offered     = 0;
  int refused     = 0;
  int refused_since_reset = 0;
  int lost        = 0;
  int repeats_of[32];
  bit no_repeats_expected = 1'b0;
  int repeats_before_reset = 0;
  time frame_first_time = 0;
  int  min_fresh_gap = 1000;
  int  repeats_at_gap = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [7:0] crc8(input logic [71:0] bits);
    logic [7:0] c = '0;
    for (int i = 71; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  // SENT REPORTS
  always @(posedge cor_clk)
    if (cor_rst_n && stat.sent) sent_reports.push_back({stat.sent_chain, stat.sent_event});

  // FORWARDED CLOCK CENTRING
  // Data may change only at a falling edge of the forwarded clock.
  time last_fall = 0;
  always @(negedge cor_clk_out) last_fall = $time;
  always @(cor_data) begin
    automatic time changed = $time;
    #1;
    if (last_fall != changed && cor_rst_n) fail("data changed away from a falling clock edge");
  end

  // DECODER
  logic [95:0] frame_bits;
  logic [95:0] last_frame;
  int          frames_decoded = 0;
  int          pairs = 0;
  int          idle = 1000;
  int          idle_before = 0;
  bit          in_frame = 1'b0;

  always @(negedge cor_rst_n) begin
    in_frame = 1'b0;
    idle     = 1000;
  end

  always @(posedge cor_clk_out) begin
    // The output cells hold the last bits for an edge after the reset, so
    // the pads are not decoded while cor_clk's domain is in reset.
    if (!cor_rst_n) begin
      in_frame = 1'b0;
      idle     = 1000;
    end else if (!in_frame) begin
      if (cor_data != 2'b00) begin
        in_frame    = 1'b1;
        idle_before = idle;
        frame_first_time = $time;
        frame_bits  = {94'b0, cor_data[0], cor_data[1]};
        pairs       = 1;
      end else begin
        idle++;
      end
    end else begin
      frame_bits = {frame_bits[93:0], cor_data[0], cor_data[1]};
      pairs++;
      if (pairs == 48) begin
        in_frame = 1'b0;
        idle     = 0;
        last_frame = frame_bits;
        frames_decoded++;
        check_frame(frame_bits, idle_before);
      end
    end
  end

  function automatic logic [95:0] frame_of(input correction_t c, input bit is_repeat);
    logic [71:0] body = {c.chain, c.carrier[0], is_repeat, c.held, c.event_id, c.gain, c.phase, c.delay};
    return {COR_SYNC, body, crc8(body)};
  endfunction

  task automatic check_frame(input logic [95:0] f, input int gap);
    correction_t got;
    logic        is_repeat;
    int          chain;

    if (f[95:80] != COR_SYNC) fail($sformatf("sync %h", f[95:80]));
    if (f[7:0] != crc8(f[79:8])) fail($sformatf("CRC %h, expected %h", f[7:0], crc8(f[79:8])));
    if (gap < COR_MIN_GAP) fail($sformatf("gap of %0d cycles", gap));
    if (!f[73] && gap < min_fresh_gap) min_fresh_gap = gap;
    if (f[73] && gap == int'(cfg.repeat_gap)) repeats_at_gap++;

    chain        = int'(f[79:75]);
    is_repeat    = f[73];
    got          = '0;
    got.chain    = f[79:75];
    got.carrier  = {1'b0, f[74]};
    got.held     = f[72];
    got.event_id = f[71:56];
    got.gain     = f[55:40];
    got.phase    = f[39:24];
    got.delay    = f[23:8];

    if (!is_repeat) begin
      logic [20:0] report;
      fresh_seen++;
      forever begin
        if (expected.size() == 0) begin
          fail("fresh frame with nothing queued");
          break;
        end
        if (expected[0].value == got) begin
          void'(expected.pop_front());
          break;
        end
        if (!expected[0].lossable) begin
          fail($sformatf("fresh frame %h, expected %h", got, expected[0].value));
          void'(expected.pop_front());
          break;
        end
        lost++;
        void'(expected.pop_front());
      end
      table_model[chain] = got;
      known_model[chain] = 1'b1;
      if (sent_reports.size() == 0) fail("no sent report before the frame");
      else begin
        report = sent_reports.pop_front();
        if (report != {got.chain, got.event_id}) fail("sent report differs from the frame");
      end
    end else begin
      repeat_seen++;
      repeats_of[chain]++;
      if (no_repeats_expected) fail("repeat while repeats are off");
      if (!known_model[chain]) fail($sformatf("repeat of chain %0d never corrected", chain));
      else if (table_model[chain] != got)
        fail($sformatf("repeat %h, held %h", got, table_model[chain]));
      if (gap < int'(cfg.repeat_gap)) fail($sformatf("repeat after a gap of %0d", gap));
    end
  endtask

  // REPEAT AGAINST A PENDING ROW WRITE
  // Sampled at the falling edge, away from the framer's updates. A cycle is
  // counted when every repeat condition holds in IDLE but a table row write
  // is still pending, and the next cycle must not be READ_FIRST.
  int write_pending_hits  = 0;
  int write_pending_own   = 0;     // pending row belongs to the chain up for repeat
  bit write_pending_due   = 1'b0;

  always @(negedge cor_clk) begin
    if (write_pending_due && dut.framer.state == dut.framer.READ_FIRST)
      fail("repeat read started while a table row write was pending");

    write_pending_due = cor_rst_n && dut.framer.state == dut.framer.IDLE &&
                        dut.framer.table_write_q && dut.queue_empty && cfg.enable &&
                        cfg.repeat_enable && dut.framer.known_rot[0] && dut.framer.gap_repeat;
    if (write_pending_due) begin
      write_pending_hits++;
      if (dut.framer.table_write_addr_q[5:1] == dut.framer.candidate) write_pending_own++;
    end
  end

  // DRIVER
  // Offers are made on the falling edge, where the queue's full flag is stable.
  task automatic offer(input correction_t value, input bit direct_to_table = 1'b0);
    @(negedge est_clk);
    cor       = value;
    cor_valid = 1'b1;
    if (est_rst_n) begin
      offered++;
      if (dut.queue_full) begin
        refused++;
        refused_since_reset++;
      end
      else if (direct_to_table) begin
        table_model[value.chain] = value;
        known_model[value.chain] = 1'b1;
      end else begin
        expected.push_back('{value: value, lossable: 1'b0});
        fresh_total++;
      end
    end
    @(negedge est_clk);
    cor_valid = 1'b0;
  endtask

  function automatic correction_t random_correction();
    correction_t c;
    c          = correction_t'({$urandom, $urandom, $urandom});
    c.carrier  = 2'b00;
    return c;
  endfunction

  task automatic idle_est(input int cycles);
    repeat (cycles) @(negedge est_clk);
  endtask

  task automatic mark_lossable();
    foreach (expected[i]) expected[i].lossable = 1'b1;
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((expected.size() != 0 || !dut.queue_empty) && guard < 200000) begin
      @(posedge cor_clk);
      guard++;
    end
    repeat (200) @(posedge cor_clk);
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(7));
    cfg.repeat_gap = 16'd64;
    repeat (5) @(posedge est_clk);
    est_rst_n = 1'b1;
    cor_rst_n = 1'b1;
    repeat (10) @(posedge est_clk);

    // Spaced corrections, repeats between them
    for (int i = 0; i < 40; i++) begin
      offer(random_correction());
      idle_est(20 + int'($urandom_range(0, 60)));
    end
    wait_drained();
    $display("spaced: fresh %0d repeat %0d", fresh_seen, repeat_seen);

    // Every known chain repeats
    repeat (40000) @(posedge cor_clk);
    for (int c = 0; c < 32; c++)
      if (known_model[c] && repeats_of[c] == 0) fail($sformatf("chain %0d never repeated", c));

    // Burst past the queue depth
    for (int i = 0; i < 100; i++) offer(random_correction());
    wait_drained();
    $display("burst: offered %0d refused %0d fresh %0d", offered, refused, fresh_seen);
    if (refused == 0) fail("burst of 100 was not refused anywhere");
    if (min_fresh_gap != COR_MIN_GAP) fail($sformatf("shortest gap before a fresh frame %0d", min_fresh_gap));
    if (repeats_at_gap == 0) fail("no repeat after exactly repeat_gap idle cycles");

    // Repeats off
    cfg.repeat_enable = 1'b0;
    repeat (200) @(posedge cor_clk);
    no_repeats_expected = 1'b1;
    repeat (10000) @(posedge cor_clk);

    // Latency to the pads with the lanes idle, from the est_clk edge that takes the correction
    begin
      automatic time taken;
      offer(random_correction());
      taken = $time - 5425;
      repeat (200) @(posedge cor_clk);
      $display("idle latency: %0d ps from the est_clk edge to the first clock rise of the frame",
               frame_first_time - taken);
      if (frame_first_time - taken > 150000) fail("idle latency above 150 ns");
    end
    repeat (10000) @(posedge cor_clk);
    no_repeats_expected = 1'b0;
    cfg.repeat_enable = 1'b1;

    // Sending off, the table still follows
    cfg.enable = 1'b0;
    repeat (200) @(posedge cor_clk);
    for (int i = 0; i < 8; i++) begin
      offer(random_correction(), 1'b1);
      idle_est(10);
    end
    repeat (2000) @(posedge cor_clk);
    cfg.enable = 1'b1;
    repeat (30000) @(posedge cor_clk);

    // est_clk reset alone, mid-burst, and an offer in the first cycle after it
    fork
      for (int i = 0; i < 30; i++) offer(random_correction());
      begin
        idle_est(25);
        est_rst_n = 1'b0;
        refused_since_reset = 0;
        mark_lossable();
        idle_est(10);
        @(posedge est_clk);
        #100;
        est_rst_n = 1'b1;
        @(negedge est_clk);
        if (!dut.queue_full) fail("queue open in the first cycle after the est_clk reset");
      end
    join
    idle_est(10);
    offer(random_correction());
    wait_drained();

    // cor_clk reset alone, in a frame, and an offer in the first cycle after it
    wait (dut.framer.state == dut.framer.SEND);
    repeat (10) @(posedge cor_clk);
    cor_rst_n = 1'b0;
    repeats_before_reset = repeat_seen;
    mark_lossable();
    for (int c = 0; c < 32; c++) known_model[c] = 1'b0;
    sent_reports.delete();
    repeat (20) @(posedge cor_clk);
    @(negedge est_clk);
    cor_rst_n = 1'b1;
    if (!dut.queue_full) fail("queue open in the first cycle after the cor_clk reset");
    offer(random_correction());

    // No chain is known now, so nothing may repeat
    idle_est(1000);
    if (repeat_seen != repeats_before_reset) fail("repeat before any correction after the cor_clk reset");
    for (int i = 0; i < 10; i++) begin
      offer(random_correction());
      idle_est(30);
    end
    wait_drained();
    repeat (20000) @(posedge cor_clk);

    // Sending back on in the cycle after WRITE_SECOND, while the second row
    // of the chain up for repeat is still pending. The new event number
    // makes an early read of the first row show in the frame.
    for (int i = 0; i < 6; i++) begin
      automatic correction_t value;
      automatic int frames_before;
      automatic int read_delay = 0;

      cfg.enable = 1'b0;
      repeat (200) @(negedge cor_clk);
      value          = random_correction();
      value.chain    = dut.framer.candidate;
      value.event_id = table_model[value.chain].event_id + 16'd1;
      if (!stat.known[value.chain]) fail($sformatf("chain %0d up for repeat is not known", value.chain));
      frames_before = frames_decoded;

      fork
        offer(value, 1'b1);
        begin
          do @(negedge cor_clk); while (dut.framer.state != dut.framer.WRITE_SECOND);
          cfg.enable = 1'b1;
          do begin
            @(negedge cor_clk);
            read_delay++;
          end while (dut.framer.state != dut.framer.READ_FIRST && read_delay < 100);
        end
      join

      if (read_delay < 3)
        fail($sformatf("repeat read %0d cycles after WRITE_SECOND, at least 3 expected", read_delay));
      else if (read_delay >= 100)
        fail("no repeat read within 100 cycles of sending resuming");
      while (frames_decoded == frames_before) @(negedge cor_clk);
      if (last_frame != frame_of(value, 1'b1))
        fail($sformatf("frame after sending resumed %h, expected repeat %h", last_frame, frame_of(value, 1'b1)));
      if (i == 0) $display("write pending: repeat read %0d cycles after WRITE_SECOND", read_delay);
    end
    repeat (2000) @(posedge cor_clk);
    $display("write pending: %0d cycles with a repeat due, %0d of them on the repeated chain's row",
             write_pending_hits, write_pending_own);
    if (write_pending_own == 0) fail("no repeat became due while its chain's row write was pending");

    // Counters
    if (stat.drop_count != 16'(refused_since_reset))
      fail($sformatf("drop_count %0d, refused since the est_clk reset %0d",
                     stat.drop_count, refused_since_reset));
    if (expected.size() != 0) fail($sformatf("%0d corrections never sent", expected.size()));

    $display("fresh frames %0d, repeat frames %0d, offered %0d, refused %0d, lost to resets %0d",
             fresh_seen, repeat_seen, offered, refused, lost);
    $display("stat fresh_count %0d repeat_count %0d drop_count %0d",
             stat.fresh_count, stat.repeat_count, stat.drop_count);
    if (errors == 0) $display("PASS tb_cor_tx");
    else             $display("FAIL tb_cor_tx, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_cor_tx, time-out");
    $finish;
  end

endmodule
