// Self-checking testbench of the record collector against the record path rules, with eight wrapper models.
`timescale 1ns / 1ps
module tb_jc_collect;

  import jc_pkg::*;

  localparam int WAIT_BOUND   = 8;     // cycles from a record's valid to its take
  localparam int JOB_BOUND    = 32;    // cycles from a job's first valid to its last take
  localparam int RANDOM_CYCLES = 4000; // each random phase
  localparam int SHARE_CYCLES = 800;   // window with every stream busy

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.425 clk = !clk;

  // DUT
  est_rec_t    [GROUPS-1:0] rec_in;
  logic        [GROUPS-1:0] rec_in_valid;
  logic        [GROUPS-1:0] rec_in_ready;
  est_rec_t                 rec;
  logic                     rec_valid;
  correction_t              cor;
  logic                     cor_valid;

  jc_collect dut (.clk, .rst_n, .rec_in, .rec_in_valid, .rec_in_ready, .rec, .rec_valid, .cor,
                  .cor_valid);

  // ERROR LOG
  // Each check has its own tag, so a planted fault can be matched to the
  // check that must report it.
  int    cycle = 0;
  int    errors [string];
  string fault = "";

  function automatic void fail(string tag, string text);
    if (!errors.exists(tag)) errors[tag] = 0;
    if (errors[tag] < 5) $display("FAIL %s at cycle %0d: %s", tag, cycle, text);
    errors[tag]++;
  endfunction

  // WRAPPER MODELS
  // A wrapper offers the four records of a job in chain order. It holds
  // rec_valid until the record is taken and drives the record on its port in
  // the cycle after the take only. A tight job offers each record in the cycle
  // after the previous take, other jobs pause at random in between. Reset
  // clears the port at the first edge and drops the job in progress.
  // Planted input faults: linger (stream 3 keeps a record on its port one
  // cycle more), order (stream 5 offers chains 1 and 2 swapped), noclear
  // (every stream keeps its port through a reset) and allwindow (no record
  // without a window, so the run misses a case it must cover).
  typedef enum {RANDOM, SATURATE, DRAIN} mode_t;
  mode_t mode = RANDOM;

  est_rec_t offered [GROUPS];
  logic     offering [GROUPS];
  logic     in_job [GROUPS];
  logic     tight [GROUPS];
  logic     lingered [GROUPS];
  int       index [GROUPS];        // record of the job being offered
  int       event_number [GROUPS];
  int       countdown [GROUPS];    // cycles before the next record is offered
  int       offer_cycle [GROUPS];  // first cycle of the offered record's valid
  int       job_cycle [GROUPS];    // first cycle of the job's first valid
  logic     wait_reported [GROUPS];
  logic     job_reported [GROUPS];
  int       serial = 1;

  function automatic est_rec_t make_record(int g, int chain_index, int event_id);
    est_rec_t r;
    r = est_rec_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    if (fault == "order" && g == 5 && (chain_index == 1 || chain_index == 2))
      chain_index = 3 - chain_index;
    r.chain           = 5'(4 * g + chain_index);
    r.event_id        = 16'(event_id);
    r.flags.no_window = fault != "allwindow" && ($urandom % 4) == 0;
    r.p_diag_max      = 32'(serial);
    serial++;
    return r;
  endfunction

  function automatic int job_gap();
    case (mode)
      SATURATE: return 0;
      default: begin
        int pick = $urandom % 4;
        if (pick == 0) return 0;
        if (pick == 3) return $urandom_range(20, 150);
        return $urandom_range(1, 20);
      end
    endcase
  endfunction

  function automatic int busy_streams();
    int count = 0;
    foreach (in_job[g]) if (in_job[g]) count++;
    return count;
  endfunction

  function automatic int tight_streams();
    int count = 0;
    foreach (in_job[g]) if (in_job[g] && tight[g]) count++;
    return count;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    logic     valid;
    est_rec_t record;
    int       stream;
  } take_t;

  take_t    pipe [2];              // takes of the last two cycles
  bit       delivered [int];
  bit       lost [int];            // taken, then dropped by a reset
  bit       pending [int];         // taken, not delivered yet
  logic     [GROUPS-1:0] prev_valid = '0;
  logic     [GROUPS-1:0] prev_ready = '0;
  logic     [GROUPS-1:0] expect_ready = '0;
  int       pointer = 0;
  logic     prev_rst_n = 1'b0;
  logic     seen_output = 1'b0;
  est_rec_t prev_rec;
  int       last_event [GROUPS];
  int       last_chain [GROUPS];
  int       taken_count = 0;
  int       delivered_count = 0;
  int       lost_count = 0;
  int       corrections = 0;
  int       no_window_count = 0;
  int       worst_wait = 0;
  int       worst_job = 0;
  int       contended = 0;         // cycles with two or more valids
  int       early_grants = 0;      // grants in the first eight cycles after release
  logic     last_take [GROUPS];
  est_rec_t last_record [GROUPS];
  int       release_cycle = -10;
  logic     share_on = 1'b0;
  int       share_cycles = 0;
  int       share_takes [GROUPS];

  // CHECKS AND MODELS
  always @(posedge clk) begin
    logic [GROUPS-1:0] take;
    int                ports;
    take = rec_in_valid & rec_in_ready;

    // ready rules and the poll order
    if (!rst_n && rec_in_ready != 0)
      fail("ready-in-reset", $sformatf("rec_ready %b", rec_in_ready));
    if ($countones(rec_in_ready) > 1)
      fail("two-ready", $sformatf("rec_ready %b", rec_in_ready));
    if ((rec_in_ready & ~prev_valid) != 0)
      fail("ready-without-valid", $sformatf("rec_ready %b, rec_valid a cycle before %b", rec_in_ready, prev_valid));
    if ((rec_in_ready & prev_ready) != 0)
      fail("repeat-grant", $sformatf("rec_ready %b in two cycles", rec_in_ready));
    if (rst_n && rec_in_ready !== expect_ready)
      fail("poll-order", $sformatf("rec_ready %b, expected %b", rec_in_ready, expect_ready));
    if (rst_n && rec_in_ready != 0 && cycle <= release_cycle + GROUPS) early_grants++;

    if (!rst_n) begin
      pointer      = 0;
      expect_ready = '0;
    end else begin
      expect_ready          = '0;
      expect_ready[pointer] = rec_in_valid[pointer];
      pointer               = (pointer + 1) % GROUPS;
    end

    // ports never mixed, wrapper rule
    ports = 0;
    for (int g = 0; g < GROUPS; g++)
      if (rec_in[g] != '0) ports++;
    if (ports > 1)
      fail("ports-mixed", $sformatf("%0d record ports nonzero", ports));
    if ($countones(rec_in_valid) > 1) contended++;

    // output against the take of two cycles before
    if (!rst_n) begin
      if (rec_valid || cor_valid)
        fail("valid-in-reset", $sformatf("rec_valid %b cor_valid %b", rec_valid, cor_valid));
    end else if (pipe[1].valid) begin
      if (!rec_valid) begin
        fail("missing", $sformatf("no rec_valid two cycles after the take of stream %0d", pipe[1].stream));
      end else begin
        if (rec !== pipe[1].record)
          fail("record-data", $sformatf("stream %0d chain %0d record differs from the one taken",
                                        pipe[1].stream, pipe[1].record.chain));
        if (cor_valid !== !pipe[1].record.flags.no_window)
          fail("no-window", $sformatf("cor_valid %b for no_window %b", cor_valid, pipe[1].record.flags.no_window));
      end
    end else if (rec_valid) begin
      if (lost.exists(int'(rec.p_diag_max)))
        fail("stale", $sformatf("record %0d from before the reset", rec.p_diag_max));
      else
        fail("unexpected", $sformatf("rec_valid with no take two cycles before (chain %0d)", rec.chain));
    end else if (cor_valid) begin
      fail("no-window", "cor_valid without rec_valid");
    end

    if (rst_n && rec_valid) begin
      int id, g;
      id = int'(rec.p_diag_max);
      g  = int'(rec.chain[4:2]);
      if (delivered.exists(id))
        fail("duplicate", $sformatf("record %0d delivered again", id));
      delivered[id] = 1'b1;
      if (pending.exists(id)) pending.delete(id);
      delivered_count++;
      seen_output = 1'b1;
      if (rec.flags.no_window) no_window_count++;
      if (cor_valid) corrections++;

      // stream order: chains in order within a job, jobs in event order
      if (int'(rec.event_id) == last_event[g]) begin
        if (int'(rec.chain[1:0]) != last_chain[g] + 1)
          fail("order", $sformatf("stream %0d chain %0d after chain %0d of event %0d", g, rec.chain[1:0],
                                  last_chain[g], last_event[g]));
      end else if (int'(rec.event_id) < last_event[g] || rec.chain[1:0] != 2'd0) begin
        fail("order", $sformatf("stream %0d event %0d chain %0d after event %0d", g, rec.event_id,
                                rec.chain[1:0], last_event[g]));
      end
      last_event[g] = int'(rec.event_id);
      last_chain[g] = int'(rec.chain[1:0]);
    end

    if (rec_valid && (cor.chain != rec.chain || cor.carrier != rec.carrier || cor.held != rec.flags.held ||
                      cor.event_id != rec.event_id || cor.gain != rec.cor_gain ||
                      cor.phase != rec.cor_phase || cor.delay != rec.cor_delay))
      fail("cor-fields", $sformatf("correction fields differ from record of chain %0d", rec.chain));

    // output held between records
    if (rst_n && prev_rst_n && !rec_valid && seen_output && rec !== prev_rec)
      fail("hold", "rec changed without rec_valid");
    if (rst_n && !prev_rst_n) release_cycle = cycle;
    prev_rec   = rec;
    prev_rst_n = rst_n;

    // takes enter the delivery pipeline, a reset drops them
    pipe[1] = pipe[0];
    pipe[0] = '{valid: 1'b0, record: '0, stream: 0};
    for (int g = 0; g < GROUPS; g++)
      if (take[g]) begin
        pipe[0] = '{valid: 1'b1, record: offered[g], stream: g};
        pending[int'(offered[g].p_diag_max)] = 1'b1;
        taken_count++;
      end
    if (!rst_n) begin
      foreach (pending[id]) begin
        lost[id] = 1'b1;
        lost_count++;
      end
      pending.delete();
      pipe[0].valid = 1'b0;
      pipe[1].valid = 1'b0;
    end

    // wrapper rule on the port: the record of the last take, or zero
    for (int g = 0; g < GROUPS; g++)
      if (rec_in[g] != '0 && !(last_take[g] && rec_in[g] == last_record[g]))
        fail("wrapper-rule", $sformatf("stream %0d port nonzero outside the cycle after a take", g));

    // fairness with every stream busy
    if (mode == SATURATE && share_cycles == 0 && rec_in_valid == '1 && tight_streams() == GROUPS) share_on = 1'b1;
    if (share_on) begin
      if (rec_in_valid != '1)
        fail("share", $sformatf("rec_valid %b in the busy window", rec_in_valid));
      share_cycles++;
      for (int g = 0; g < GROUPS; g++)
        if (take[g]) share_takes[g]++;
      if (share_cycles == SHARE_CYCLES) share_on = 1'b0;
    end

    // wrapper models
    for (int g = 0; g < GROUPS; g++) begin
      last_take[g]   = take[g];
      last_record[g] = offered[g];

      if (!rst_n) begin
        if (fault != "noclear") rec_in[g] <= '0;
        offering[g]      = 1'b0;
        in_job[g]        = 1'b0;
        countdown[g]     = $urandom_range(0, 3);
        rec_in_valid[g] <= 1'b0;
        continue;
      end

      // port
      if (take[g]) begin
        rec_in[g]   <= offered[g];
        lingered[g]  = 1'b0;
      end else if (fault == "linger" && g == 3 && !lingered[g] && rec_in[g] != '0) begin
        lingered[g]  = 1'b1;
      end else begin
        rec_in[g]   <= '0;
      end

      // wait and job bounds
      if (offering[g]) begin
        if (take[g]) begin
          if (cycle - offer_cycle[g] > worst_wait) worst_wait = cycle - offer_cycle[g];
          if (cycle - offer_cycle[g] > WAIT_BOUND)
            fail("wait-bound", $sformatf("stream %0d taken %0d cycles after its valid", g, cycle - offer_cycle[g]));
        end else if (cycle - offer_cycle[g] >= WAIT_BOUND && !wait_reported[g]) begin
          fail("wait-bound", $sformatf("stream %0d not taken %0d cycles after its valid", g, WAIT_BOUND));
          wait_reported[g] = 1'b1;
        end
        if (tight[g]) begin
          if (take[g] && index[g] == 3) begin
            if (cycle - job_cycle[g] > worst_job) worst_job = cycle - job_cycle[g];
            if (cycle - job_cycle[g] > JOB_BOUND)
              fail("job-bound", $sformatf("stream %0d last record taken %0d cycles after the first valid", g,
                                          cycle - job_cycle[g]));
          end else if (cycle - job_cycle[g] >= JOB_BOUND && !job_reported[g]) begin
            fail("job-bound", $sformatf("stream %0d job not taken %0d cycles after the first valid", g, JOB_BOUND));
            job_reported[g] = 1'b1;
          end
        end
      end

      // next record
      if (take[g]) begin
        offering[g] = 1'b0;
        index[g]++;
        if (index[g] == 4) begin
          in_job[g]    = 1'b0;
          countdown[g] = job_gap();
        end else begin
          countdown[g] = tight[g] ? 0 : $urandom_range(0, 5);
        end
      end

      if (!offering[g]) begin
        if (countdown[g] > 0) begin
          countdown[g]--;
        end else if (in_job[g] || mode != DRAIN) begin
          if (!in_job[g]) begin
            in_job[g]       = 1'b1;
            index[g]        = 0;
            tight[g]        = mode == SATURATE || ($urandom % 2) == 0;
            event_number[g]++;
            job_cycle[g]    = cycle + 1;
            job_reported[g] = 1'b0;
          end
          offered[g]       = make_record(g, index[g], event_number[g]);
          offering[g]      = 1'b1;
          offer_cycle[g]   = cycle + 1;
          wait_reported[g] = 1'b0;
        end
      end
      rec_in_valid[g] <= offering[g];
    end

    prev_valid = rec_in_valid;
    prev_ready = rec_in_ready;
    cycle++;
  end

  // SEQUENCE
  // The reset changes just after an edge, as the reset synchronizer's output
  // does, so the testbench samples it at the same edges as the collector.
  task automatic set_reset(logic value);
    @(posedge clk);
    #0.1;
    rst_n = value;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "") $display("planted input fault: %s", fault);
    rec_in       = '0;
    rec_in_valid = '0;
    for (int g = 0; g < GROUPS; g++) begin
      offering[g]        = 1'b0;
      in_job[g]          = 1'b0;
      lingered[g]        = 1'b0;
      index[g]           = 0;
      event_number[g]    = 0;
      countdown[g]       = 0;
      last_event[g]      = 0;
      last_chain[g]      = 3;
      share_takes[g]     = 0;
      last_take[g]       = 1'b0;
      last_record[g]     = '0;
    end
    pipe[0] = '{valid: 1'b0, record: '0, stream: 0};
    pipe[1] = '{valid: 1'b0, record: '0, stream: 0};

    repeat (4) @(posedge clk);
    set_reset(1'b1);

    // random traffic, then a reset right after a take
    repeat (RANDOM_CYCLES) @(posedge clk);
    do @(negedge clk); while ((rec_in_valid & rec_in_ready) == 0);
    $display("cycle %0d: reset after a take", cycle);
    set_reset(1'b0);
    repeat (5) @(posedge clk);
    set_reset(1'b1);

    // random traffic, then a reset asserted between edges while a ready is high
    repeat (RANDOM_CYCLES) @(posedge clk);
    do begin
      @(posedge clk);
      #1;
    end while (rec_in_ready == 0);
    @(negedge clk);
    $display("cycle %0d: reset between edges with rec_ready %b", cycle, rec_in_ready);
    rst_n = 1'b0;
    #1;
    if (rec_in_ready != 0) fail("ready-in-reset", $sformatf("rec_ready %b just after reset", rec_in_ready));
    if (rec_valid || cor_valid) fail("valid-in-reset", "output valid just after reset");
    repeat (3) @(posedge clk);
    set_reset(1'b1);

    // every stream busy
    mode = SATURATE;
    $display("cycle %0d: every stream busy", cycle);
    for (int wait_cycles = 0; share_cycles < SHARE_CYCLES && wait_cycles < 4 * SHARE_CYCLES; wait_cycles++)
      @(posedge clk);
    if (share_cycles < SHARE_CYCLES)
      fail("share", $sformatf("every stream busy for %0d cycles only", share_cycles));
    foreach (share_takes[g])
      if (share_takes[g] < share_cycles / GROUPS - 1 || share_takes[g] > share_cycles / GROUPS + 1)
        fail("share", $sformatf("stream %0d took %0d records in %0d busy cycles", g, share_takes[g], share_cycles));

    // drain
    mode = RANDOM;
    repeat (RANDOM_CYCLES / 2) @(posedge clk);
    mode = DRAIN;
    $display("cycle %0d: drain", cycle);
    wait (rec_in_valid == '0 && busy_streams() == 0);
    repeat (4) @(posedge clk);

    // totals
    if (pending.num() != 0)
      fail("missing", $sformatf("%0d records taken and never delivered", pending.num()));
    if (delivered_count + lost_count != taken_count)
      fail("missing", $sformatf("%0d taken, %0d delivered, %0d lost in resets", taken_count, delivered_count,
                                lost_count));

    // the run must have exercised what it checks
    if (lost_count == 0 || no_window_count == 0 || corrections == 0 || contended == 0 || early_grants == 0 ||
        share_cycles != SHARE_CYCLES || worst_wait != WAIT_BOUND)
      fail("coverage", $sformatf("lost %0d, no_window %0d, corrections %0d, contended %0d, early grants %0d, busy %0d, worst wait %0d",
                                 lost_count, no_window_count, corrections, contended, early_grants, share_cycles,
                                 worst_wait));

    $display("%0d records taken, %0d delivered, %0d lost in 2 resets, %0d corrections, %0d without window",
             taken_count, delivered_count, lost_count, corrections, no_window_count);
    $display("longest wait %0d cycles, longest tight job %0d cycles, %0d contended cycles", worst_wait, worst_job,
             contended);
    $write("records per stream in %0d busy cycles:", share_cycles);
    foreach (share_takes[g]) $write(" %0d", share_takes[g]);
    $display("");

    if (errors.num() == 0) begin
      $display("PASS tb_jc_collect");
    end else begin
      foreach (errors[tag]) $display("FAIL %s: %0d errors", tag, errors[tag]);
      $fatal(1, "tb_jc_collect failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $fatal(1, "tb_jc_collect timed out");
  end

endmodule
