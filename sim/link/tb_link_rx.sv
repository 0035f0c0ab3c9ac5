// Smoke testbench of the link receiver with an ASIC-side link model.
`timescale 1ps / 1ps

module tb_link_rx;

  import jc_pkg::*;
  import jc_link_pkg::*;

  localparam int UI         = 1667;       // 600 Mb/s
  localparam int RING       = 1024;
  localparam int BURST      = 32;         // frames per event
  localparam int GAP_WORDS  = 2500;       // idle words between events, the least at 150 us
  localparam longint US     = 1_000_000;

  // CLOCKS AND RESETS
  logic est_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic link_clk_in = 1'b0;
  logic link_frame;
  logic [9:0] link_data;
  logic link_arst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic est_rst_n = 1'b1;

  always #5425 est_clk = ~est_clk;
  always #8138 ctl_clk = ~ctl_clk;

  link_cfg_t  cfg;
  link_stat_t stat;
  dfr_bus_t   dfr;
  logic       link_up;

  // BOARD
  // Each lane gets its own trace delay, which the lane delays take out again.
  // No trace is zero. Verilator 5.046 applied a zero-delay continuous
  // assignment here only at the next clock edge, which garbled the lane.
  localparam int STEP_PS = 25;
  localparam int TRACE_STEPS [LINK_LANES] = '{8, 1, 11, 4, 9, 2, 6, 10, 3, 7, 5};

  logic [LINK_LANES-1:0] pad_sent;
  logic [LINK_LANES-1:0] pad;

  assign pad_sent = {link_frame, link_data};

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_trace
    assign #(TRACE_STEPS[l] * STEP_PS) pad[l] = pad_sent[l];
  end

  jc_link_rx dut (
    .link_clk_in (link_clk_in),
    .link_frame  (pad[FRAME_LANE]),
    .link_data   (pad[LANES-1:0]),
    .link_arst_n (link_arst_n),
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .est_clk     (est_clk),
    .est_rst_n   (est_rst_n),
    .cfg         (cfg),
    .stat        (stat),
    .dfr         (dfr),
    .link_up     (link_up)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  // CHECK SUMS
  // Written bit by bit here, apart from the receiver's matrices.
  function automatic logic [15:0] crc16_bytes(input logic [7:0] bytes[], input int count);
    logic [15:0] c = 16'hFFFF;
    for (int n = 0; n < count; n++)
      for (int b = 0; b < 8; b++)
        c = (c[0] ^ bytes[n][b]) ? (c >> 1) ^ 16'h8408 : c >> 1;
    return ~c;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [7:0] bytes[], input int count);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int n = 0; n < count; n++)
      for (int b = 0; b < 8; b++)
        c = (c[0] ^ bytes[n][b]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return ~c;
  endfunction

  // FRAMES
  class frame_c;
    int          chain;
    int          event_id;
    bit          bad_crc;
    bit          bad_header;
    int          cut_at;          // words sent before the next start, 0 for a whole frame
    logic [47:0] pairs [512];
    int          result;          // 0 never started, 1 ok, 2 ended with ok low
  endclass

  frame_c frames [int];

  typedef struct packed {
    logic        event_start;   // testbench marker, first word of an event
    logic [3:0]  nibble;
    logic [39:0] data;
  } link_word_t;

  link_word_t tx_queue [$];

  function automatic int frame_key(int event_id, int chain);
    return (event_id & 16'hFFFF) * 32 + chain;
  endfunction

  function automatic void queue_frame(frame_c f);
    logic [39:0] words [FRAME_WORDS];
    logic [7:0]  bytes [];
    logic [24575:0] stream;
    int limit;

    for (int k = 0; k < 512; k++) stream[48*k +: 48] = f.pairs[k];

    words[0] = LINK_SYNC;
    words[1] = {7'b0, 4'(f.event_id % 14), 5'(f.event_id % 20), 16'(f.event_id), 1'b0, 2'b0, 5'(f.chain)};
    words[2] = {20'b0, 10'(f.chain + 3), 10'(f.event_id % 1024)};
    bytes = new[10];
    for (int n = 0; n < 10; n++) bytes[n] = n < 5 ? words[1][8*n +: 8] : words[2][8*(n-5) +: 8];
    words[3] = {24'b0, crc16_bytes(bytes, 10)};

    for (int j = 0; j < 615; j++)
      words[4+j] = j < 614 ? stream[40*j +: 40] : {24'b0, stream[40*614 +: 16]};
    bytes = new[3075];
    for (int n = 0; n < 3075; n++) bytes[n] = words[4 + n/5][8*(n%5) +: 8];
    words[619] = {8'b0, crc32_bytes(bytes, 3075)};

    if (f.bad_crc)    words[200] = words[200] ^ 40'h0000100000;
    if (f.bad_header) words[1]   = words[1] ^ 40'h0000000100;

    limit = f.cut_at != 0 ? f.cut_at : FRAME_WORDS;
    for (int w = 0; w < limit; w++)
      tx_queue.push_back('{event_start: w == 0 && f.chain == 0, nibble: w == 0 ? FRAME_FIRST : FRAME_OTHER, data: words[w]});
    if (f.cut_at == 0)
      for (int w = 0; w < 5; w++) tx_queue.push_back('{event_start: 1'b0, nibble: FRAME_OTHER, data: LINK_IDLE});
    frames[frame_key(f.event_id, f.chain)] = f;
  endfunction

  // TRAFFIC
  bit corrupt_crc_next;
  bit corrupt_header_next;
  int corrupt_headers_left = 0;
  int cut_next;
  int event_count = 0;
  int chain_in_burst = 0;
  int sent_frames = 0;
  int sent_bad_header = 0;

  function automatic void schedule_traffic();
    frame_c f;
    if (chain_in_burst == BURST) begin
      for (int w = 0; w < GAP_WORDS; w++) tx_queue.push_back('{event_start: 1'b0, nibble: FRAME_OTHER, data: LINK_IDLE});
      chain_in_burst = 0;
      event_count++;
      return;
    end
    f = new;
    f.chain    = chain_in_burst;
    f.event_id = event_count;
    f.result   = 0;
    for (int k = 0; k < 512; k++) f.pairs[k] = {$urandom, $urandom};
    f.bad_crc    = corrupt_crc_next;
    f.bad_header = corrupt_header_next || corrupt_headers_left > 0;
    if (corrupt_headers_left > 0) corrupt_headers_left--;
    // A cut frame needs a frame behind it in the same burst
    f.cut_at = chain_in_burst < BURST - 1 ? cut_next : 0;
    corrupt_crc_next    = 0;
    corrupt_header_next = 0;
    if (f.cut_at != 0) cut_next = 0;
    sent_frames++;
    if (f.bad_header) sent_bad_header++;
    queue_frame(f);
    chain_in_burst++;
  endfunction

  // SERIALIZER
  // Lane l sends bit i of the word stream in unit interval i + skew[l]. The
  // clock edge falls in the middle of each interval.
  link_word_t ring [RING];
  longint     words_made = 0;
  longint     interval = 0;
  int         skew [LINK_LANES];
  bit         clock_running = 1;

  task automatic make_word();
    link_word_t w;
    if (tx_queue.size() < 16) schedule_traffic();
    w = tx_queue.pop_front();
    ring[words_made % RING] = w;
    words_made++;
  endtask

  function automatic logic lane_bit(int lane, longint index);
    link_word_t w;
    if (index < 0) return lane == FRAME_LANE ? FRAME_OTHER[int'(index & 3)] : LINK_IDLE[int'(index & 3)];
    w = ring[(index >> 2) % RING];
    return lane == FRAME_LANE ? w.nibble[int'(index & 3)] : w.data[4*lane + int'(index & 3)];
  endfunction

  bit event_starting;

  initial begin
    link_frame = 1'b0;
    link_data  = '0;
    forever begin
      while (words_made * 4 < interval + 64) make_word();
      event_starting = ring[(interval >> 2) % RING].event_start;
      for (int l = 0; l < LANES; l++) link_data[l] = lane_bit(l, interval - skew[l]);
      link_frame = lane_bit(FRAME_LANE, interval - skew[FRAME_LANE]);
      #(UI / 2);
      if (clock_running) link_clk_in = ~link_clk_in;
      #(UI - UI / 2);
      interval++;
    end
  end

  // SCOREBOARD
  frame_c current;
  bit     in_frame = 0;
  bit     mismatch;
  int     next_row;
  int     done_ok = 0;
  int     done_bad = 0;
  int     starts = 0;
  int     pulse_ok = 0, pulse_crc = 0, pulse_header = 0, pulse_cut = 0;
  int     pulse_loss_clock = 0, pulse_loss_lane = 0, pulse_loss_header = 0;
  longint last_accept_time = 0;
  int     last_accept_chain = -1;

  always @(posedge est_clk) begin
    if (!est_rst_n) begin
      if (dfr.start || dfr.row_valid || dfr.done) fail("dfr active in est reset");
      in_frame = 0;
    end else begin
      if (dfr.start && dfr.done) fail("start and done in one cycle");
      if (dfr.row_valid && (dfr.start || dfr.done)) fail("row with start or done");

      if (dfr.start) begin
        int key;
        if (in_frame) fail("start inside a frame");
        key = frame_key(dfr.hdr.event_id, dfr.hdr.chain);
        if (!frames.exists(key)) begin
          fail($sformatf("start of unknown frame event %0d chain %0d", dfr.hdr.event_id, dfr.hdr.chain));
          current = null;
        end else begin
          current = frames[key];
          if (current.bad_header) fail("frame with a bad header started");
          if (dfr.hdr.sfn != 10'(current.event_id % 1024) || dfr.hdr.offset != 10'(current.chain + 3) ||
              dfr.hdr.slot != 5'(current.event_id % 20) || dfr.hdr.symbol != 4'(current.event_id % 14))
            fail("header fields");
        end
        in_frame = 1;
        next_row = 0;
        mismatch = 0;
        starts++;
      end

      if (dfr.row_valid) begin
        if (!in_frame) fail("row outside a frame");
        if (int'(dfr.row) != next_row) fail($sformatf("row %0d, expected %0d", dfr.row, next_row));
        if (current != null && next_row < 256) begin
          logic [47:0] p0, p1;
          p0 = current.pairs[2*next_row];
          p1 = current.pairs[2*next_row+1];
          if (dfr.ref_row != {p1[23:0], p0[23:0]} || dfr.fb_row != {p1[47:24], p0[47:24]}) mismatch = 1;
        end
        next_row++;
      end

      if (dfr.done) begin
        if (!in_frame) fail("done outside a frame");
        if (dfr.ok) begin
          done_ok++;
          last_accept_time = $time;
          last_accept_chain = current != null ? current.chain : -1;
          if (next_row != 256) fail($sformatf("ok after %0d rows", next_row));
          if (mismatch) fail("ok on a frame whose rows differ from what was sent");
          if (current != null && (current.bad_crc || current.cut_at != 0)) fail("ok on a bad frame");
          if (current != null) current.result = 1;
        end else begin
          done_bad++;
          if (current != null) current.result = 2;
        end
        in_frame = 0;
      end
    end
  end

  always @(posedge est_clk) begin
    if ($test$plusargs("trace") && (stat.crc_error || stat.header_error || stat.cut_frame))
      $display("%0t est event crc %0d header %0d cut %0d", $time, stat.crc_error, stat.header_error, stat.cut_frame);
    pulse_ok     += int'(stat.frame_ok);
    pulse_crc    += int'(stat.crc_error);
    pulse_header += int'(stat.header_error);
    pulse_cut    += int'(stat.cut_frame);
  end

  always @(posedge ctl_clk) begin
    if ($test$plusargs("trace") && (stat.loss_clock || stat.loss_lane || stat.loss_header))
      $display("%0t loss clock %0d lane %0d header %0d", $time, stat.loss_clock, stat.loss_lane, stat.loss_header);
    pulse_loss_clock  += int'(stat.loss_clock);
    pulse_loss_lane   += int'(stat.loss_lane);
    pulse_loss_header += int'(stat.loss_header);
  end

  // The lanes train on idle words, so no word judged in the first cycles
  // after trained rises may be bad.
  int since_trained = 0;

  always @(posedge dut.core.link_clk) begin
    since_trained = dut.core.train.trained ? since_trained + 1 : 0;
    if (since_trained > 0 && since_trained < 8 && dut.core.writer.bad) fail("bad word judged as the lanes trained");
  end

  // Hold gives no loss pulse, even in the cycle that the loss is decided
  bit hold_decided = 1'b0;

  always @(posedge ctl_clk) begin
    if ((stat.loss_lane || stat.loss_header) && hold_decided)
      fail("loss pulse for a loss decided with hold set");
    hold_decided = cfg.hold;
  end

  // HELPERS
  task automatic wait_accepts(int count, longint limit_us, string what);
    int target = done_ok + count;
    longint deadline = $time + limit_us * US;
    while (done_ok < target && $time < deadline) @(posedge est_clk);
    if (done_ok < target) fail($sformatf("%s: %0d of %0d frames in %0d us", what, done_ok - target + count, count, limit_us));
  endtask

  task automatic wait_mid_frame();
    @(posedge est_clk);
    while (!(in_frame && next_row > 60)) @(posedge est_clk);
  endtask

  task automatic check_recovery(string what, longint since, longint relock_us = 250);
    longint back;
    while (stat.state != RESTART_RUN && $time < since + 1000 * US) @(posedge ctl_clk);
    back = $time;
    wait_accepts(1, 1000, what);
    $display("%0t %s: trained %0d ns after the event, next frame accepted after %0d ns",
             $time, what, (back - since) / 1000, (last_accept_time - since) / 1000);
    if (back - since > relock_us * US) fail($sformatf("%s: relock took %0d ns", what, (back - since) / 1000));
    if (last_accept_time - since > 1000 * US) fail($sformatf("%s: resume took %0d ns", what, (last_accept_time - since) / 1000));
    check_slips(what);
  endtask

  // Data lanes are accepted from range_low to range_low + 3 bits against the
  // frame lane.
  function automatic int range_low(logic [1:0] range);
    return range == 2'd3 ? -3 : int'(range) - 2;
  endfunction

  // The held slips must equal the training logic's, and each data lane's
  // slip must put its window on the skew the board gives it.
  function automatic void check_slips(string what);
    int offset;
    if (stat.frame_slip != dut.core.train.frame_slip || stat.lane_slip != dut.core.train.lane_slip)
      fail($sformatf("%s: held slips differ from the training logic's", what));
    for (int l = 0; l < LANES; l++) begin
      offset = skew[l] - skew[FRAME_LANE] - range_low(stat.skew_range);
      if (offset < 0 || offset > 3)
        fail($sformatf("%s: lane %0d is %0d bits from the frame lane, outside the range in use", what, l,
                       skew[l] - skew[FRAME_LANE]));
      else if (int'(stat.lane_slip[l]) != offset)
        fail($sformatf("%s: lane %0d slip %0d, expected %0d", what, l, stat.lane_slip[l], offset));
    end
  endfunction

  // A lock in the wrong skew range must step the range in place to the one
  // expected, in the number of steps expected, with no further loss and
  // within the relock budget.
  task automatic check_range_flip(string what, longint since, logic [1:0] range_want, int steps_want);
    logic [1:0] range_last;
    int         steps;
    int         losses;
    int         accepted;
    longint     back;
    longint     flipped;
    while (stat.state != RESTART_RUN && $time < since + 1000 * US) @(posedge ctl_clk);
    back = $time;
    range_last = stat.skew_range;
    losses = pulse_loss_clock + pulse_loss_lane + pulse_loss_header;
    accepted = done_ok;
    steps = 0;
    flipped = back;
    while (done_ok == accepted && $time < since + 1000 * US) begin
      @(posedge ctl_clk);
      if (stat.skew_range != range_last) begin
        steps++;
        flipped = $time;
        range_last = stat.skew_range;
      end
    end
    if (done_ok == accepted) fail($sformatf("%s: no frame accepted within 1000 us", what));
    $display("%0t %s: trained %0d ns after the event, %0d range steps, the last after %0d ns, next frame accepted after %0d ns",
             $time, what, (back - since) / 1000, steps, (flipped - since) / 1000, (last_accept_time - since) / 1000);
    if (pulse_loss_clock + pulse_loss_lane + pulse_loss_header != losses || stat.state != RESTART_RUN)
      fail($sformatf("%s: the link was lost again instead of stepping the range in place", what));
    if (stat.skew_range != range_want || steps != steps_want)
      fail($sformatf("%s: range %0d after %0d steps, expected range %0d after %0d", what, stat.skew_range, steps,
                     range_want, steps_want));
    if (flipped - since > 250 * US) fail($sformatf("%s: relock took %0d ns", what, (flipped - since) / 1000));
    if (last_accept_time - since > 1000 * US) fail($sformatf("%s: resume took %0d ns", what, (last_accept_time - since) / 1000));
    check_slips(what);
  endtask

  function automatic void check_delays();
    int value [LINK_LANES];
    value[0]  = dut.io.g_lane[0].delay.tap;
    value[1]  = dut.io.g_lane[1].delay.tap;
    value[2]  = dut.io.g_lane[2].delay.tap;
    value[3]  = dut.io.g_lane[3].delay.tap;
    value[4]  = dut.io.g_lane[4].delay.tap;
    value[5]  = dut.io.g_lane[5].delay.tap;
    value[6]  = dut.io.g_lane[6].delay.tap;
    value[7]  = dut.io.g_lane[7].delay.tap;
    value[8]  = dut.io.g_lane[8].delay.tap;
    value[9]  = dut.io.g_lane[9].delay.tap;
    value[10] = dut.io.g_lane[10].delay.tap;
    for (int l = 0; l < LINK_LANES; l++)
      if (value[l] != int'(cfg.lane_delay[l])) fail($sformatf("lane %0d delay %0d, expected %0d", l, value[l], cfg.lane_delay[l]));
  endfunction

  // SCENARIO
  longint mark;
  int     count_before;
  int     bad_before;
  string  variant;

  task automatic finish_run();
    #2us;
    if (pulse_ok != done_ok) fail($sformatf("frame_ok pulses %0d, ok frames %0d", pulse_ok, done_ok));
    if (pulse_crc + pulse_cut < done_bad) fail("bad frames without a crc or cut pulse");
    $display("frames sent %0d, started %0d, ok %0d, ended bad %0d", sent_frames, starts, done_ok, done_bad);
    $display("pulses: ok %0d crc %0d header %0d cut %0d, loss clock %0d lane %0d header %0d",
             pulse_ok, pulse_crc, pulse_header, pulse_cut, pulse_loss_clock, pulse_loss_lane, pulse_loss_header);
    if (errors != 0) $fatal(1, "FAIL, %0d errors", errors);
    $display("PASS");
    $finish;
  endtask

  // VARIANTS
  // Each runs after the bring-up in place of the main scenario, chosen with
  // +variant=NAME.

  // The frame lane slips one bit early, which puts the lanes from zero to
  // three bits late, and then back, which needs the wrap through range 3.
  task automatic variant_frame_early();
    count_before = pulse_loss_lane;
    wait_mid_frame();
    mark = $time;
    skew[FRAME_LANE] = skew[FRAME_LANE] - 1;
    while (pulse_loss_lane == count_before && $time < mark + 50 * US) @(posedge ctl_clk);
    if (pulse_loss_lane == count_before) fail("early frame lane slip: no loss reported");
    check_range_flip("early frame lane slip", mark, 2'd2, 1);
    if (errors != 0) finish_run();
    wait_accepts(5, 200, "after the early frame lane slip");

    count_before = pulse_loss_lane;
    wait_mid_frame();
    mark = $time;
    skew[FRAME_LANE] = skew[FRAME_LANE] + 1;
    while (pulse_loss_lane == count_before && $time < mark + 50 * US) @(posedge ctl_clk);
    if (pulse_loss_lane == count_before) fail("frame lane slip back: no loss reported");
    check_range_flip("frame lane slip back", mark, 2'd1, 3);
    wait_accepts(5, 200, "after the frame lane slip back");
  endtask

  // The first two headers of a lock in the right range fail. The range
  // steps one bit later, which moves the lanes one bit early by a word, so
  // the next two fail too and it steps back. The fifth frame is taken.
  task automatic variant_header_noise();
    logic [1:0] range_before;
    range_before = stat.skew_range;
    cfg.hold = 1'b1;
    #5us;
    cfg.hold = 1'b0;
    mark = $time;
    while (stat.state != RESTART_RUN && $time < mark + 1000 * US) @(posedge ctl_clk);
    corrupt_headers_left = 2;
    check_range_flip("header errors on the first frames", mark, range_before, 2);
    if (last_accept_chain != 4)
      fail($sformatf("header errors on the first frames: first frame taken is chain %0d, expected 4", last_accept_chain));
    wait_accepts(5, 200, "after header errors on the first frames");
  endtask

  // An est reset alone, with an odd count of passed headers, in a lock that
  // must step its range. No header pulse may reach the restart controller.
  task automatic variant_est_reset();
    int good_ctl;
    int bad_ctl;
    wait_mid_frame();
    if (!dut.core.sync_good.src_toggle) begin
      while (in_frame) @(posedge est_clk);
      wait_mid_frame();
    end
    count_before = pulse_loss_lane;
    mark = $time;
    skew[FRAME_LANE] = skew[FRAME_LANE] + 1;
    while (pulse_loss_lane == count_before && $time < mark + 50 * US) @(posedge ctl_clk);
    if (pulse_loss_lane == count_before) fail("frame lane slip: no loss reported");
    while (stat.state != RESTART_RUN && $time < mark + 1000 * US) @(posedge ctl_clk);
    #2us;
    if (!dut.core.sync_good.src_toggle && !dut.core.sync_bad.src_toggle)
      fail("est reset: both header toggles are even, so the case cannot show a false pulse");
    good_ctl = 0;
    bad_ctl = 0;
    fork
      begin
        @(negedge est_clk) est_rst_n = 1'b0;
        #1us;
        @(negedge est_clk) est_rst_n = 1'b1;
      end
      repeat (400) begin
        @(posedge ctl_clk);
        good_ctl += int'(dut.core.header_good_ctl);
        bad_ctl  += int'(dut.core.header_bad_ctl);
      end
    join
    if (good_ctl != 0 || bad_ctl != 0)
      fail($sformatf("est reset: %0d header passed and %0d header failed pulses reached ctl", good_ctl, bad_ctl));
    check_range_flip("est reset before the first frame", mark, 2'd0, 3);
  endtask

  // A lane error limit of 1 must bring the link up and keep it.
  task automatic variant_lane_limit_one();
    count_before = pulse_loss_clock + pulse_loss_lane + pulse_loss_header;
    wait_accepts(20, 400, "lane error limit 1");
    if (pulse_loss_clock + pulse_loss_lane + pulse_loss_header != count_before)
      fail("lane error limit 1: the link was lost with no fault");
  endtask

  // Hold set in the cycle that a header loss is decided gives no pulse.
  task automatic variant_hold_coincident();
    count_before = pulse_loss_clock + pulse_loss_lane + pulse_loss_header;
    corrupt_headers_left = 2;
    mark = $time;
    @(negedge ctl_clk);
    while (!dut.core.restart.header_fail && $time < mark + 200 * US) @(negedge ctl_clk);
    if (!dut.core.restart.header_fail) fail("hold with a header loss: two header errors gave no header_fail");
    cfg.hold = 1'b1;
    #5us;
    if (pulse_loss_clock + pulse_loss_lane + pulse_loss_header != count_before)
      fail("hold with a header loss: a loss pulse was given");
    if (stat.state == RESTART_RUN) fail("hold with a header loss: hold did not stop the link");
    cfg.hold = 1'b0;
    mark = $time;
    check_recovery("hold with a header loss", mark);
  endtask

  task automatic run_variant(string name);
    $display("%0t variant %s", $time, name);
    case (name)
      "frame_early":     variant_frame_early();
      "header_noise":    variant_header_noise();
      "est_reset":       variant_est_reset();
      "lane_limit_one":  variant_lane_limit_one();
      "hold_coincident": variant_hold_coincident();
      default:           fail($sformatf("no variant %s", name));
    endcase
  endtask

  initial begin
    logic [7:0] check [];
    check = new[9];
    for (int n = 0; n < 9; n++) check[n] = 8'h31 + 8'(n);
    if (crc16_bytes(check, 9) != 16'h906E || crc32_bytes(check, 9) != 32'hCBF43926)
      fail("testbench check sums");

    cfg = LINK_CFG_DEFAULT;
    for (int l = 0; l < LINK_LANES; l++) cfg.lane_delay[l] = 7'(11 - TRACE_STEPS[l]);
    if ($test$plusargs("variant=lane_limit_one")) cfg.lane_error_limit = 8'd1;
    // Lane 6 is two bits late, so the first lock needs the later skew range
    skew = '{0, 1, -1, 0, 0, 1, 2, -1, -1, 1, 0};

    // Resets fall after time zero, so every asynchronous reset sees an edge
    #1ns;
    link_arst_n = 1'b0;
    ctl_rst_n   = 1'b0;
    est_rst_n   = 1'b0;
    #100ns;
    link_arst_n = 1'b1;
    ctl_rst_n   = 1'b1;
    est_rst_n   = 1'b1;

    // Bring-up
    wait_accepts(6, 1000, "bring-up");
    if (errors != 0) $fatal(1, "FAIL, no bring-up, %0d errors", errors);
    if (stat.skew_range != 2'd1) fail("bring-up with a lane two bits late did not move the skew range");
    $display("%0t bring-up: %0d frames accepted, slips frame %0d lanes %p", $time, done_ok, stat.frame_slip, stat.lane_slip);
    check_delays();
    check_slips("bring-up");
    if (!link_up) fail("link_up low while frames pass");
    if ($value$plusargs("variant=%s", variant)) begin
      run_variant(variant);
      finish_run();
    end

    // CRC error
    bad_before   = done_bad;
    count_before = pulse_crc;
    corrupt_crc_next = 1;
    wait_accepts(5, 200, "after a CRC error");
    if (done_bad != bad_before + 1) fail("CRC error frame not ended with ok low");
    if (pulse_crc != count_before + 1) fail("crc_error pulse count");

    // Header error
    count_before = pulse_header;
    corrupt_header_next = 1;
    wait_accepts(5, 200, "after a header error");
    if (pulse_header != count_before + 1) fail("header_error pulse count");

    // Cut frame
    bad_before   = done_bad;
    count_before = pulse_cut;
    cut_next   = 300;
    wait_accepts(5, 200, "after a cut frame");
    if (done_bad != bad_before + 1) fail("cut frame not ended with ok low");
    if (pulse_cut != count_before + 1) fail($sformatf("cut_frame pulses %0d, expected %0d", pulse_cut, count_before + 1));
    if (stat.state != RESTART_RUN) fail("restart after single errors");

    // One-bit slip on a data lane
    count_before = pulse_loss_header + pulse_loss_lane;
    wait_mid_frame();
    mark = $time;
    skew[3] = skew[3] + 1;
    while (pulse_loss_header + pulse_loss_lane == count_before && $time < mark + 200 * US) @(posedge ctl_clk);
    if (pulse_loss_header + pulse_loss_lane == count_before) fail("data lane slip: no loss reported");
    check_recovery("data lane slip", mark);

    // One-bit slip on the frame lane
    count_before = pulse_loss_lane;
    wait_mid_frame();
    mark = $time;
    skew[FRAME_LANE] = skew[FRAME_LANE] + 1;
    while (pulse_loss_lane == count_before && $time < mark + 50 * US) @(posedge ctl_clk);
    if (pulse_loss_lane == count_before) fail("frame lane slip: no loss reported");
    // The slip puts three lanes two bits early, so the lock in the range
    // kept fails its first headers. The range steps one bit later, back, and
    // then one bit earlier, in place.
    check_range_flip("frame lane slip", mark, 2'd0, 3);

    // 100 ns clock gap in mid-frame
    count_before = pulse_loss_clock;
    bad_before   = done_bad;
    wait_mid_frame();
    clock_running = 0;
    #100ns;
    clock_running = 1;
    mark = $time;
    while (pulse_loss_clock == count_before && $time < mark + 2 * US) @(posedge ctl_clk);
    if (pulse_loss_clock == count_before) fail("clock gap: no loss reported");
    #1us;
    if (done_bad == bad_before) fail("clock gap: partial frame not ended with ok low");
    check_recovery("100 ns clock gap", mark);

    // Clock stopped for 20 us
    count_before = pulse_loss_clock;
    wait_mid_frame();
    mark = $time;
    clock_running = 0;
    while (pulse_loss_clock == count_before && $time < mark + 2 * US) @(posedge ctl_clk);
    if (pulse_loss_clock == count_before) fail("clock stop not seen within 2 us");
    else $display("%0t clock stop seen after %0d ns", $time, ($time - mark) / 1000);
    #2us;
    if (link_up) fail("link_up high with the clock stopped");
    #18us;

    // The clock returns as an event starts, so training waits out the event
    while (!event_starting) #(UI);
    clock_running = 1;
    mark = $time;
    check_recovery("clock return at an event start", mark);

    // est reset alone in mid-frame
    count_before = pulse_loss_clock + pulse_loss_lane + pulse_loss_header;
    wait_mid_frame();
    @(negedge est_clk) est_rst_n = 1'b0;
    #1us;
    @(negedge est_clk) est_rst_n = 1'b1;
    wait_accepts(2, 100, "after est reset");
    if (stat.state != RESTART_RUN || pulse_loss_clock + pulse_loss_lane + pulse_loss_header != count_before)
      fail("est reset disturbed the link");

    // Link reset request alone in mid-frame
    bad_before   = done_bad;
    wait_mid_frame();
    link_arst_n = 1'b0;
    #1us;
    link_arst_n = 1'b1;
    mark = $time;
    if (done_bad == bad_before) fail("link reset: partial frame not ended with ok low");
    check_recovery("link reset", mark);

    // ctl reset alone in mid-frame
    bad_before   = done_bad;
    wait_mid_frame();
    @(negedge ctl_clk) ctl_rst_n = 1'b0;
    #1us;
    @(negedge ctl_clk) ctl_rst_n = 1'b1;
    mark = $time;
    if (done_bad == bad_before) fail("ctl reset: partial frame not ended with ok low");
    check_recovery("ctl reset", mark);

    // Hold by configuration
    cfg.hold = 1'b1;
    #5us;
    if (link_up || stat.state == RESTART_RUN) fail("hold did not stop the link");
    cfg.hold = 1'b0;
    mark = $time;
    check_recovery("hold released", mark);

    // Clock stopped while the delays load
    cfg.hold = 1'b1;
    #2us;
    cfg.hold = 1'b0;
    while (stat.state != RESTART_LOAD) @(posedge ctl_clk);
    count_before = pulse_loss_clock;
    clock_running = 0;
    #3us;
    if (pulse_loss_clock != count_before + 1) fail("clock stop during the delay load not reported");
    clock_running = 1;
    mark = $time;
    check_recovery("clock stop during the delay load", mark);
    check_delays();

    finish_run();
  end

  initial begin
    #20ms;
    fail("time-out");
    $fatal(1, "FAIL, %0d errors", errors);
  end

endmodule
