// Self-checking testbench of the correlator share unit against a correlator of its own per group.
`timescale 1ns / 1ps
module tb_group_share;

  import jc_group_pkg::*;

  localparam int SIDES        = 2;
  localparam int WINDOWS      = 60;     // results per side before the drain
  localparam int WINDOW_ROWS  = 256;
  localparam int SAMPLES      = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.425 clk = !clk;

  // DUT
  corr_cfg_t    [1:0]           cfg;
  logic         [1:0][3:0][7:0] lag;
  logic         [1:0]           pending;
  logic         [1:0]           free;
  logic         [1:0]           take;
  logic         [1:0][2:0]      take_index;
  logic         [1:0]           finish;
  corr_result_t                 result;
  logic         [1:0]           rd_request;
  logic         [1:0]           rd_chain;
  logic         [8:0]           rd_ref_addr, rd_fb_addr;
  logic         [1:0]           rd_grant;
  logic         [1:0][47:0]     rd_ref;
  logic         [1:0][3:0]      rd_fb_signs;

  jc_group_share dut (.clk, .rst_n, .cfg, .lag, .pending, .free, .take, .take_index, .finish, .result,
                      .rd_request, .rd_chain, .rd_ref_addr, .rd_fb_addr, .rd_grant, .rd_ref, .rd_fb_signs);

  // ERROR LOG
  int    cycle = 0;
  int    errors [string];
  string fault = "";

  function automatic void fail(string tag, string text);
    if (!errors.exists(tag)) errors[tag] = 0;
    if (errors[tag] < 5) $display("FAIL %s at cycle %0d: %s", tag, cycle, text);
    errors[tag]++;
  endfunction

  // WINDOW BUFFERS
  // Each side has its own buffer contents. The feedback is the reference
  // delayed by an even number of samples near the side's lags, so a window
  // searched around the owner's lag finds its peak and one searched around
  // the other side's lag does not.
  logic [47:0] ref_rows [SIDES][4][2][WINDOW_ROWS];
  logic [3:0]  fb_rows  [SIDES][4][2][WINDOW_ROWS];

  function automatic int side_lag(int s);
    return s == 0 ? -$urandom_range(40, 50) : $urandom_range(40, 50);
  endfunction

  function automatic void fill(int s, int chain, int half);
    logic signed [11:0] x_i [SAMPLES], x_q [SAMPLES], y_i [SAMPLES], y_q [SAMPLES];
    int delay;
    delay = side_lag(s) & ~1;
    for (int n = 0; n < SAMPLES; n++) begin
      x_i[n] = 12'($urandom);
      x_q[n] = 12'($urandom);
    end
    for (int n = 0; n < SAMPLES; n++)
      if (n - delay >= 0 && n - delay < SAMPLES) begin
        y_i[n] = x_i[n - delay];
        y_q[n] = x_q[n - delay];
      end else begin
        y_i[n] = 12'($urandom);
        y_q[n] = 12'($urandom);
      end
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      ref_rows[s][chain][half][r] = {x_q[2 * r + 1], x_i[2 * r + 1], x_q[2 * r], x_i[2 * r]};
      fb_rows[s][chain][half][r]  = {y_q[2 * r + 1][11], y_i[2 * r + 1][11], y_q[2 * r][11], y_i[2 * r][11]};
    end
  endfunction

  // READ PORTS
  // Each group grants its correlator read only in a cycle without an
  // estimator read, and the data of any read is on the port two cycles after
  // it, zero otherwise. The estimator reads a quarter of the cycles.
  logic [1:0] estimator_read;
  logic [1:0] read_stage1;
  logic [1:0] estimator_stage1;
  logic [1:0] address_chain [SIDES];
  logic [8:0] address_ref [SIDES], address_fb [SIDES];

  assign rd_grant = rd_request & ~estimator_read;

  always @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      read_stage1[s] <= rd_grant[s];
      estimator_stage1[s] <= estimator_read[s];
      if (rd_grant[s]) begin
        address_chain[s] <= rd_chain;
        address_ref[s]   <= rd_ref_addr;
        address_fb[s]    <= rd_fb_addr;
      end
      if (read_stage1[s]) begin
        rd_ref[s]      <= ref_rows[s][address_chain[s]][address_ref[s][8]][address_ref[s][7:0]];
        rd_fb_signs[s] <= fb_rows[s][address_chain[s]][address_fb[s][8]][address_fb[s][7:0]];
      end else if (estimator_stage1[s]) begin
        rd_ref[s]      <= {$urandom, $urandom};
        rd_fb_signs[s] <= 4'($urandom);
      end else begin
        rd_ref[s]      <= '0;
        rd_fb_signs[s] <= '0;
      end
      estimator_read[s] <= ($urandom % 4) == 0;
    end
  end

  // REFERENCE CORRELATORS
  // One correlator of its own per group, started with the group's take and
  // its lag and settings, with every read granted at once.
  logic         [1:0]       ref_finish;
  corr_result_t [1:0]       ref_result;
  logic         [1:0]       ref_request;
  logic         [1:0][1:0]  ref_chain;
  logic         [1:0][8:0]  ref_ref_addr, ref_fb_addr;
  logic         [1:0][47:0] ref_ref;
  logic         [1:0][3:0]  ref_fb_signs;

  for (genvar s = 0; s < SIDES; s++) begin : g_reference
    logic       stage1;
    logic [1:0] chain;
    logic [8:0] ref_address, fb_address;

    jc_group_corr u_corr (
      .clk, .rst_n, .cfg(cfg[s]), .lag(lag[s]),
      .take(take[s]), .take_index(take_index[s]),
      .finish(ref_finish[s]), .result(ref_result[s]),
      .rd_request(ref_request[s]), .rd_chain(ref_chain[s]),
      .rd_ref_addr(ref_ref_addr[s]), .rd_fb_addr(ref_fb_addr[s]),
      .rd_grant(ref_request[s]), .rd_ref(ref_ref[s]), .rd_fb_signs(ref_fb_signs[s])
    );

    always @(posedge clk) begin
      stage1 <= ref_request[s];
      if (ref_request[s]) begin
        chain       <= ref_chain[s];
        ref_address <= ref_ref_addr[s];
        fb_address  <= ref_fb_addr[s];
      end
      if (stage1) begin
        ref_ref[s]      <= ref_rows[s][chain][ref_address[8]][ref_address[7:0]];
        ref_fb_signs[s] <= fb_rows[s][chain][fb_address[8]][fb_address[7:0]];
      end else begin
        ref_ref[s]      <= '0;
        ref_fb_signs[s] <= '0;
      end
    end
  end

  // GROUP SIDES
  // A group queues its ready windows, raises pending while the queue is not
  // empty and takes its head in the cycle of its grant unless its own window
  // runs. Lags change at any time, settings only between the group's own
  // windows. Planted input faults: notake (side 1 never takes its grant) and
  // strict (settings that no window passes, so the run misses a case).
  typedef enum {LOW, HIGH, DRAIN} mode_t;
  mode_t mode = LOW;

  logic [2:0] queue [SIDES][$];
  logic       queued [SIDES][8];
  logic [1:0] busy = '0;                 // the side's own window runs
  int         running_slot [SIDES];

  assign take = free & pending & ~busy & (fault == "notake" ? 2'b01 : 2'b11);

  // Settings that no window passes, the defaults, or a peak threshold close
  // to the peak of a clean window, so that a window with some rows misread
  // fails where its own correlator's passes.
  function automatic corr_cfg_t pick_cfg();
    corr_cfg_t c;
    c = {22'd16384, 10'd128, 2'd3, 6'd58, 6'd13};
    case (fault == "strict" ? 0 : $urandom % 3)
      0: c.energy_min = '1;
      1: c.peak_min = 10'($urandom_range(440, 470));
      default: ;
    endcase
    return c;
  endfunction

  // SCOREBOARD STATE
  corr_result_t dut_results [SIDES][$];
  corr_result_t ref_results [SIDES][$];
  logic         running = 1'b0;
  int           owner = 0;
  int           last_side = -1;           // side of the last take, unknown after reset
  logic         prev_rst_n = 1'b0;
  logic [1:0]   prev_free = '0, prev_pending = '0, prev_take = '0;
  logic         prev_idle = 1'b1;
  logic         prev_running = 1'b0;
  int           idle_grants = 0;
  int           idle_order_decisions = 0; // both asking of an idle correlator
  int           together = 0;             // both sides start asking in the same cycle
  logic [1:0]   prev_pending_seen = '0;
  logic         both_arrive = 1'b0;
  logic         both_next = 1'b0;         // both sides ask first after a release
  int           passed_by [SIDES];
  int           compared [SIDES];
  int           excited = 0, not_excited = 0, order_decisions = 0, passes = 0, denied = 0;
  logic         reset_since_take = 1'b0;

  // RESET STATE
  logic [1:0]   own_done = '0;            // the side's own correlator has finished the side's window
  logic [1:0]   lockstep = '0;            // no read of the side's window denied yet
  int           lockstep_reads = 0;
  logic         awaiting_first = 1'b0;    // no side has asked since the release
  logic         first_armed = 1'b0;
  logic [1:0]   first_expected = '0, first_pending = '0;
  int           edges_since_release = 0;
  int           releases = 0;
  int           first_both_at_release = 0, first_both_later = 0, first_single_at_release = 0;
  int           first_single [SIDES];
  int           cut [SIDES];
  int           finish_cut = 0, asked_in_reset = 0;
  logic [1:0]   hold_request = '0;        // the side keeps asking through the reset
  logic         quiet = 1'b0;             // no random windows until the release case has arrived

  function automatic void compare(int s);
    while (dut_results[s].size() != 0 && ref_results[s].size() != 0) begin
      corr_result_t got, want;
      got  = dut_results[s].pop_front();
      want = ref_results[s].pop_front();
      if (got !== want)
        fail("result", $sformatf("side %0d window %0d: excite %b peak_far %b peak_lag %0d, own correlator %b %b %0d",
                                 s, compared[s], got.excite, got.peak_far, $signed(got.peak_lag), want.excite,
                                 want.peak_far, $signed(want.peak_lag)));
      if (want.excite) excited++;
      else not_excited++;
      compared[s]++;
    end
  endfunction

  // CHECKS AND MODELS
  always @(posedge clk) begin
    logic [1:0] expected;
    logic       allowed;

    if (!rst_n) begin
      if (free != 0 || finish != 0 || rd_request != 0)
        fail("reset-outputs", $sformatf("free %b finish %b rd_request %b in reset", free, finish, rd_request));
    end else begin
      // grant rules, from the cycle before
      allowed = prev_rst_n && prev_idle && prev_free == 0 && prev_take == 0;
      if ($countones(free) > 1)
        fail("free-onehot", $sformatf("free %b", free));
      if (free != 0 && !allowed)
        fail("free-busy", $sformatf("free %b with the correlator running, a grant outstanding or a window starting",
                                    free));
      if ((free & ~prev_pending) != 0)
        fail("free-pending", $sformatf("free %b, pending a cycle before %b", free, prev_pending));
      if (allowed && prev_pending != 0 && free == 0)
        fail("grant-missing", $sformatf("no grant with the correlator idle and pending %b", prev_pending));
      if (allowed && free != 0 && !prev_running) idle_grants++;
      if (allowed && prev_pending == 2'b11 && last_side >= 0) begin
        expected = last_side == 0 ? 2'b10 : 2'b01;
        order_decisions++;
        if (!prev_running) idle_order_decisions++;
        if (free != expected)
          fail("free-order", $sformatf("both pending, free %b after a window of side %0d", free, last_side));
      end

      // first grant after a release, in the cycle after the first edge that
      // sees a side pending, to side 0 when both are
      edges_since_release++;
      if (first_armed) begin
        if (free != first_expected)
          fail("reset-first", $sformatf("free %b after pending %b at edge %0d after the release, expected %b", free,
                                        first_pending, edges_since_release - 1, first_expected));
        $display("cycle %0d: release %0d, pending %b at edge %0d, first grant %b", cycle, releases, first_pending,
                 edges_since_release - 1, free);
        first_armed = 1'b0;
      end else if (awaiting_first && free != 0) begin
        fail("reset-first", $sformatf("free %b after the release before any side asked", free));
      end
      if (awaiting_first && pending != 0) begin
        first_pending  = pending;
        first_expected = pending == 2'b11 ? 2'b01 : pending;
        first_armed    = 1'b1;
        awaiting_first = 1'b0;
        if (pending == 2'b11 && edges_since_release == 1) first_both_at_release++;
        else if (pending == 2'b11) first_both_later++;
        else begin
          first_single[pending[1]]++;
          if (edges_since_release == 1) first_single_at_release++;
        end
      end

      // A finish before the side's own correlator, which has every read
      // granted at once, has finished the side's window belongs to an older
      // window, one that a reset cut.
      for (int s = 0; s < SIDES; s++)
        if (finish[s] && !own_done[s] && !ref_finish[s])
          fail("reset-cut", $sformatf("finish to side %0d before its own correlator finished the side's window", s));

      // a grant is always used, and no window starts while one runs
      for (int s = 0; s < SIDES; s++)
        if (free[s] && !take[s])
          fail("grant-unused", $sformatf("side %0d left its grant", s));
      if (take != 0 && running)
        fail("start-while-running", $sformatf("take %b while side %0d's window runs", take, owner));
      if ($countones(take) > 1)
        fail("start-while-running", $sformatf("take %b", take));

      // reads and results to the owner only
      for (int s = 0; s < SIDES; s++) begin
        if (rd_request[s] && !(running && owner == s))
          fail(reset_since_take ? "reset-stale" : "read-owner",
               $sformatf("rd_request to side %0d, %s", s, running ? $sformatf("side %0d owns", owner) : "idle"));
        if (finish[s] && !(running && owner == s))
          fail(reset_since_take ? "reset-stale" : "finish-owner",
               $sformatf("finish to side %0d, %s", s, running ? $sformatf("side %0d owns", owner) : "idle"));
      end

      // Every read of the owner is of the chain and half it took. Until its
      // first denied read the owner's correlator has had the same inputs as
      // the side's own, so its requests must match that one's cycle for
      // cycle. A window cut by a reset that ran on after a new take would not.
      for (int s = 0; s < SIDES; s++)
        if (running && owner == s) begin
          if (lockstep[s] && (rd_request[s] != ref_request[s] || (rd_request[s] &&
              (rd_chain != ref_chain[s] || rd_ref_addr != ref_ref_addr[s] || rd_fb_addr != ref_fb_addr[s]))))
            fail("read-window", $sformatf("side %0d: request %b chain %0d rows %0h and %0h, own correlator %b %0d %0h %0h",
                                          s, rd_request[s], rd_chain, rd_ref_addr, rd_fb_addr, ref_request[s],
                                          ref_chain[s], ref_ref_addr[s], ref_fb_addr[s]));
          if (rd_request[s] && (rd_chain != 2'(running_slot[s] / 2) || rd_ref_addr[8] != running_slot[s][0] ||
                                rd_fb_addr[8] != running_slot[s][0]))
            fail("read-window", $sformatf("side %0d reads chain %0d rows %0h and %0h, its window is chain %0d half %0d",
                                          s, rd_chain, rd_ref_addr, rd_fb_addr, running_slot[s] / 2, running_slot[s] % 2));
          if (lockstep[s] && rd_request[s]) lockstep_reads++;
          if (rd_request[s] && !rd_grant[s]) lockstep[s] = 1'b0;
        end

      for (int s = 0; s < SIDES; s++)
        if (finish[s]) begin
          dut_results[s].push_back(result);
          compare(s);
        end

      // a waiting side is passed by at most one window of the other side
      for (int s = 0; s < SIDES; s++) begin
        if (take[1 - s] && pending[s] && !busy[s]) begin
          passed_by[s]++;
          passes++;
          if (passed_by[s] > 1)
            fail("passed", $sformatf("side %0d passed by %0d windows of side %0d", s, passed_by[s], 1 - s));
        end
        if (!pending[s] || take[s]) passed_by[s] = 0;
        if (rd_request[s] && !rd_grant[s]) denied++;
      end
    end

    for (int s = 0; s < SIDES; s++)
      if (ref_finish[s] && rst_n) begin
        ref_results[s].push_back(ref_result[s]);
        compare(s);
      end

    // ownership as the rules give it
    prev_idle    = !running || finish != 0;
    prev_running = running;
    if (!rst_n) begin
      running             = 1'b0;
      last_side           = -1;
      reset_since_take    = 1'b1;
      own_done            = '0;
      awaiting_first      = 1'b1;
      first_armed         = 1'b0;
      edges_since_release = 0;
      if (pending != 0) asked_in_reset++;
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        if (take[s]) own_done[s] = 1'b0;
        if (take[s]) lockstep[s] = 1'b1;
        if (ref_finish[s]) own_done[s] = 1'b1;
      end
      if (finish != 0) running = 1'b0;
      for (int s = 0; s < SIDES; s++)
        if (take[s]) begin
          running          = 1'b1;
          owner            = s;
          last_side        = s;
          reset_since_take = 1'b0;
        end
    end
    prev_rst_n   = rst_n;
    prev_free    = free;
    prev_pending = pending;
    prev_take    = take;

    // group sides
    if (rst_n && pending == 2'b11 && prev_pending_seen == 2'b00) together++;
    prev_pending_seen = pending;
    both_arrive = rst_n && both_next;
    if (both_arrive) both_next = 1'b0;
    for (int s = 0; s < SIDES; s++) begin
      if (!rst_n) begin
        if (!hold_request[s]) begin
          queue[s].delete();
          foreach (queued[s][i]) queued[s][i] = 1'b0;
          pending[s] <= 1'b0;
        end
        busy[s]      <= 1'b0;
        dut_results[s].delete();
        ref_results[s].delete();
        passed_by[s]  = 0;
        continue;
      end

      if (finish[s]) begin
        busy[s] <= 1'b0;
        queued[s][running_slot[s]] = 1'b0;
      end
      if (take[s]) begin
        void'(queue[s].pop_front());
        busy[s]         <= 1'b1;
        running_slot[s]  = int'(take_index[s]);
      end

      // new windows, at times on both sides in the same cycle
      if (mode != DRAIN && !quiet && (both_arrive || ($urandom % (mode == LOW ? 6000 : 600)) == 0)) begin
        int slot;
        slot = $urandom_range(0, 7);
        if (!queued[s][slot] && queue[s].size() < 8) begin
          fill(s, slot / 2, slot % 2);
          queued[s][slot] = 1'b1;
          queue[s].push_back(3'(slot));
        end
      end

      pending[s] <= queue[s].size() != 0;
      if (queue[s].size() != 0) take_index[s] <= queue[s][0];

      if (($urandom % 50) == 0) lag[s][$urandom_range(0, 3)] <= 8'(side_lag(s));
      if (!busy[s] && !take[s] && !ref_request[s] && ($urandom % 20) == 0) cfg[s] <= pick_cfg();
    end

    cycle++;
  end

  // SEQUENCE
  // A window on each given side, queued between edges so that the side is
  // pending from the next edge.
  task automatic arrive(logic [1:0] sides);
    for (int s = 0; s < SIDES; s++)
      if (sides[s]) begin
        int slot;
        slot = $urandom_range(0, 7);
        fill(s, slot / 2, slot % 2);
        queued[s][slot] = 1'b1;
        queue[s].push_back(3'(slot));
        pending[s]    = 1'b1;
        take_index[s] = 3'(slot);
      end
  endtask

  // Asserted between edges, with no random windows until the release case.
  task automatic enter_reset();
    quiet = 1'b1;
    rst_n = 1'b0;
  endtask

  // Released just after an edge, as the reset synchronizer does. The given
  // sides ask from the edge delay cycles later, 0 being the first cycle
  // after the release, and a side that asked through the reset goes on asking.
  task automatic release_reset(logic [1:0] sides, int delay);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    releases++;
    for (int d = 0; d < delay; d++) begin
      @(posedge clk);
      #0.1;
    end
    arrive(sides & ~hold_request);
    hold_request = '0;
    quiet        = 1'b0;
  endtask

  // Reset while a window of the side reads, with asking sides queued in reset.
  task automatic cut_window(int side, logic [1:0] sides, int delay, logic [1:0] asking);
    do @(negedge clk); while (!rd_request[side]);
    $display("cycle %0d: reset while side %0d's window reads, release case %b from edge %0d%s", cycle, side, sides,
             delay, asking != 0 ? $sformatf(", side %0d asking through the reset", asking[1]) : "");
    cut[side]++;
    enter_reset();
    repeat (2) @(posedge clk);
    if (asking != 0) begin
      #0.1;
      hold_request = asking;
      arrive(asking);
    end
    repeat (3) @(posedge clk);
    release_reset(sides, delay);
  endtask

  function automatic int done_windows();
    return compared[0] + compared[1];
  endfunction

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "") $display("planted input fault: %s", fault);
    for (int s = 0; s < SIDES; s++) begin
      cfg[s]        = pick_cfg();
      for (int c = 0; c < 4; c++) lag[s][c] = 8'(side_lag(s));
      take_index[s] = '0;
      passed_by[s]  = 0;
      compared[s]   = 0;
      first_single[s] = 0;
      cut[s]        = 0;
      rd_ref[s]     = '0;
      rd_fb_signs[s] = '0;
    end
    pending = '0;
    estimator_read = '0;
    quiet = 1'b1;

    // both sides asking in the first cycle after the power-on reset
    repeat (4) @(posedge clk);
    release_reset(2'b11, 0);

    // light traffic with both sides asking at once of an idle correlator
    repeat (3) begin
      do @(posedge clk); while (pending != 0 || busy != 0);
      #0.1;
      both_next = 1'b1;
      do @(posedge clk); while (both_next);
    end

    // resets while a window reads, each with its own release case
    wait (done_windows() >= 16);
    cut_window(0, 2'b11, 0, 2'b00);
    wait (done_windows() >= 22);
    cut_window(1, 2'b11, 4, 2'b00);
    wait (done_windows() >= 28);
    cut_window(0, 2'b10, 0, 2'b00);
    wait (done_windows() >= 34);
    cut_window(1, 2'b01, 0, 2'b00);
    wait (done_windows() >= 40);
    cut_window(0, 2'b11, 0, 2'b10);

    // heavy traffic, then a reset between edges in a grant cycle and one in
    // a finish cycle
    mode = HIGH;
    wait (done_windows() >= 40 + WINDOWS);
    do @(negedge clk); while (free == 0);
    $display("cycle %0d: reset in the grant cycle of side %0d", cycle, free[1]);
    enter_reset();
    repeat (3) @(posedge clk);
    release_reset(2'b11, 0);

    wait (done_windows() >= 40 + WINDOWS + 10);
    do @(negedge clk); while (finish == 0);
    $display("cycle %0d: reset in the finish cycle of side %0d", cycle, finish[1]);
    finish_cut++;
    enter_reset();
    repeat (3) @(posedge clk);
    release_reset(2'b11, 2);

    wait (done_windows() >= 40 + 2 * WINDOWS);
    mode = DRAIN;
    $display("cycle %0d: drain", cycle);
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      if (queue[0].size() == 0 && queue[1].size() == 0 && busy == 0 && pending == 0) break;
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    for (int s = 0; s < SIDES; s++)
      if (queue[s].size() != 0 || busy[s])
        fail("count", $sformatf("side %0d: %0d windows queued and %0d running after the drain", s, queue[s].size(),
                                busy[s]));

    // totals
    for (int s = 0; s < SIDES; s++)
      if (dut_results[s].size() != 0 || ref_results[s].size() != 0)
        fail("count", $sformatf("side %0d: %0d results of the share unit and %0d of its own correlator unmatched", s,
                                dut_results[s].size(), ref_results[s].size()));

    // the run must have exercised what it checks
    if (excited == 0 || not_excited == 0 || idle_order_decisions == 0 || together == 0 || passes == 0 || denied == 0 ||
        idle_grants == 0 || compared[0] < WINDOWS / 2 || compared[1] < WINDOWS / 2)
      fail("coverage", {$sformatf("excited %0d, not %0d, both asking of an idle correlator %0d, together %0d, passes %0d, ",
                                  excited, not_excited, idle_order_decisions, together, passes),
                        $sformatf("denied reads %0d, idle grants %0d, windows %0d and %0d", denied, idle_grants,
                                  compared[0], compared[1])});
    if (first_both_at_release < 3 || first_both_later == 0 || first_single[0] == 0 || first_single[1] == 0 ||
        first_single_at_release < 2 || cut[0] < 3 || cut[1] < 2 || finish_cut == 0 || asked_in_reset == 0 ||
        lockstep_reads == 0)
      fail("coverage", {$sformatf("first grants after a release: both asking at the first edge %0d, both later %0d, ",
                                  first_both_at_release, first_both_later),
                        $sformatf("side 0 alone %0d, side 1 alone %0d, one side at the first edge %0d, ", first_single[0],
                                  first_single[1], first_single_at_release),
                        $sformatf("windows cut %0d and %0d, finishes cut %0d, edges asking in reset %0d, ", cut[0], cut[1],
                                  finish_cut, asked_in_reset),
                        $sformatf("reads compared in step %0d", lockstep_reads)});

    $display("windows compared: %0d on side 0, %0d on side 1, %0d excited, %0d not", compared[0], compared[1], excited,
             not_excited);
    $display("%0d grants with both pending, %0d of them from idle, %0d grants from idle, %0d times both asking from the same cycle",
             order_decisions, idle_order_decisions, idle_grants, together);
    $display("%0d windows passing a waiting side, %0d reads denied, %0d reads in step with the own correlator", passes,
             denied, lockstep_reads);
    $display("%0d releases: first grant with both asking at the first edge %0d, both later %0d, one side alone %0d and %0d",
             releases, first_both_at_release, first_both_later, first_single[0], first_single[1]);
    $display("%0d and %0d windows cut while reading, %0d in the finish cycle, %0d edges with a side asking in reset", cut[0],
             cut[1], finish_cut, asked_in_reset);

    if (errors.num() == 0) begin
      $display("PASS tb_group_share");
    end else begin
      foreach (errors[tag]) $display("FAIL %s: %0d errors", tag, errors[tag]);
      $fatal(1, "tb_group_share failed");
    end
    $finish;
  end

  initial begin
    #8ms;
    $display("FAIL timeout");
    $fatal(1, "tb_group_share timed out");
  end

endmodule
