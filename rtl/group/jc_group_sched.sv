// Half ownership, event closure and job issue of one group.
module jc_group_sched
  import jc_pkg::*;
  import jc_group_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  dfr_bus_t         dfr,            // registered deframer bus, rows unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      timeout,

  output logic             write_active,
  output logic [2:0]       write_index,    // {chain, half}

  output logic             corr_pending,   // windows wait for correlation
  input  logic             corr_free,      // registered grant of the shared correlator
  output logic             corr_take,
  output logic [2:0]       corr_index,
  input  logic             corr_finish,
  input  corr_result_t     corr_result,

  output est_job_t         job,
  output logic             job_valid,
  input  logic             job_ready,
  input  logic             job_done,

  output group_stat_t      stat
);

  // OWNERSHIP TABLE
  half_state_t  state   [HALVES];
  logic [15:0]  tag     [HALVES];        // event number, for the checks
  logic         member  [HALVES];        // belongs to the open event
  logic [2:0]   slot    [HALVES];        // event queue entry once closed
  corr_result_t result  [HALVES];

  // OPEN EVENT
  logic        open;
  logic [15:0] open_event;
  logic [1:0]  open_carrier;
  logic [15:0] remaining;
  logic        expired;
  logic        newest_valid;
  logic [15:0] newest;

  // EVENT QUEUE
  logic [15:0] queue_event   [EVENT_SLOTS];
  logic [1:0]  queue_carrier [EVENT_SLOTS];
  logic [2:0]  event_read, event_write;
  logic [3:0]  event_count;

  // CORRELATION QUEUE
  logic [2:0] ready_queue [HALVES];
  logic [2:0] ready_read, ready_write;
  logic [3:0] ready_count;
  logic       corr_busy;

  logic outstanding;

  // ARRIVAL
  logic       start, done, own, other, higher;
  logic [1:0] chain;
  logic       end_good, end_bad, freeing;
  logic       free0, free1, free_chain;
  logic [2:0] alloc;
  logic       same, newer, chain_member, carrier_match;
  logic       joining, joining_ok, opening, accept, stale, arrive_close;
  logic [15:0] event_diff;

  assign start  = dfr.start;
  assign done   = dfr.done;
  assign own    = start && dfr.hdr.chain[4:2] == 3'(GROUP);
  assign other  = start && !own;
  assign chain  = dfr.hdr.chain[1:0];

  // No group is higher than the last one.
  if (GROUP == GROUPS - 1) begin : g_last
    assign higher = 1'b0;
  end else begin : g_other
    assign higher = dfr.hdr.chain[4:2] > 3'(GROUP);
  end

  assign end_good = write_active && done && dfr.ok;
  assign end_bad  = write_active && ((done && !dfr.ok) || (start && !done));
  assign freeing  = job_done && outstanding;

  // job_done frees its halves in time for a frame in the same cycle
  assign free0 = state[{chain, 1'b0}] == HALF_FREE
              || (state[{chain, 1'b0}] == HALF_ESTIMATING && freeing);
  assign free1 = state[{chain, 1'b1}] == HALF_FREE
              || (state[{chain, 1'b1}] == HALF_ESTIMATING && freeing);
  assign free_chain = free0 || free1;
  assign alloc      = {chain, !free0};

  assign event_diff    = dfr.hdr.event_id - newest;
  assign same          = open && dfr.hdr.event_id == open_event;
  assign newer         = !newest_valid || (event_diff != 16'd0 && !event_diff[15]);
  assign chain_member  = member[{chain, 1'b0}] || member[{chain, 1'b1}];
  assign carrier_match = dfr.hdr.carrier == open_carrier;

  assign joining         = own && same;
  assign joining_ok      = joining && !chain_member && carrier_match && free_chain;
  assign opening      = own && !same && newer;
  assign accept       = joining_ok || (opening && free_chain);
  assign stale        = own && !same && !newer;
  assign arrive_close = open && ((other && (!same || higher)) || (own && !same));

  // CLOSURE
  logic writer_member, writer_stays, timeout_close, all_ready, close, nonempty, push;
  logic [HALVES-1:0] held, kept;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      held[i] = state[i] == HALF_READY || state[i] == HALF_CORRELATING
             || state[i] == HALF_WAITING;
      kept[i] = member[i] && held[i];
    end
  end

  assign writer_member = write_active && member[write_index];
  assign writer_stays  = writer_member && !end_good && !end_bad;
  assign timeout_close = expired && !writer_stays && !joining_ok;
  assign all_ready     = (kept[0] || kept[1]) && (kept[2] || kept[3])
                      && (kept[4] || kept[5]) && (kept[6] || kept[7]);
  assign close         = open && (arrive_close || all_ready || timeout_close);
  assign nonempty      = (|kept) || (writer_member && end_good);
  assign push          = close && nonempty;

  // CORRELATOR AND JOB ISSUE
  logic [HALVES-1:0] head, head_waiting;
  logic head_done, issue, job_take, drained;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      head[i]         = !member[i] && held[i] && slot[i] == event_read;
      head_waiting[i] = head[i] && state[i] == HALF_WAITING;
    end
  end

  // The grant is a register of the share unit, so a take never waits on the
  // other group's scheduler in the same cycle.
  assign corr_pending = ready_count != 4'd0;
  assign corr_take    = corr_free && !corr_busy && ready_count != 4'd0;
  assign corr_index = ready_queue[ready_read];

  assign head_done = event_count != 4'd0 && head == head_waiting;
  assign issue     = !job_valid && !outstanding && head_done;
  assign job_take  = job_valid && job_ready;

  always_comb begin
    drained = !open && event_count == 4'd0 && !job_valid && !outstanding;
    for (int i = 0; i < HALVES; i++)
      if (state[i] != HALF_FREE) drained = 1'b0;
  end

  est_job_t next_job;

  always_comb begin
    next_job          = '0;
    next_job.event_id = queue_event[event_read];
    next_job.carrier  = queue_carrier[event_read];
    for (int c = 0; c < CHAINS_PER_GROUP; c++) begin
      logic h;
      h = head_waiting[2*c+1];
      if (head_waiting[2*c] || head_waiting[2*c+1]) begin
        next_job.present[c]  = 1'b1;
        next_job.half[c]     = h;
        next_job.excite[c]   = result[2*c+h].excite;
        next_job.peak_far[c] = result[2*c+h].peak_far;
        next_job.peak_lag[c] = result[2*c+h].peak_lag;
        next_job.rho1_re[c]  = result[2*c+h].rho1_re;
        next_job.rho1_im[c]  = result[2*c+h].rho1_im;
      end
    end
  end

  // OWNERSHIP UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HALVES; i++) begin
        state[i]  <= HALF_FREE;
        member[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HALVES; i++) begin
        if (write_active && write_index == 3'(i) && end_good) state[i] <= HALF_READY;
        if (write_active && write_index == 3'(i) && end_bad)  state[i] <= HALF_FREE;
        if (freeing && state[i] == HALF_ESTIMATING)           state[i] <= HALF_FREE;
        if (corr_finish && corr_busy && state[i] == HALF_CORRELATING) state[i] <= HALF_WAITING;
        if (corr_take && corr_index == 3'(i))                 state[i] <= HALF_CORRELATING;
        if (job_take && state[i] == HALF_WAITING && !member[i] && slot[i] == event_read)
          state[i] <= HALF_ESTIMATING;

        if (close) member[i] <= 1'b0;

        if (accept && alloc == 3'(i)) begin
          state[i]  <= HALF_WRITING;
          member[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALVES; i++) begin
      if (close && member[i]) slot[i] <= event_write;
      if (corr_finish && corr_busy && state[i] == HALF_CORRELATING) result[i] <= corr_result;
      if (accept && alloc == 3'(i)) tag[i] <= dfr.hdr.event_id;
    end
  end

  // WRITE TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index  <= '0;
    end else if (start) begin
      write_active <= accept;
      write_index  <= alloc;
    end else if (done) begin
      write_active <= 1'b0;
    end
  end

  // CORRELATION QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_read  <= '0;
      ready_write <= '0;
      ready_count <= '0;
      corr_busy   <= 1'b0;
    end else begin
      if (end_good) ready_write <= ready_write + 3'd1;
      if (corr_take) ready_read <= ready_read + 3'd1;
      ready_count <= ready_count + 4'(end_good) - 4'(corr_take);

      if (corr_take) corr_busy <= 1'b1;
      else if (corr_finish) corr_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (end_good) ready_queue[ready_write] <= write_index;

  // OPEN EVENT AND TIMER
  // remaining counts down from cfg.timeout and the timeout falls due as it
  // leaves 2, so a timeout of 0 or 1 is due at once.
  logic timeout_at_once;

  assign timeout_at_once = timeout[15:1] == 15'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open         <= 1'b0;
      open_event   <= '0;
      open_carrier <= '0;
      remaining    <= '0;
      expired      <= 1'b0;
      newest_valid <= 1'b0;
      newest       <= '0;
    end else begin
      if (opening) begin
        open         <= 1'b1;
        open_event   <= dfr.hdr.event_id;
        open_carrier <= dfr.hdr.carrier;
        remaining    <= timeout;
        expired      <= timeout_at_once;
      end else begin
        if (close) open <= 1'b0;
        if (open && !expired) begin
          remaining <= remaining - 16'd1;
          expired   <= remaining == 16'd2;
        end
      end

      if (opening) begin
        newest_valid <= 1'b1;
        newest       <= dfr.hdr.event_id;
      end else if (drained) begin
        newest_valid <= 1'b0;
      end
    end
  end

  // EVENT QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (push) event_write <= event_write + 3'd1;
      if (job_take) event_read <= event_read + 3'd1;
      event_count <= event_count + 4'(push) - 4'(job_take);
    end
  end

  always_ff @(posedge clk)
    if (push) begin
      queue_event[event_write]   <= open_event;
      queue_carrier[event_write] <= open_carrier;
    end

  // JOB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      outstanding <= 1'b0;
      job         <= '0;
    end else begin
      if (issue) begin
        job_valid <= 1'b1;
        job       <= next_job;
      end else if (job_take) begin
        job_valid <= 1'b0;
      end
      outstanding <= job_take || (outstanding && !job_done);
    end
  end

  // STATUS
  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < HALVES; i++)
      free_count = free_count + 4'(state[i] == HALF_FREE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat <= '0;
    end else begin
      stat.accepted       <= accept;
      stat.drop_duplicate <= joining && chain_member;
      stat.drop_carrier   <= joining && !chain_member && !carrier_match;
      stat.drop_busy      <= (joining && !chain_member && carrier_match && !free_chain)
                          || (opening && !free_chain);
      stat.drop_stale     <= stale;
      stat.failed         <= end_bad;
      stat.closed_timeout <= close && timeout_close && !arrive_close && !all_ready;
      stat.closed_empty   <= close && !nonempty;
      stat.partial        <= issue && next_job.present != 4'b1111;
      stat.free_halves    <= free_count;
      stat.queued         <= event_count;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  function automatic logic older(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference != 16'd0 && !difference[15];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (issue) begin
        for (int i = 0; i < HALVES; i++) begin
          if (head_waiting[i])
            assert (tag[i] == next_job.event_id)
              else $error("job %0d names half %0d of event %0d", next_job.event_id, i, tag[i]);
          if (state[i] != HALF_FREE)
            assert (!older(tag[i], next_job.event_id))
              else $error("half %0d of older event %0d held at job %0d", i, tag[i], next_job.event_id);
        end
      end
      if (corr_finish) assert (corr_busy) else $error("correlator finished while idle");
      if (end_good) assert (ready_count < 4'(HALVES)) else $error("correlation queue overflow");
      if (push) assert (event_count < 4'(EVENT_SLOTS) || job_take) else $error("event queue overflow");
      if (accept) assert (state[alloc] == HALF_FREE || (state[alloc] == HALF_ESTIMATING && freeing))
        else $error("frame given half %0d in state %0d", alloc, state[alloc]);
    end
  end
`endif

endmodule
