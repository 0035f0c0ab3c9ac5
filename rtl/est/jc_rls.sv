// RLS estimator of one group's four chains, with lag tracking and records.
module jc_rls
  import jc_pkg::*;
  import jc_est_pkg::*;
  import jc_rls_pkg::*;
#(
  parameter int    GROUP        = 0,
  parameter SEED_FILE = "rtl/est/jc_rls_seed.hex",
  parameter bit    SHARED_CORE  = 1'b0,   // core outside, on the core ports
  parameter int    PHASE_OFFSET = 0       // 0 to 6
) (
  input  logic                  est_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  est_rst_n,     // also holds the history ring
  /* verilator lint_on SYNCASYNCNET */

  input  est_job_t              job,
  input  logic                  job_valid,
  output logic                  job_ready,
  output logic                  job_done,

  output logic                  rd_en,
  output logic [1:0]            rd_chain,
  output logic [8:0]            rd_ref_addr,
  output logic [8:0]            rd_fb_addr,
  input  logic [47:0]           rd_ref,
  input  logic [47:0]           rd_fb,
  output logic [3:0][7:0]       lag,

  output logic                  cfg_req,
  output logic [4:0]            cfg_chain,
  input  logic                  cfg_ack,
  input  cfg_row_t              cfg_row,

  output est_rec_t              rec,
  output logic                  rec_valid,
  input  logic                  rec_ready,

  output logic                  ext_req_valid,
  output ext_req_t              ext_req,
  output logic [1:0]            ext_req_chain,
  input  logic                  ext_req_ack,
  input  logic                  ext_res_valid,
  input  ext_result_t           ext_res,
  input  logic [1:0]            ext_res_chain,

  input  est_cfg_t              cfg,
  output est_stat_t             stat,

  output logic [2:0]            slot_phase,
  output slot_t                 core_slot,
  output csample_t [2:0]        core_u,
  output csample_t              core_y,
  input  pstate_t               core_tail_p,
  input  taps_t                 core_tail_taps,
  input  spectrum_t             core_tail_spectrum
);

  localparam int EXPONENT_MIN = -100;
  localparam int EXPONENT_MAX = 7;
  localparam logic signed [7:0] LAG_LIMIT = 8'sd96;

  // Change of load
  localparam logic [3:0] LOAD_CONFIRM        = 4'd8;    // windows on the new load before the restart
  localparam logic [5:0] LOAD_SETTLED        = 6'd31;   // steady count before the restart of a mixed chain
  localparam logic [5:0] LOAD_CONFIRM_HOLD   = 6'd9;
  localparam logic [5:0] LOAD_RESTART_HOLD   = 6'd63;
  localparam logic signed [7:0] LOAD_RESTART_EXPONENT = 8'sd3;

  // SLOT CADENCE
  // One slot every 7 cycles, chains in turn. The core takes a slot in
  // phase 6.
  logic [2:0] phase;
  logic [1:0] turn;          // chain of the slot taken in this period's phase 6
  logic       round_end;     // phase 6 of chain 3's slot

  // A shared core serves the groups in turn, so each group starts its
  // count PHASE_OFFSET cycles late.
  localparam logic [2:0] PHASE_RESET = 3'((7 - PHASE_OFFSET) % 7);

  // A core of its own must count from phase 0, because its registered phase
  // copies read phase 0 during reset and chain 0's power-up INIT needs them.
  if (!SHARED_CORE && PHASE_OFFSET != 0) begin : own_core_offset
    $fatal(1, "jc_rls: a core of its own needs PHASE_OFFSET 0");
  end

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      phase <= PHASE_RESET;
      turn  <= '0;
    end else begin
      phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
      if (phase == 3'd6)
        turn <= turn + 2'd1;
    end

  assign round_end = phase == 3'd6 && turn == 2'd3;

  // JOB SEQUENCE
  typedef enum logic [3:0] {
    S_BOOT,      // initial state of every chain
    S_IDLE,
    S_CONFIG,    // four configuration rows, each chain decided after its row
    S_PLAN,      // last chain's decision
    S_DECIDE,    // lags and exponents of the decisions
    S_ALIGN,     // wait for chain 0's turn
    S_RESET,     // reset slots of re-acquiring chains
    S_MEASURE,   // largest diagonals after the resets
    S_RENORM,    // block exponent
    S_RUN,       // 512 update rounds
    S_SETTLE     // last updates finish, updated chains queued for extraction
  } state_t;

  state_t       state;
  /* verilator lint_off UNUSEDSIGNAL */
  est_job_t     cur_job;       // peak_far is not used, the lag is compared here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   row_index;
  logic         row_wait;
  logic signed [10:0] sample;  // n of the round, -2 and -1 prime the regressor
  logic         settle_end;    // settle round ended, the handoff is decided in phase 3
  logic         parity;        // of the running job
  logic         boot_slot;     // phase 6 of the power-up round

  assign boot_slot = state == S_BOOT && phase == 3'd6;

  // CHAIN STATE
  // lag_use and exponent reach the ports and the core, so each chain has its
  // own register. The rest is read for one chain at a time.
  logic signed [7:0]  lag_use  [4];
  logic signed [7:0]  lag_next [4];   // lag_use from S_DECIDE or the move
  logic signed [7:0]  exponent [4];
  logic signed [7:0]  exponent_step [4];    // exponent that S_DECIDE sets on a lag move or a restart
  logic               acquired [4];
  logic [5:0]         hold     [4];
  logic [1:0]         far      [4];
  logic [1:0]         moves    [4];
  logic               move_up  [4];

  // Change of load: the lag-one parts of the last exciting window, exciting
  // windows since the last change (up to 63) and the confirmation count, in
  // LUT RAM. The RAM is not reset, so a chain's counts read as zero until
  // kept_valid is set.
  logic [23:0]        load_ram [4];            // rho1_re, rho1_im, confirm, steady
  logic [23:0]        load_read;               // chain of the next row
  logic               kept_valid [4];
  logic [3:0]         mixed;                   // a change came before the load was steady
  logic [1:0]         floor_wait [4];          // hold floor due after the chain's result, 9 or 63

  // Pending lag moves, one per job parity. A move decided from a job's
  // result is made in the reset round of the next job of the same parity.
  logic [3:0]         pend_valid [2];
  logic [3:0]         pend_up    [2];

  // RUNNING JOB
  logic [3:0]         mode_run;      // window updates the chain
  logic [3:0]         mode_frozen;
  logic [3:0]         mode_none;
  logic [3:0]         do_reset;
  logic [3:0]         do_move;       // pending move made in this job's reset round
  logic [3:0]         move_dir_up;
  logic [3:0]         do_restart;    // confirmed change of load, void when the chain resets
  logic [3:0]         load_start;    // change after a steady load, void when the chain resets
  logic [3:0]         load_due;      // load decision of the chain in the cycle after its row
  logic [3:0]         restart_now, start_now;

  assign restart_now = do_restart & ~do_reset;
  assign start_now   = load_start & ~do_reset;

  // CHAIN IN WORK
  // The chain of the last configuration row or of the last extraction
  // result. Its state is copied when the row or the result is taken, and the
  // decision is made from the copy in the next cycle. A row's acknowledgement
  // comes first, and a result's correction keeps its chain apart.
  logic [1:0]         focus, pick, result_focus;
  logic               pick_load;
  logic signed [7:0]  lag_focus, peak_focus, exponent_focus;
  logic               present_focus, excite_focus, acquired_focus, move_up_focus;
  logic               due_focus, due_up_focus;
  logic [5:0]         hold_focus, steady_focus;
  logic [3:0]         confirm_focus;
  logic               kept_valid_focus, mixed_focus;
  logic [1:0]         far_focus, moves_focus;

  // Plain copies of the job's per-chain fields, indexed by chain below
  logic [3:0]        job_half, job_present, job_excite;
  logic signed [7:0] job_peak [4];

  assign job_half    = cur_job.half;
  assign job_present = cur_job.present;
  assign job_excite  = cur_job.excite;

  for (genvar c = 0; c < 4; c++) begin : g_peak
    assign job_peak[c] = cur_job.peak_lag[c];
  end

  // LOAD DISTANCE
  // Formed for the chain of the next row in two registered steps, the
  // differences and then |d rho1_re| + |d rho1_im| > 24. Rows are at least
  // two cycles apart and the first comes two cycles after the accept at the
  // earliest, so a chain's distance is ready at its row and still held in
  // the cycle after.
  logic signed [7:0] difference_re, difference_im;
  logic              load_moved;

  // A negative difference d is taken as ~d = |d| - 1, with its 1 added as
  // the sum's carry in (re) or taken off the limit (im). The limits are bit
  // tests, because a compare with a constant is otherwise built as a carry
  // chain.
  function automatic logic beyond_change(input logic signed [7:0] re, input logic signed [7:0] im);
    logic [7:0] sum;
    sum = 8'(({1'b0, re[6:0] ^ {7{re[7]}}, 1'b1} + {1'b0, im[6:0] ^ {7{im[7]}}, re[7]}) >> 1);
    return sum[7:5] != 0 || (sum[4] && sum[3] && (im[7] || sum[2:0] != 0));
  endfunction

  function automatic logic below_floor(input logic [5:0] windows);
    return windows[5:4] == 0 && (!windows[3] || windows[2:0] == 0);
  endfunction

  function automatic logic signed [7:0] difference(input logic signed [6:0] a, input logic signed [6:0] b);
    return 8'(a) - 8'(b);
  endfunction

  assign load_read = load_ram[row_index];

  always_ff @(posedge est_clk) begin
    difference_re <= difference(cur_job.rho1_re[row_index], load_read[23:17]);
    difference_im <= difference(cur_job.rho1_im[row_index], load_read[16:10]);
    load_moved    <= beyond_change(difference_re, difference_im);
  end

  logic signed [7:0] exp_turn;

  assign exp_turn = exponent[turn];

  // DIAGONAL MEASURE
  // The chain issued in a period has its state complete by the next phase 0.
  // Its largest diagonal, length and renormalization shift follow over the
  // next seven cycles, with one comparator for the three diagonals. The
  // exponent is the one the core took with the slot. Only the measures of the
  // measure and snapshot rounds are used, and no exponent changes between
  // those slots and their measure.
  /* verilator lint_off UNUSEDSIGNAL */
  pstate_t           tail_p;           // only the diagonal is used here
  taps_t             tail_taps;        // for the extraction
  spectrum_t         tail_spectrum;    // for the extraction
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [7:0] measured_exp;
  logic [35:0]       max_run;          // largest diagonal so far
  logic [35:0]       max_next;         // next diagonal to compare
  logic signed [8:0] measure_shift, measure_target, measure_clamped;

  // The renormalization shift of the chain in turn was found three periods
  // earlier, less a cycle.
  logic signed [6:0] shift_line [3];

  // The top one is found in two steps, a position within each group of four
  // bits in phase 2 and the top group in phase 3.
  logic [8:0]        group_any;
  logic [1:0]        group_place [9];

  // Written as gates, because a select of constants becomes a set or reset
  // on every flip-flop.
  function automatic logic [1:0] place_of(input logic [3:1] bits);
    return {bits[3] | bits[2], bits[3] | (!bits[2] & bits[1])};
  endfunction

  function automatic logic [5:0] top_one(input logic [8:0] any, input logic [1:0] place [9]);
    logic [5:0] position;
    position = '0;
    for (int g = 0; g < 9; g++)
      if (any[g])
        position = {4'(g), place[g]};
    return position;
  endfunction

  // Limits of the exponent as bit tests, t < -100 and t > 7
  function automatic logic below_min(input logic [8:2] t);
    return t[8] && (!t[7] || (!t[6] && !t[5] && !(t[4] && t[3] && t[2])));
  endfunction

  function automatic logic above_max(input logic [8:3] t);
    return !t[8] && t[7:3] != 0;
  endfunction

  always_ff @(posedge est_clk) begin
    // p00 and p11 in phase 6, p22 in phase 0, and the larger kept in phases
    // 0 and 1
    if (phase == 3'd6) begin
      measured_exp <= exp_turn;
      max_run      <= tail_p.p00;
      max_next     <= tail_p.p11;
    end
    if (phase == 3'd0)
      max_next <= tail_p.p22;
    if ((phase == 3'd0 || phase == 3'd1) && $signed(max_next) > $signed(max_run))
      max_run <= max_next;

    if (phase == 3'd2)
      for (int g = 0; g < 9; g++) begin
        group_any[g]   <= max_run[4*g +: 4] != 0;
        group_place[g] <= place_of(max_run[4*g+1 +: 3]);
      end

    // length less 33, 0 for lengths 0 and 33
    if (phase == 3'd3) begin
      logic [5:0] top;
      top = top_one(group_any, group_place);
      measure_shift <= (group_any == 0 || top == 6'd32) ? 9'sd0 : 9'($signed({~top[5], top[4:0]}));
    end
    if (phase == 3'd4)
      measure_target <= 9'(measured_exp) + measure_shift;
    if (phase == 3'd5) begin
      measure_clamped <= measure_target;
      if (below_min(measure_target[8:2]))
        measure_clamped <= 9'(EXPONENT_MIN);
      if (above_max(measure_target[8:3]))
        measure_clamped <= 9'(EXPONENT_MAX);
    end
    if (phase == 3'd6) begin
      shift_line[0] <= 7'(measure_clamped - 9'(measured_exp));
      for (int k = 1; k < 3; k++)
        shift_line[k] <= shift_line[k-1];
    end
  end

  // SAMPLE FETCH
  // The slot of chain `turn` is read in phase 3 and taken in phase 6. The
  // reset and renormalization rounds count as samples -2 and -1, so that
  // x(n-L) and x(n-L-1) are already held for the first update at any lag.
  logic signed [10:0] ref_index;
  logic              ref_inside;
  logic              odd_ref_d1, odd_ref_d2, odd_fb_d1, odd_fb_d2;
  csample_t          x_new, y_new;
  csample_t          hist1 [4], hist2 [4];   // x(j-1) and x(j-2), chain in turn first

  logic signed [7:0]  lag_turn;

  // The index of the period's chain is formed in phases 0 and 1, ahead of
  // the read in phase 3. An update needs 0 <= n - L - 1 <= 509, which is
  // 2 <= ref_index <= 511.
  always_ff @(posedge est_clk) begin
    if (phase == 3'd0)
      lag_turn <= lag_use[turn];
    if (phase == 3'd1)
      ref_index <= sample - 11'(lag_turn) + 11'sd1;
  end
  always_ff @(posedge est_clk)
    if (phase == 3'd2)
      ref_inside <= ref_index[10:9] == 2'b00;   // 0 to 511

  logic fetch_round;
  assign fetch_round = state == S_RESET || state == S_RENORM || state == S_RUN;

  // Decisions for the slot taken in phase 6, registered at the read
  logic read_inside;   // x(j) was read, the history moves on
  logic run_next;      // the slot runs an update

  always_ff @(posedge est_clk)
    if (phase == 3'd3) begin
      read_inside <= fetch_round && mode_run[turn] && ref_inside;
      run_next    <= state == S_RUN && mode_run[turn] && ref_index[10:9] == 2'b00 && ref_index[8:1] != 0;
    end
  // The read leaves from flops loaded in phase 2, because the group's RAMs
  // sit across the die. The addresses only count in phase 3 with rd_en.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n)
      rd_en <= 1'b0;
    else
      rd_en <= fetch_round && phase == 3'd2 && mode_run[turn];

  always_ff @(posedge est_clk)
    if (phase == 3'd2) begin
      rd_fb_addr  <= {job_half[turn], sample[8:1]};
      rd_ref_addr <= {job_half[turn], ref_index[10:9] == 2'b00 ? ref_index[8:1] : sample[8:1]};
    end

  assign rd_chain = turn;

  always_ff @(posedge est_clk) begin
    odd_fb_d1  <= sample[0];
    odd_fb_d2  <= odd_fb_d1;
    odd_ref_d1 <= ref_index[0];
    odd_ref_d2 <= odd_ref_d1;
    // A buffer sample is {q, i}.
    if (phase == 3'd5) begin
      x_new.re <= odd_ref_d2 ? rd_ref[35:24] : rd_ref[11:0];
      x_new.im <= odd_ref_d2 ? rd_ref[47:36] : rd_ref[23:12];
      y_new.re <= odd_fb_d2  ? rd_fb[35:24]  : rd_fb[11:0];
      y_new.im <= odd_fb_d2  ? rd_fb[47:36]  : rd_fb[23:12];
    end
  end

  // SLOT ISSUE
  // Regressor history moves on whenever a reference sample inside the window
  // was read.
  slot_t           slot;
  csample_t [2:0]  slot_u;
  csample_t        slot_y;
  logic            run_now;

  assign run_now   = state == S_RUN && run_next;

  always_comb begin
    slot.kind     = SLOT_HOLD;
    slot.exponent = exp_turn;
    slot.shift    = '0;
    case (state)
      S_BOOT:   slot.kind = SLOT_INIT;
      S_RESET:
        if (do_reset[turn])
          slot.kind = SLOT_INIT;
        else if (do_move[turn] && move_dir_up[turn])
          slot.kind = SLOT_LAG_UP;
        else if (do_move[turn])
          slot.kind = SLOT_LAG_DN;
      S_MEASURE:
        if (restart_now[turn])
          slot.kind = SLOT_CLEAR;
      S_RENORM: if (mode_run[turn]) begin
        slot.kind  = SLOT_RENORM;
        slot.shift = shift_line[2];
      end
      S_RUN:    if (run_now) slot.kind = SLOT_RUN;
      default: ;
    endcase
    slot_u[0] = x_new;
    slot_u[1] = hist1[0];
    slot_u[2] = hist2[0];
    slot_y = y_new;
  end

  // The history turns with the slots, so the chain in turn is always at the
  // head. It holds while the reset holds the turn, because a shared core's
  // group can be reset in phase 6.
  always_ff @(posedge est_clk)
    if (phase == 3'd6 && est_rst_n) begin
      for (int k = 0; k < 3; k++) begin
        hist1[k] <= hist1[k+1];
        hist2[k] <= hist2[k+1];
      end
      hist1[3] <= read_inside ? x_new : hist1[0];
      hist2[3] <= read_inside ? hist1[0] : hist2[0];
    end

  // RLS CORE
  assign slot_phase = phase;
  assign core_slot  = slot;
  assign core_u     = slot_u;
  assign core_y     = slot_y;

  if (SHARED_CORE) begin : g_shared
    // The shared core takes the forgetting and bound settings at the top.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] unused_settings;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_settings = {cfg.lambda_shift, cfg.p_bound_log2};
    assign tail_p        = core_tail_p;
    assign tail_taps     = core_tail_taps;
    assign tail_spectrum = core_tail_spectrum;
  end else begin : g_own
    /* verilator lint_off UNUSEDSIGNAL */
    pstate_t   unused_p;
    taps_t     unused_taps;
    spectrum_t unused_spectrum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_p        = core_tail_p;
    assign unused_taps     = core_tail_taps;
    assign unused_spectrum = core_tail_spectrum;

    jc_rls_core #(.SEED_FILE(SEED_FILE)) core (
      .clk           (est_clk),
      .phase         (phase),
      .slot          (slot),
      .u             (slot_u),
      .y             (slot_y),
      .lambda_shift  (cfg.lambda_shift),
      .p_bound_log2  (cfg.p_bound_log2),
      .tail_p        (tail_p),
      .tail_taps     (tail_taps),
      .tail_spectrum (tail_spectrum)
    );
  end

  // EXTRACTION REQUESTS
  // In phase 0 the ring's output holds the chain whose slot was taken in
  // phase 6. In the settle round each updated chain is offered to the
  // extraction queue, and the round repeats, holding every slot, until the
  // queue has taken all of them. The offer is the ring's output itself, so a
  // shared core's groups offer on the same wires. The queue picks a cycle
  // ahead and takes the offer in the cycle after, so ext_req_valid is raised
  // in phases 6 and 0 and an offer can only be taken in phase 0. It is
  // acknowledged from registers in phase 1, with ext_req_valid already low
  // and ext_chain still the chain offered. No chain is offered while the
  // last job's results or records are out, so every result that comes
  // belongs to the finished job.
  logic [3:0] ext_pending;       // updated, not queued yet
  logic [3:0] done_waiting;      // finished job's updated chains without a result
  logic [1:0] ext_chain;         // chain offered
  logic       rec_due;           // finished job's records not all taken
  logic       done_free;

  assign done_free = !rec_due;

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      ext_req_valid <= 1'b0;
      ext_pending   <= '0;
      ext_chain     <= '0;
    end else begin
      if (phase == 3'd5 || phase == 3'd6) begin
        ext_req_valid <= state == S_SETTLE && ext_pending[turn] && done_free;
        ext_chain     <= turn;
      end else
        ext_req_valid <= 1'b0;
      if (state == S_RUN && round_end && sample == 11'sd511)
        ext_pending <= mode_run;
      if (ext_req_ack)
        ext_pending[ext_chain] <= 1'b0;
    end

  assign ext_req_chain = ext_chain;

  // The extraction reads round(h, 4) only, so bits 2:0 are not offered. In
  // phase 0, where an offer is taken, lag_turn still holds the lag of the
  // chain at the ring output.
  always_comb begin
    ext_req.taps     = tail_taps;
    ext_req.spectrum = tail_spectrum;
    ext_req.lag      = lag_turn;
    {ext_req.taps.h0r[2:0], ext_req.taps.h0i[2:0], ext_req.taps.h1r[2:0],
     ext_req.taps.h1i[2:0], ext_req.taps.h2r[2:0], ext_req.taps.h2i[2:0]} = '0;
  end

  // SEQUENCE
  function automatic logic signed [15:0] sat16(input logic signed [15:0] target,
                                                input logic signed [15:0] estimate);
    logic signed [16:0] d;
    d = 17'(target) - 17'(estimate);
    if (d[16] == d[15])
      return d[15:0];
    return d[16] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // |f| > 4 move_threshold, f in Q1.12 and the threshold in 2^-10 sample
  function automatic logic fraction_beyond(input logic signed [12:0] f, input logic [9:0] threshold);
    logic signed [13:0] limit;
    limit = $signed({2'b00, threshold, 2'b00});
    return 14'(f) > limit || 14'(f) + limit < 0;
  endfunction

  function automatic logic signed [7:0] limit_lag(input logic signed [7:0] value);
    if (value > LAG_LIMIT)
      return LAG_LIMIT;
    if (value < -LAG_LIMIT)
      return -LAG_LIMIT;
    return value;
  endfunction

  // The job ends after the settle round, in phase 3 of the next round, once
  // every updated chain is queued and the last job's records are out. Its
  // results, lag decisions and records then run beside the next job.
  logic handoff;

  assign handoff = state == S_SETTLE && settle_end && phase == 3'd3 && turn == 2'd0
                && ext_pending == 0 && done_free;

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      state      <= S_BOOT;
      row_index  <= '0;
      row_wait   <= 1'b0;
      sample     <= '0;
      settle_end <= 1'b0;
      parity     <= 1'b0;
      cur_job    <= '0;
      job_ready  <= 1'b0;
    end else
      case (state)
        S_BOOT:
          if (round_end) begin
            state     <= S_IDLE;
            job_ready <= 1'b1;
          end

        S_IDLE:
          if (job_valid) begin
            cur_job   <= job;
            job_ready <= 1'b0;
            row_index <= '0;
            row_wait  <= 1'b0;
            parity    <= !parity;
            state     <= S_CONFIG;
          end

        S_CONFIG:
          if (!row_wait)
            row_wait <= 1'b1;
          else if (cfg_ack) begin
            row_wait  <= 1'b0;
            row_index <= row_index + 2'd1;
            if (row_index == 2'd3)
              state <= S_PLAN;
          end

        S_PLAN:
          state <= S_DECIDE;

        S_DECIDE:
          state <= S_ALIGN;

        S_ALIGN:
          if (round_end) begin
            sample <= -11'sd2;
            state  <= S_RESET;
          end

        S_RESET:
          if (round_end) begin
            sample <= sample + 11'sd1;
            state  <= S_MEASURE;
          end

        S_MEASURE:
          if (round_end)
            state <= S_RENORM;

        S_RENORM:
          if (round_end) begin
            sample <= sample + 11'sd1;
            state  <= S_RUN;
          end

        S_RUN:
          if (round_end) begin
            sample <= sample + 11'sd1;
            if (sample == 11'sd511) begin
              settle_end <= 1'b0;
              state      <= S_SETTLE;
            end
          end

        S_SETTLE:
          if (round_end)
            settle_end <= 1'b1;
          else if (handoff) begin
            state     <= S_IDLE;
            job_ready <= 1'b1;
          end else if (phase == 3'd3 && turn == 2'd0)
            settle_end <= 1'b0;

        default: begin
          state     <= S_IDLE;
          job_ready <= 1'b1;
        end
      endcase

  // JOB HANDSHAKE
  // job_ready follows S_IDLE above. job_done is set in phase 5 for the last
  // round's phase 6, because both go straight into the group's scheduler
  // across the die. Neither the state nor the sample moves between phase 5
  // and phase 6.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n)
      job_done <= 1'b0;
    else
      job_done <= state == S_RUN && phase == 3'd5 && turn == 2'd3 && sample == 11'sd511;

  assign cfg_req   = state == S_CONFIG && !row_wait;
  assign cfg_chain = 5'(GROUP * 4) + 5'(row_index);

  // FINISHED JOB
  // Everything its records and results read that the running job changes
  // is copied at the handoff. The targets and the record's exponent, lag,
  // skip count and largest diagonal are kept in two banks by job parity
  // instead.
  logic [3:0]        done_run, done_frozen, done_none, done_reset, done_moved, done_held;
  logic [3:0]        done_mixed;
  logic [3:0]        done_due;           // fitted while a move was due, counts no move
  logic [3:0]        deferred;           // reset or move decided while the chain's result was out
  logic              done_parity;
  logic [15:0]       done_event;
  logic [1:0]        done_carrier;
  logic [9:0]        done_threshold;
  logic [1:0]        done_move_windows;

  // TARGETS
  // Each row's targets are kept for the corrections of its job, and its
  // enable and base lag for the decision in the next cycle.
  logic [2:0]        target_low_ram [8];   // bits 47:3 in the job RAM
  logic [47:0]       target_write;
  logic [47:0]       target_focus;        // in the cycle after the result
  logic              row_taken;
  logic              row_enable;
  logic signed [7:0] row_base;
  logic [6:0]        row_rho1_re, row_rho1_im;

  assign target_write = {cfg_row.gain_target, cfg_row.phase_target, cfg_row.delay_target};

  always_ff @(posedge est_clk)
    if (state == S_CONFIG && row_wait && cfg_ack)
      target_low_ram[{parity, row_index}] <= target_write[2:0];

  always_ff @(posedge est_clk) begin
    if (state == S_CONFIG && row_wait && cfg_ack) begin
      row_enable  <= cfg_row.enable;
      row_base    <= cfg_row.base_lag;
      row_rho1_re <= cur_job.rho1_re[row_index];
      row_rho1_im <= cur_job.rho1_im[row_index];
    end
  end

  // ACQUISITION DECISION
  // Frozen and missing windows leave the counters alone. A chain that has
  // not acquired, or whose peak stayed far for reacq_windows windows, is
  // reset at the correlator's peak. The peak is compared with the lag that
  // this job's reset round leaves, after its pending move.
  logic              decide_present, decide_excite, decide_run, decide_reset, decide_far;
  logic signed [8:0] decide_gap;
  logic signed [7:0] decide_lag, decide_limited, lag_moved_to;

  always_comb begin
    lag_moved_to   = due_focus ? lag_focus + (due_up_focus ? 8'sd1 : -8'sd1) : lag_focus;
    decide_present = present_focus && row_enable;
    decide_excite  = excite_focus;
    decide_run     = decide_present && decide_excite;
    decide_gap     = 9'(peak_focus) - 9'(lag_moved_to);
    decide_far     = !(decide_gap[8:1] == 0 || decide_gap == '1);   // not -1, 0 or 1
    decide_reset   = decide_run && (!acquired_focus || (decide_far && far_focus + 2'd1 >= cfg.reacq_windows));
    // Before the chain acquires, a window that runs resets it at its peak
    // and any other takes the base lag, so one limiter serves both.
    decide_limited = limit_lag((!acquired_focus && !decide_run) ? row_base : peak_focus);
    decide_lag     = (decide_reset || !acquired_focus) ? decide_limited : lag_moved_to;
  end

  // RESULT OF THE EXTRACTION
  // A result waits in its register while a configuration row is taken, then
  // decides the lag move and the hold, and the correction follows from the
  // stored estimate in the cycle after. A row decided before the result of
  // its chain reads no register that the result writes, except the hold and
  // the waiting flag, which it reads directly. A void result keeps the last
  // estimate. The register is cleared in the power-up round, where it gives
  // the zeros that clear the estimates.
  logic        result_full, result_start, result_taken, result_move, result_counts, correction_due;
  logic        result_mixed;    // result of a mixed chain that is held
  logic        settled_focus;   // hold of the result's chain was zero
  logic        result_free;     // no row, result or correction decided in this cycle
  logic        row_ack;
  logic [1:0]  result_chain;
  ext_result_t result;

  assign row_ack      = state == S_CONFIG && row_wait && cfg_ack;
  // A result never starts in the cycle after a row, so none is taken while
  // that row's chain makes its load decision. The conditions are registered
  // as one flag to keep them off the pick of the chain in work.
  assign result_start = result_full && !row_ack && result_free;

  always_ff @(posedge est_clk)
    if (state == S_BOOT)
      result <= '0;
    else if (ext_res_valid) begin
      result       <= ext_res;
      result_chain <= ext_res_chain;
    end

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      row_taken      <= 1'b0;
      result_full    <= 1'b0;
      result_taken   <= 1'b0;
      correction_due <= 1'b0;
      result_free    <= 1'b1;
    end else begin
      row_taken      <= row_ack;
      result_free    <= !row_ack && !result_start && !(result_taken && hold_focus == 0);
      result_full    <= ext_res_valid || (result_full && !result_start);
      result_taken   <= result_start;
      correction_due <= result_taken && hold_focus == 0 && !result_mixed;
    end

  // A window fitted while a move was due counts no move, nor does a held
  // one, nor one whose chain was reset or moved by the running job after it.
  // A fit that is still settling after a move can overshoot the threshold
  // and move straight back.
  assign result_counts = !done_due[result_focus] && !deferred[result_focus] && settled_focus;
  assign result_move   = result_counts && result.valid && fraction_beyond(result.fraction, done_threshold);

  // A mixed chain releases a valid result with a(f) < 384 only, because the
  // extraction's error on a mixture of loads grows with the fraction. The
  // bits below 7 do not decide it.
  function automatic logic fraction_mixed(input logic [12:7] f);
    logic [11:7] size;
    size = f[11:7] ^ {5{f[12]}};
    return size[11:9] != 0 || (size[8] && size[7]);
  endfunction

  assign result_mixed = done_mixed[result_focus] && (!result.valid || fraction_mixed(result.fraction[12:7]));

  // ESTIMATES AND CORRECTIONS
  // Both are cleared in the power-up round, one chain a slot.
  logic [47:0] estimate_ram   [4];
  (* ram_style = "block", no_rw_check *)
  logic [47:12] correction_ram [4];
  logic [11:0]  correction_low_ram [4];
  logic [47:0] estimate_read, correction_write;
  logic [1:0]  estimate_address, record_chain;
  logic [1:0]  rec_index;
  logic        rec_active;

  assign record_chain     = rec_index;
  assign estimate_address = rec_active ? record_chain : result_focus;
  assign estimate_read    = estimate_ram[estimate_address];

  always_ff @(posedge est_clk)
    if (boot_slot || (result_taken && result.valid))
      estimate_ram[boot_slot ? turn : result_focus] <= {result.gain, result.phase, result.delay};

  always_comb begin
    correction_write[47:32] = sat16(target_focus[47:32], estimate_read[47:32]);
    correction_write[31:16] = target_focus[31:16] - estimate_read[31:16];
    correction_write[15:0]  = sat16(target_focus[15:0], estimate_read[15:0]);
    if (state == S_BOOT)
      correction_write = '0;
  end

  always_ff @(posedge est_clk)
    if (boot_slot || correction_due) begin
      correction_ram[boot_slot ? turn : result_focus]     <= correction_write[47:12];
      correction_low_ram[boot_slot ? turn : result_focus] <= correction_write[11:0];
    end

  assign pick      = row_ack ? row_index : result_chain;
  assign pick_load = row_ack || result_start;

  always_ff @(posedge est_clk)
    if (result_start) begin
      result_focus  <= result_chain;
      settled_focus <= hold[pick] == 0;
    end

  always_ff @(posedge est_clk)
    if (pick_load) begin
      lag_focus      <= lag_use[pick];
      peak_focus     <= job_peak[pick];
      present_focus  <= job_present[pick];
      excite_focus   <= job_excite[pick];
      acquired_focus <= acquired[pick];
      hold_focus     <= hold[pick];
      exponent_focus <= exponent[pick];
      far_focus      <= far[pick];
      moves_focus    <= moves[pick];
      move_up_focus  <= move_up[pick];
      due_focus      <= pend_valid[parity][pick];
      due_up_focus   <= pend_up[parity][pick];
    end

  // load state of the row's chain
  always_ff @(posedge est_clk)
    if (row_ack) begin
      kept_valid_focus <= kept_valid[row_index];
      mixed_focus      <= mixed[row_index];
      confirm_focus    <= kept_valid[row_index] ? load_read[9:6] : '0;
      steady_focus     <= kept_valid[row_index] ? load_read[5:0] : '0;
    end

  // CHAIN STATE UPDATES
  // Every per-chain register takes one shared write value, so a chain only
  // adds its enable. A row and a result are never decided in the same cycle.
  logic signed [7:0] exponent_write;
  logic [5:0]        result_hold, hold_windows_raised;
  logic [1:0]        far_write, moves_write, moves_count;
  logic              move_direction, move_done, move_inside;
  logic [3:0]        at_focus, at_result, at_turn;

  // The exponent after a move, min(E + 9, 7), or after a restart, max(E, 3),
  // is formed at the chain's row and written in S_DECIDE, and no exponent
  // changes in between. The pending move picks the move's value, as a chain
  // that moves does not restart in the same job.
  logic signed [7:0] exponent_moved, exponent_raised;

  always_comb begin
    exponent_moved  = (!exponent_focus[7] || &exponent_focus) ? 8'(EXPONENT_MAX) : exponent_focus + 8'sd9;
    exponent_raised = exponent_focus;
    if (exponent_focus[7] || (exponent_focus[6:2] == 0 && exponent_focus[1:0] != 2'b11))
      exponent_raised = LOAD_RESTART_EXPONENT;
  end

  always_ff @(posedge est_clk)
    for (int c = 0; c < 4; c++)
      if (row_taken && at_focus[c])
        exponent_step[c] <= due_focus ? exponent_moved : exponent_raised;

  always_ff @(posedge est_clk)
    hold_windows_raised <= below_floor(cfg.hold_windows) ? LOAD_CONFIRM_HOLD : cfg.hold_windows;

  // A result's hold counts down, or takes hold_windows after a deferred
  // reset or move, and is then raised to a deferred floor of the load rule.
  always_comb begin
    logic [5:0] base;
    base = deferred[result_focus] ? cfg.hold_windows : (hold_focus == 0) ? 6'd0 : hold_focus - 6'd1;
    result_hold = base;
    if (floor_wait[result_focus][1])
      result_hold = LOAD_RESTART_HOLD;
    else if (floor_wait[result_focus][0] && below_floor(base))
      result_hold = LOAD_CONFIRM_HOLD;
  end

  assign exponent_write = state == S_RENORM ? exp_turn + 8'(shift_line[2]) : 8'(cfg.p_init_log2) + 8'sd2;
  assign far_write      = (decide_far && !decide_reset) ? far_focus + 2'd1 : 2'd0;

  // A move counts up while f keeps its sign and is decided at move_windows.
  // A move that would take the lag beyond its limit counts as none.
  always_comb begin
    logic [2:0] count;
    move_direction = !result.fraction[12];
    count          = (moves_focus != 0 && move_up_focus == move_direction) ? 3'(moves_focus) + 3'd1 : 3'd1;
    move_done      = count >= 3'(done_move_windows);
    moves_count    = 2'(count);
    move_inside    = move_direction ? lag_focus < LAG_LIMIT : lag_focus > -LAG_LIMIT;
  end
  assign moves_write = (result_taken && result_move && !move_done) ? moves_count : 2'd0;

  // Change of load of the chain in work. The restart and the start of a
  // confirmation are decided in the cycle after its row, and its counts
  // follow in the cycle after that, with the same focus and load_moved.
  logic       restart_decided, start_decided;
  logic       reset_due, move_due, restart_due, start_due, load_changed, mixed_write;
  logic [3:0] confirm_write;
  logic [5:0] steady_write;

  assign restart_decided = decide_run && !(kept_valid_focus && load_moved)
                        && (confirm_focus == LOAD_CONFIRM || (mixed_focus && steady_focus == LOAD_SETTLED));
  assign start_decided   = decide_run && kept_valid_focus && load_moved && steady_focus[5];

  always_comb begin
    reset_due    = do_reset[focus];
    move_due     = do_move[focus];
    restart_due  = restart_now[focus];
    start_due    = start_now[focus];
    load_changed = !reset_due && kept_valid_focus && load_moved;

    if (reset_due || restart_due)
      confirm_write = '0;
    else if (load_changed)
      confirm_write = start_due ? 4'd1 : 4'd0;
    else if (confirm_focus != 0)
      confirm_write = confirm_focus + 4'd1;
    else
      confirm_write = confirm_focus;

    mixed_write = !reset_due && !restart_due && (load_changed ? !start_due : mixed_focus);

    if (load_changed)
      steady_write = '0;
    else if (reset_due)
      steady_write = 6'd1;
    else if (steady_focus != '1)
      steady_write = steady_focus + 6'd1;
    else
      steady_write = steady_focus;
  end

  always_ff @(posedge est_clk)
    if (load_due != 0 && mode_run[focus])
      load_ram[focus] <= {row_rho1_re, row_rho1_im, confirm_write, steady_write};

  // Hold of the running job's decisions, written with the counts. A reset or
  // a move loads hold_windows and a change of load raises the hold to a
  // floor of 9 or 63. A chain whose result of the finished job is still out
  // takes it after that result instead. Until the handoff that result is the
  // only reader of the hold, and the settings hold from the accept, so the
  // cycle of the write does not show.
  logic [5:0] hold_now, hold_row, hold_write;
  logic       hold_row_due;

  always_comb begin
    hold_now = hold[focus];
    if (restart_due)
      hold_row = LOAD_RESTART_HOLD;
    else if (reset_due || move_due)
      hold_row = start_due ? hold_windows_raised : cfg.hold_windows;
    else
      hold_row = below_floor(hold_now) ? LOAD_CONFIRM_HOLD : hold_now;
    hold_row_due = !done_waiting[focus] && (reset_due || move_due || restart_due || start_due);

    if (state == S_BOOT && round_end)
      hold_write = cfg.hold_windows;
    else if (load_due != 0)
      hold_write = hold_row;
    else
      hold_write = result_hold;
  end

  always_comb
    for (int c = 0; c < 4; c++) begin
      at_focus[c]  = focus == 2'(c);
      at_result[c] = result_focus == 2'(c);
      at_turn[c]   = turn == 2'(c);
    end

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      focus       <= '0;
      mode_run    <= '0;
      mode_frozen <= '0;
      mode_none   <= '0;
      do_reset    <= '0;
      do_move     <= '0;
      move_dir_up <= '0;
      do_restart  <= '0;
      load_start  <= '0;
      load_due    <= '0;
      deferred    <= '0;
      mixed       <= '0;
      for (int k = 0; k < 2; k++) begin
        pend_valid[k] <= '0;
        pend_up[k]    <= '0;
      end
      for (int c = 0; c < 4; c++) begin
        lag_use[c]  <= '0;
        lag_next[c] <= '0;
        exponent[c] <= '0;
        acquired[c] <= 1'b0;
        hold[c]     <= '0;
        far[c]      <= '0;
        moves[c]    <= '0;
        move_up[c]  <= 1'b0;
        kept_valid[c] <= 1'b0;
        floor_wait[c] <= '0;
      end
    end else begin
      if (pick_load)
        focus <= pick;

      for (int c = 0; c < 4; c++) begin
        logic row_here, result_here;
        row_here    = row_taken && at_focus[c];
        result_here = result_taken && at_result[c];

        // decision of the chain whose row came in the last cycle
        if (row_here) begin
          mode_run[c]    <= decide_run;
          mode_frozen[c] <= decide_present && !decide_excite;
          mode_none[c]   <= !decide_present;
          do_reset[c]    <= decide_reset;
          do_move[c]     <= due_focus && !decide_reset;
          move_dir_up[c] <= due_up_focus;
          lag_next[c]    <= decide_lag;
          pend_valid[parity][c] <= 1'b0;
        end
        if (row_here && decide_reset) begin
          acquired[c]            <= 1'b1;
          pend_valid[!parity][c] <= 1'b0;
        end
        if (row_here && (decide_reset || due_focus))
          deferred[c] <= done_waiting[c];
        if (row_here && decide_run)
          far[c] <= far_write;

        // A confirmation that reaches its count restarts the chain unless
        // this window is another change or the chain resets.
        if (row_here) begin
          do_restart[c] <= restart_decided;
          load_start[c] <= start_decided;
        end
        load_due[c] <= row_here;

        // counts of the chain whose row was decided in the last cycle
        if (load_due[c] && mode_run[c]) begin
          kept_valid[c] <= 1'b1;
          mixed[c]      <= mixed_write;

          // The floor waits for the chain's result when that is still out.
          if (done_waiting[c])
            floor_wait[c] <= {restart_due, start_due};
        end

        // lag move and hold of the chain whose result came in the last cycle
        if (result_here && result_move && move_done && move_inside) begin
          pend_valid[done_parity][c] <= 1'b1;
          pend_up[done_parity][c]    <= move_direction;
        end
        if ((row_here && decide_reset) || (result_here && result_move))
          move_up[c] <= result_taken && move_direction;
        if ((row_here && decide_reset) || (result_here && !deferred[c]))
          moves[c] <= moves_write;
        if (result_here) begin
          deferred[c]   <= 1'b0;
          floor_wait[c] <= '0;
        end

        // The decisions reach the hold's enable from registers only. A load
        // decision and a result are never written in the same cycle.
        if ((state == S_BOOT && round_end) || (load_due[c] && hold_row_due)
            || (result_here && (hold_focus != 0 || deferred[c] || floor_wait[c] != 0)))
          hold[c] <= hold_write;

        // power-up, reset, lag move and renormalization
        if ((state == S_BOOT && round_end) || (state == S_DECIDE && do_reset[c])
            || (state == S_RENORM && phase == 3'd6 && mode_run[c] && at_turn[c]))
          exponent[c] <= exponent_write;
        else if (state == S_DECIDE && (do_move[c] || restart_now[c]))
          exponent[c] <= exponent_step[c];

        if (state == S_DECIDE)
          lag_use[c] <= lag_next[c];
      end
    end

  always_comb
    for (int c = 0; c < 4; c++)
      lag[c] = lag_use[c];

  // RECORD FIELDS
  // Skipped updates of each chain, with the chain in turn at the head in
  // the reset and update rounds
  logic [9:0] skip_line [4];
  logic [9:0] skip_count;
  logic       skip_step;

  assign skip_step  = phase == 3'd6 && (state == S_RESET || state == S_RUN);
  assign skip_count = skip_line[0] + 10'(state == S_RUN && mode_run[turn] && !run_next);

  always_ff @(posedge est_clk)
    if (skip_step) begin
      for (int k = 0; k < 3; k++)
        skip_line[k] <= skip_line[k+1];
      skip_line[3] <= state == S_RESET ? 10'd0 : skip_count;
    end

  // Exponent, lag and skip count of every chain are written in every update
  // round, into the bank of the job's parity. The last round's are the
  // record's, as neither the exponent nor the lag changes after the
  // renormalization.
  logic [25:0] window_write;        // exponent, lag, skip count

  assign window_write = {exp_turn, lag_turn, skip_count};

  // HANDOFF
  // The held flag of a chain that does not update is set here, after every
  // result of the job before. An updated chain's is set by its result.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      done_run     <= '0;
      done_frozen  <= '0;
      done_none    <= '0;
      done_reset   <= '0;
      done_moved   <= '0;
      done_held    <= '0;
      done_mixed   <= '0;
      done_due     <= '0;
      done_waiting <= '0;
      done_parity  <= 1'b0;
    end else begin
      if (handoff) begin
        done_run     <= mode_run;
        done_frozen  <= mode_frozen;
        done_none    <= mode_none;
        done_reset   <= do_reset;
        done_moved   <= do_move;
        done_mixed   <= mixed;
        done_due     <= pend_valid[!parity];
        done_waiting <= mode_run;
        done_parity  <= parity;
        for (int c = 0; c < 4; c++)
          done_held[c] <= !mode_run[c] && hold[c] != 0;
      end
      for (int c = 0; c < 4; c++)
        if (result_taken && at_result[c]) begin
          done_held[c]    <= hold_focus != 0 || result_mixed;
          done_waiting[c] <= 1'b0;
        end
    end

  always_ff @(posedge est_clk)
    if (handoff) begin
      done_event        <= cur_job.event_id;
      done_carrier      <= cur_job.carrier;
      done_threshold    <= cfg.move_threshold;
      done_move_windows <= cfg.move_windows;
    end

  // RECORDS
  // The four records of the finished job follow its last result and
  // correction, chains in order.
  logic [47:12] correction_read;
  logic [1:0]  record_next;
  logic        parity_next;
  est_rec_t    record;
  logic        record_taken;

  assign record_next = handoff ? 2'd0 : rec_index + 2'(record_taken);
  assign parity_next = handoff ? parity : done_parity;

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      rec_due    <= 1'b0;
      rec_active <= 1'b0;
      rec_index  <= '0;
    end else begin
      if (handoff) begin
        rec_due   <= 1'b1;
        rec_index <= '0;
      end
      if (rec_due && !rec_active && done_waiting == 0 && !result_full && !result_taken && !correction_due)
        rec_active <= 1'b1;
      if (record_taken) begin
        rec_index <= rec_index + 2'd1;
        if (rec_index == 2'd3) begin
          rec_active <= 1'b0;
          rec_due    <= 1'b0;
        end
      end
    end

  // JOB RAM
  // The targets (bits 47:3), the record's exponent, lag and skip count, and
  // the largest diagonals of the settle round share three block RAMs, each
  // field in its own 9-bit lanes, in the bank of the job's parity. The fields
  // are written in different states, so one write port serves them all. A
  // diagonal is written in phase 2 of the next chain's period.
  (* ram_style = "block", no_rw_check *)
  logic [107:0] job_ram [8];
  logic [107:0] job_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [107:0] job_read;            // the lanes' spare bits are not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]  job_lanes;
  logic [1:0]   job_chain;
  logic [2:0]   job_read_address;

  assign job_write = {target_write[47:3], 4'd0, max_run[35:4], 1'b0, window_write};
  assign job_lanes = {{5{row_ack}}, {4{phase == 3'd2 && state == S_SETTLE}}, {3{phase == 3'd6 && state == S_RUN}}};
  assign job_chain = state == S_CONFIG ? row_index : turn - 2'(state == S_SETTLE);

  // The write is registered once more, because the sites left for these
  // block RAMs can lie far from the wrapper. The last write before a read,
  // a diagonal written in the cycle before the handoff, still lands before
  // the first record is read.
  logic [107:0] job_write_q;
  logic [11:0]  job_lanes_q;
  logic [2:0]   job_address_q;

  always_ff @(posedge est_clk) begin
    job_write_q   <= job_write;
    job_lanes_q   <= job_lanes;
    job_address_q <= {parity, job_chain};
  end

  always_ff @(posedge est_clk)
    for (int lane = 0; lane < 12; lane++)
      if (job_lanes_q[lane])
        job_ram[job_address_q][9*lane +: 9] <= job_write_q[9*lane +: 9];

  // Both block RAMs are read a cycle ahead of a record. The target is read
  // while a result waits, and registered once more to keep the block RAM's
  // output delay off the correction's carry chain. Every write goes to the
  // running job's bank, and no result waits while the records are out, so
  // no read meets a write of its entry.
  logic [47:3] target_read;

  assign job_read_address = result_full ? {done_parity, result_chain} : {parity_next, record_next};

  always_ff @(posedge est_clk) begin
    job_read        <= job_ram[job_read_address];
    correction_read <= correction_ram[record_next];
    target_read     <= job_read[107:63];
  end

  assign target_focus = {target_read, target_low_ram[{done_parity, result_focus}]};

  always_comb begin
    record = '0;
    record.chain           = 5'(GROUP * 4) + 5'(record_chain);
    record.carrier         = done_carrier;
    record.event_id        = done_event;
    record.flags.updated   = done_run[record_chain];
    record.flags.frozen    = done_frozen[record_chain];
    record.flags.no_window = done_none[record_chain];
    record.flags.reacq     = done_reset[record_chain];
    record.flags.lag_moved = done_moved[record_chain];
    record.flags.held      = done_held[record_chain];
    {record.gain, record.phase, record.delay}             = estimate_read;
    {record.cor_gain, record.cor_phase, record.cor_delay} = {correction_read, correction_low_ram[record_chain]};
    {record.p_exp, record.lag} = job_read[25:10];
    record.skipped         = 16'(job_read[9:0]);
    record.p_diag_max      = job_read[58:27];
  end

  assign rec_valid    = rec_active;
  assign record_taken = rec_valid && rec_ready;

  // The collector ORs the eight groups' ports, so rec is zero except in the
  // cycle after a take. The clear is the flip-flops' synchronous reset and
  // needs no logic, and there is no asynchronous reset because a slice has
  // only one. rec_ready is low in reset, so the first edge in reset clears it.
  always_ff @(posedge est_clk)
    if (record_taken)
      rec <= record;
    else
      rec <= '0;

  // STATUS
  // Both pulses come in the reset round that makes the reset or the move.
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n)
      stat <= '0;
    else begin
      stat.reacq    <= state == S_RESET && round_end && do_reset != 0;
      stat.lag_move <= state == S_RESET && round_end && do_move != 0;
    end

`ifndef SYNTHESIS
  // CHECKS
  // Each registered port must equal the state it was formed ahead of. The
  // checks start after the first reset, past the random power-up values.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge est_clk)
    if (!est_rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge est_clk)
    if (est_rst_n && reset_seen) begin
      if (rd_en != (fetch_round && phase == 3'd3 && mode_run[turn]))
        $error("rd_en %0b in phase %0d of chain %0d", rd_en, phase, turn);
      if (rd_en && rd_fb_addr != {job_half[turn], sample[8:1]})
        $error("rd_fb_addr %0h at sample %0d of chain %0d", rd_fb_addr, sample, turn);
      if (rd_en && rd_ref_addr != {job_half[turn], ref_inside ? ref_index[8:1] : sample[8:1]})
        $error("rd_ref_addr %0h at sample %0d of chain %0d", rd_ref_addr, sample, turn);
      if (job_ready != (state == S_IDLE))
        $error("job_ready %0b in state %0d", job_ready, state);
      if (job_done != (state == S_RUN && round_end && sample == 11'sd511))
        $error("job_done %0b in state %0d, phase %0d, sample %0d", job_done, state, phase, sample);
      // A result belongs to a chain of the finished job that waits for it,
      // and one register holds it while the rows are in work.
      if (ext_res_valid && !done_waiting[ext_res_chain])
        $error("extraction result for chain %0d, which waits for none", ext_res_chain);
      if (ext_res_valid && result_full)
        $error("extraction result for chain %0d while the last one waits", ext_res_chain);
      if (row_taken && result_taken)
        $error("configuration row and extraction result decided together");
    end
`endif

endmodule
