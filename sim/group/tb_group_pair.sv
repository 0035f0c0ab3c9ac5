// Groups 2 and 6 on one shared correlator against each group with its own.
`timescale 1ns / 1ps
module tb_group_pair;
  import jc_pkg::*;
  import jc_group_pkg::*;

  localparam int LOW        = 2;
  localparam int DONE_DELAY = 600;        // estimator time per job, cycles
  localparam int FRAME_GAP  = 128;        // idle cycles after a frame in normal traffic

  logic     est_clk = 1'b0;
  logic     est_rst_n = 1'b0;
  dfr_bus_t dfr = '0;

  always #5 est_clk = !est_clk;

  // SETTINGS
  // The upper group gets other thresholds and lags, so that a setting or lag
  // taken from the wrong side changes its results.
  group_cfg_t  [1:0]      cfg;
  logic        [1:0][3:0][7:0] lag;

  initial begin
    cfg[0] = GROUP_CFG_DEFAULT;
    cfg[1] = GROUP_CFG_DEFAULT;
    cfg[1].corr.energy_min = 22'd4096;
    cfg[1].corr.peak_min   = 10'd96;
    lag[0] = {8'sd20, -8'sd5, 8'sd3, 8'sd0};
    lag[1] = {-8'sd9, 8'sd11, -8'sd2, 8'sd7};
  end

  // ESTIMATOR STAND-INS
  // Index 0 and 1 are the pair's sides, 2 and 3 the same groups alone. Each
  // side and its reference see the same read pattern.
  logic        [3:0]       job_valid, job_ready, job_done, rd_en;
  est_job_t    [3:0]       job;
  logic        [3:0][1:0]  rd_chain;
  logic        [3:0][8:0]  rd_address;
  logic        [3:0][47:0] rd_ref, rd_fb;
  group_stat_t [3:0]       stat;
  int                      busy [4];
  logic        [31:0]      read_pattern [2];

  always_ff @(posedge est_clk) begin
    for (int s = 0; s < 2; s++)
      read_pattern[s] <= est_rst_n ? {read_pattern[s][30:0], read_pattern[s][31] ^ read_pattern[s][21]
                                      ^ read_pattern[s][1] ^ read_pattern[s][0]} : 32'h1234_5679 + 32'(s);
    for (int i = 0; i < 4; i++) begin
      job_done[i] <= 1'b0;
      if (!est_rst_n) begin
        job_ready[i] <= 1'b0;
        busy[i]      <= 0;
      end else if (job_valid[i] && job_ready[i]) begin
        job_ready[i] <= 1'b0;
        busy[i]      <= DONE_DELAY;
      end else if (busy[i] == 1) begin
        job_done[i]  <= 1'b1;
        job_ready[i] <= 1'b1;
        busy[i]      <= 0;
      end else if (busy[i] > 1) begin
        busy[i] <= busy[i] - 1;
      end else begin
        job_ready[i] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_reads
    assign rd_en[i]      = read_pattern[i % 2][2:0] == 3'd0 || read_pattern[i % 2][4:2] == 3'd5;
    assign rd_chain[i]   = read_pattern[i % 2][9:8];
    assign rd_address[i] = read_pattern[i % 2][18:10];
  end

  // UNITS
  jc_group_pair #(.LOW(LOW)) pair (
    .est_clk, .est_rst_n, .dfr,
    .job(job[1:0]), .job_valid(job_valid[1:0]), .job_ready(job_ready[1:0]), .job_done(job_done[1:0]),
    .rd_en(rd_en[1:0]), .rd_chain(rd_chain[1:0]), .rd_ref_addr(rd_address[1:0]), .rd_fb_addr(rd_address[1:0]),
    .rd_ref(rd_ref[1:0]), .rd_fb(rd_fb[1:0]),
    .lag, .cfg, .stat(stat[1:0])
  );

  for (genvar s = 0; s < 2; s++) begin : g_alone
    jc_group_solo #(.GROUP(LOW + 4 * s)) solo (
      .est_clk, .est_rst_n, .dfr,
      .job(job[2 + s]), .job_valid(job_valid[2 + s]), .job_ready(job_ready[2 + s]), .job_done(job_done[2 + s]),
      .rd_en(rd_en[2 + s]), .rd_chain(rd_chain[2 + s]), .rd_ref_addr(rd_address[2 + s]),
      .rd_fb_addr(rd_address[2 + s]), .rd_ref(rd_ref[2 + s]), .rd_fb(rd_fb[2 + s]),
      .lag(lag[s]), .cfg(cfg[s]), .stat(stat[2 + s])
    );
  end

  // JOBS AND DROPS
  est_job_t jobs [4][$];
  int       drops [4];
  int       errors = 0;

  always @(posedge est_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (est_rst_n && job_valid[i] && job_ready[i]) jobs[i].push_back(job[i]);
      if (est_rst_n && (stat[i].drop_busy || stat[i].drop_stale)) drops[i]++;
    end
  end

  // FAIRNESS
  // While a side waits, the other side may start at most one window.
  logic [1:0] pending, take;
  int         overtaken [2], worst_overtaken [2], both_waiting, wait_cycles [2], worst_wait [2];

  assign pending = {pair.corr_pending[1], pair.corr_pending[0]};
  assign take    = {pair.corr_take[1], pair.corr_take[0]};

  always @(posedge est_clk) begin
    if (est_rst_n) begin
      if (pending == 2'b11 && pair.share.next_grant != '0) both_waiting++;
      for (int s = 0; s < 2; s++) begin
        if (take[s] || !pending[s]) begin
          overtaken[s]   <= 0;
          wait_cycles[s] <= 0;
        end else begin
          wait_cycles[s] <= wait_cycles[s] + 1;
          if (wait_cycles[s] + 1 > worst_wait[s]) worst_wait[s] <= wait_cycles[s] + 1;
          if (take[1 - s]) begin
            overtaken[s] <= overtaken[s] + 1;
            if (overtaken[s] + 1 > worst_overtaken[s]) worst_overtaken[s] <= overtaken[s] + 1;
            if (overtaken[s] + 1 > 1) begin
              $display("ERROR side %0d waited through %0d windows of the other side", s, overtaken[s] + 1);
              errors++;
            end
          end
        end
      end
    end
  end

  // TRAFFIC
  // The feedback is the reference delayed by the chain's lag plus a small
  // offset, with a little noise, so that most windows excite.
  logic signed [11:0] x_i [512], x_q [512], y_i [512], y_q [512];

  task automatic make_window(input int delay);
    for (int n = 0; n < 512; n++) begin
      x_i[n] = 12'($urandom_range(0, 4095));
      x_q[n] = 12'($urandom_range(0, 4095));
    end
    for (int n = 0; n < 512; n++) begin
      if (n - delay >= 0 && n - delay < 512) begin
        y_i[n] = (x_i[n - delay] >>> 1) + 12'(signed'($urandom_range(0, 15)) - 8);
        y_q[n] = (x_q[n - delay] >>> 1) + 12'(signed'($urandom_range(0, 15)) - 8);
      end else begin
        y_i[n] = 12'($urandom_range(0, 2047)) - 12'sd1024;
        y_q[n] = 12'($urandom_range(0, 2047)) - 12'sd1024;
      end
    end
  endtask

  task automatic bus_cycle(input logic start, row_valid, done, ok, input logic [4:0] chain,
                           input logic [15:0] event_id, input logic [7:0] row);
    dfr_bus_t word;
    word = '0;
    word.start        = start;
    word.row_valid    = row_valid;
    word.done         = done;
    word.ok           = ok;
    word.hdr.chain    = chain;
    word.hdr.event_id = event_id;
    word.row          = row;
    if (row_valid) begin
      word.ref_row = {x_q[2 * row + 1], x_i[2 * row + 1], x_q[2 * row], x_i[2 * row]};
      word.fb_row  = {y_q[2 * row + 1], y_i[2 * row + 1], y_q[2 * row], y_i[2 * row]};
    end
    @(posedge est_clk);
    dfr <= word;
  endtask

  task automatic frame(input int chain, input int event_id, input int gap);
    int group, side, delay;
    group = chain / 4;
    side  = group == LOW + 4 ? 1 : 0;
    delay = (group == LOW || group == LOW + 4) ? int'(signed'(lag[side][chain % 4])) + (event_id % 3) - 1 : 0;
    make_window(delay < 0 ? 0 : delay);
    bus_cycle(1'b1, 1'b0, 1'b0, 1'b0, 5'(chain), 16'(event_id), 8'd0);
    for (int r = 0; r < 256; r++) bus_cycle(1'b0, 1'b1, 1'b0, 1'b0, 5'(chain), 16'(event_id), 8'(r));
    bus_cycle(1'b0, 1'b0, 1'b1, 1'b1, 5'(chain), 16'(event_id), 8'd0);
    repeat (gap) bus_cycle(1'b0, 1'b0, 1'b0, 1'b0, 5'(chain), 16'(event_id), 8'd0);
  endtask

  task automatic event_frames(input int event_id, input int gap);
    for (int chain = 0; chain < 32; chain++) frame(chain, event_id, gap);
  endtask

  // RUN
  initial begin
    repeat (5) @(posedge est_clk);
    est_rst_n <= 1'b1;
    repeat (100) @(posedge est_clk);

    // Normal traffic, one event every 150 us
    for (int e = 0; e < 3; e++) begin
      event_frames(100 + e, FRAME_GAP);
      repeat (13824 - 32 * (258 + FRAME_GAP)) @(posedge est_clk);
    end

    // Back-to-back frames: the pair falls behind and both sides wait at once
    for (int e = 0; e < 3; e++) event_frames(200 + e, 0);
    repeat (40000) @(posedge est_clk);

    // One more normal event after the backlog has drained
    event_frames(300, FRAME_GAP);
    repeat (20000) @(posedge est_clk);

    // CHECKS
    for (int s = 0; s < 2; s++) begin
      int excite;
      excite = 0;
      if (jobs[s].size() != jobs[2 + s].size()) begin
        $display("ERROR group %0d: %0d jobs shared, %0d alone", LOW + 4 * s, jobs[s].size(), jobs[2 + s].size());
        errors++;
      end
      // The buffer half of a window depends on when halves were freed, so it
      // is left out.
      for (int k = 0; k < jobs[s].size() && k < jobs[2 + s].size(); k++) begin
        est_job_t shared, alone;
        shared      = jobs[s][k];
        alone       = jobs[2 + s][k];
        shared.half = '0;
        alone.half  = '0;
        for (int c = 0; c < 4; c++) excite += int'(shared.excite[c]);
        if (shared != alone) begin
          $display("ERROR group %0d job %0d: shared %h, alone %h", LOW + 4 * s, k, jobs[s][k], jobs[2 + s][k]);
          errors++;
        end
      end
      if (jobs[s].size() != 7 || drops[s] != 0 || drops[2 + s] != 0) begin
        $display("ERROR group %0d: %0d jobs, expected 7, drops %0d shared and %0d alone",
                 LOW + 4 * s, jobs[s].size(), drops[s], drops[2 + s]);
        errors++;
      end
      $display("group %0d: %0d jobs, %0d exciting windows, waited up to %0d cycles, overtaken up to %0d",
               LOW + 4 * s, jobs[s].size(), excite, worst_wait[s], worst_overtaken[s]);
    end
    if (both_waiting == 0) begin
      $display("ERROR both sides never waited at once");
      errors++;
    end
    $display("both sides waiting in %0d cycles", both_waiting);
    $display("%s: %0d errors", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
