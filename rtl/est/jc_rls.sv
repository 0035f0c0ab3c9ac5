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
  input  logic                  est_rst_n,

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
  input  logic                  ext_req_ack,
  input  logic                  ext_res_valid,
  input  ext_result_t           ext_res,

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

  // SLOT CADENCE
  // One slot every 7 cycles, chains in turn. The core takes a slot in
  // phase 6.
  logic [2:0] phase;
  logic [1:0] turn;          // chain of the slot taken in this period's phase 6
  logic       round_end;     // phase 6 of chain 3's slot

  // A shared core serves the groups in turn, so each group starts its
  // count PHASE_OFFSET cycles late.
  localparam logic [2:0] PHASE_RESET = 3'((7 - PHASE_OFFSET) % 7);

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
    S_CONFIG,    // four configuration rows
    S_PLAN,      // far peaks
    S_DECIDE,    // acquisition decisions
    S_ALIGN,     // wait for chain 0's turn
    S_RESET,     // reset slots of re-acquiring chains
    S_MEASURE,   // largest diagonals after the resets
    S_RENORM,    // block exponent
    S_RUN,       // 512 update rounds
    S_SETTLE,    // last updates finish
    S_LAG,       // lag moves
    S_SNAP,      // state after the window for the records
    S_RECORD,
    S_EXTRACT    // results of the shared extraction unit
  } state_t;

  state_t       state;
  /* verilator lint_off UNUSEDSIGNAL */
  est_job_t     cur_job;       // peak_far is not used, the lag is compared here
  /* verilator lint_on UNUSEDSIGNAL */
  logic               row_enable [4];   // configuration rows of the job
  logic signed [7:0]  row_base   [4];
  logic signed [15:0] row_gain   [4], row_phase [4], row_delay [4];
  logic [1:0]   row_index;
  logic         row_wait;
  logic signed [10:0] sample;  // n of the round, -2 and -1 prime the regressor
  logic [2:0]   rec_index;
  logic         snap_done;     // last chain's diagonal is measured in phase 2

  // CHAIN STATE
  logic signed [7:0]  lag_use  [4];
  logic signed [7:0]  exponent [4];
  logic               acquired [4];
  logic [5:0]         hold     [4];
  logic [1:0]         far      [4];
  logic [1:0]         moves    [4];
  logic               move_up  [4];
  logic signed [15:0] est_gain [4], est_phase [4], est_delay [4];
  logic signed [15:0] cor_gain [4], cor_phase [4], cor_delay [4];

  // JOB RESULTS
  logic [3:0]         mode_run;      // window updates the chain
  logic [3:0]         mode_frozen;
  logic [3:0]         mode_none;
  logic [3:0]         do_reset;
  logic [3:0]         do_move;
  logic [3:0]         move_dir_up;
  logic [3:0]         flag_held;
  logic [9:0]         updates  [4];
  logic [3:0]         far_peak;      // peak two or more lags from L
  logic [3:0]         updating;      // present, enabled and exciting
  logic signed [7:0]  fit_lag  [4];
  logic [31:0]        diag_top [4];

  // EXTRACTION RESULTS
  logic               fit_valid [4];
  logic signed [12:0] fit_fraction [4];

  // DIAGONAL MEASURE
  // The chain issued in a period has its state complete by the next phase 0.
  // Its largest diagonal, length and renormalization shift follow over seven
  // phases and are kept per chain.
  /* verilator lint_off UNUSEDSIGNAL */
  pstate_t           tail_p;           // only the diagonal is used here
  taps_t             tail_taps;        // for the extraction
  spectrum_t         tail_spectrum;    // for the extraction
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]        measured;
  logic [35:0]       max01, max012;
  logic [5:0]        max_length;
  logic signed [6:0] renorm_shift [4];
  logic signed [8:0] measure_shift, measure_exp, measure_target, measure_clamped;

  always_ff @(posedge est_clk) begin
    if (phase == 3'd6) begin
      measured <= turn;
      max01    <= ($signed(tail_p.p11) > $signed(tail_p.p00)) ? 36'(tail_p.p11) : 36'(tail_p.p00);
    end
    if (phase == 3'd0)
      max012 <= ($signed(tail_p.p22) > $signed(max01)) ? 36'(tail_p.p22) : max01;
    if (phase == 3'd1) begin
      max_length <= '0;
      for (int i = 0; i < 36; i++)
        if (max012[i])
          max_length <= 6'(i + 1);
    end
    if (phase == 3'd2) begin
      measure_shift <= (max_length == 0 || max_length == 6'd33) ? 9'sd0 : 9'(max_length) - 9'sd33;
      measure_exp   <= 9'(exponent[measured]);
      diag_top[measured] <= max012[35:4];
    end
    if (phase == 3'd3)
      measure_target <= measure_exp + measure_shift;
    if (phase == 3'd4) begin
      measure_clamped <= measure_target;
      if (measure_target < 9'(EXPONENT_MIN))
        measure_clamped <= 9'(EXPONENT_MIN);
      if (measure_target > 9'(EXPONENT_MAX))
        measure_clamped <= 9'(EXPONENT_MAX);
    end
    if (phase == 3'd5)
      renorm_shift[measured] <= 7'(measure_clamped - measure_exp);
  end

  // SAMPLE FETCH
  // The slot of chain `turn` is read in phase 3 and taken in phase 6. The
  // reset and renormalization rounds count as samples -2 and -1, so that
  // x(n-L) and x(n-L-1) are already held for the first update at any lag.
  logic signed [10:0] ref_index;
  logic              ref_inside;
  logic              fetch;
  logic              odd_ref_d1, odd_ref_d2, odd_fb_d1, odd_fb_d2;
  csample_t          x_new, y_new;
  csample_t          hist1 [4], hist2 [4];

  logic signed [10:0] first_index;
  logic signed [7:0]  lag_turn;

  // The indices of the period's chain are formed in phases 0 and 1, ahead
  // of the read in phase 3.
  always_ff @(posedge est_clk) begin
    if (phase == 3'd0)
      lag_turn <= lag_use[turn];
    if (phase == 3'd1) begin
      ref_index   <= sample - 11'(lag_turn) + 11'sd1;
      first_index <= sample - 11'(lag_turn) - 11'sd1;
    end
  end
  always_ff @(posedge est_clk)
    if (phase == 3'd2)
      ref_inside <= ref_index >= 0 && ref_index <= 11'sd511;

  logic fetch_round;
  assign fetch_round = state == S_RESET || state == S_RENORM || state == S_RUN;

  // Decisions for the slot taken in phase 6, registered at the read
  logic read_inside;   // x(j) was read, the history moves on
  logic run_next;      // the slot runs an update

  always_ff @(posedge est_clk)
    if (phase == 3'd3) begin
      read_inside <= fetch_round && mode_run[turn] && ref_inside;
      run_next    <= state == S_RUN && mode_run[turn] && first_index >= 0
                     && first_index <= 11'sd509;
    end
  assign fetch      = fetch_round && phase == 3'd3 && mode_run[turn];

  assign rd_en       = fetch;
  assign rd_chain    = turn;
  // Plain copies of the job's per-chain fields, indexed by chain below
  logic [3:0]        job_half, job_present, job_excite;
  logic signed [7:0] job_peak [4];

  assign job_half    = cur_job.half;
  assign job_present = cur_job.present;
  assign job_excite  = cur_job.excite;

  for (genvar c = 0; c < 4; c++) begin : g_peak
    assign job_peak[c] = cur_job.peak_lag[c];
  end

  assign rd_fb_addr  = {job_half[turn], sample[8:1]};
  assign rd_ref_addr = {job_half[turn], ref_inside ? ref_index[8:1] : sample[8:1]};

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

  assign run_now = state == S_RUN && run_next;

  always_comb begin
    slot.kind     = SLOT_HOLD;
    slot.exponent = exponent[turn];
    slot.shift    = '0;
    case (state)
      S_BOOT:   slot.kind = SLOT_INIT;
      S_RESET:  if (do_reset[turn]) slot.kind = SLOT_INIT;
      S_RENORM: if (mode_run[turn]) begin
        slot.kind  = SLOT_RENORM;
        slot.shift = renorm_shift[turn];
      end
      S_RUN:    if (run_now) slot.kind = SLOT_RUN;
      S_LAG:
        if (do_move[turn] && move_dir_up[turn])
          slot.kind = SLOT_LAG_UP;
        else if (do_move[turn])
          slot.kind = SLOT_LAG_DN;
      default: ;
    endcase
    slot_u[0] = x_new;
    slot_u[1] = hist1[turn];
    slot_u[2] = hist2[turn];
    slot_y = y_new;
  end

  always_ff @(posedge est_clk)
    if (phase == 3'd6 && read_inside) begin
      hist1[turn] <= x_new;
      hist2[turn] <= hist1[turn];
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
  // phase 6. Once the window's updates have finished, each updated chain is
  // offered to the shared unit round after round until the unit takes it.
  // The offer is the ring's output itself, so a shared core's groups offer
  // on the same wires. The unit picks a cycle ahead and takes the request in
  // the cycle after, so ext_req_valid is raised in phases 6 and 0, and the
  // request can only be taken in phase 0. One request at most is in the
  // unit, so results come back in order.
  logic [3:0] ext_pending;       // updated, not taken yet
  logic [3:0] ext_waiting;       // updated, no result yet
  logic [1:0] ext_chain;         // chain offered
  logic [1:0] ext_flight;        // chain in the unit

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      ext_req_valid <= 1'b0;
      ext_pending   <= '0;
      ext_waiting   <= '0;
      ext_chain     <= '0;
      ext_flight    <= '0;
    end else begin
      if (phase == 3'd5 || phase == 3'd6) begin
        ext_req_valid <= state == S_EXTRACT && ext_pending[turn];
        ext_chain     <= turn;
      end else
        ext_req_valid <= 1'b0;
      if (state == S_SETTLE && round_end) begin
        ext_pending <= mode_run;
        ext_waiting <= mode_run;
      end
      if (ext_req_valid && ext_req_ack) begin
        ext_pending[ext_chain] <= 1'b0;
        ext_flight             <= ext_chain;
      end
      if (ext_res_valid)
        ext_waiting[ext_flight] <= 1'b0;
    end

  // The extraction reads round(h, 4) only, so bits 2:0 are not offered.
  always_comb begin
    ext_req.taps     = tail_taps;
    ext_req.spectrum = tail_spectrum;
    ext_req.lag      = lag_use[ext_chain];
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
    logic [13:0] size;
    size = f[12] ? 14'(-14'(f)) : 14'(f);
    return size > {2'b00, threshold, 2'b00};
  endfunction

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      state     <= S_BOOT;
      row_index <= '0;
      row_wait  <= 1'b0;
      sample    <= '0;
      rec_index <= '0;
      snap_done <= 1'b0;
      cur_job   <= '0;
      mode_run  <= '0;
      mode_frozen <= '0;
      mode_none <= '0;
      do_reset  <= '0;
      do_move   <= '0;
      move_dir_up <= '0;
      flag_held <= '0;
      far_peak  <= '0;
      updating  <= '0;
      for (int c = 0; c < 4; c++) begin
        row_enable[c] <= 1'b0;
        row_base[c]   <= '0;
        row_gain[c]   <= '0;
        row_phase[c]  <= '0;
        row_delay[c]  <= '0;
        lag_use[c]   <= '0;
        exponent[c]  <= '0;
        acquired[c]  <= 1'b0;
        hold[c]      <= '0;
        far[c]       <= '0;
        moves[c]     <= '0;
        move_up[c]   <= 1'b0;
        est_gain[c]  <= '0;
        est_phase[c] <= '0;
        est_delay[c] <= '0;
        cor_gain[c]  <= '0;
        cor_phase[c] <= '0;
        cor_delay[c] <= '0;
        updates[c]   <= '0;
        fit_lag[c]   <= '0;
        fit_valid[c]    <= 1'b0;
        fit_fraction[c] <= '0;
      end
    end else begin
      // A void result keeps the last estimate.
      if (ext_res_valid) begin
        fit_valid[ext_flight]    <= ext_res.valid;
        fit_fraction[ext_flight] <= ext_res.fraction;
        if (ext_res.valid) begin
          est_gain[ext_flight]  <= ext_res.gain;
          est_phase[ext_flight] <= ext_res.phase;
          est_delay[ext_flight] <= ext_res.delay;
        end
      end

      case (state)
        S_BOOT:
          if (round_end) begin
            for (int c = 0; c < 4; c++) begin
              exponent[c] <= 8'(cfg.p_init_log2) + 8'sd2;
              hold[c]     <= cfg.hold_windows;
            end
            state <= S_IDLE;
          end

        S_IDLE:
          if (job_valid) begin
            cur_job   <= job;
            row_index <= '0;
            row_wait  <= 1'b0;
            state     <= S_CONFIG;
          end

        S_CONFIG:
          if (!row_wait)
            row_wait <= 1'b1;
          else if (cfg_ack) begin
            row_enable[row_index] <= cfg_row.enable;
            row_base[row_index]   <= cfg_row.base_lag;
            row_gain[row_index]   <= cfg_row.gain_target;
            row_phase[row_index]  <= cfg_row.phase_target;
            row_delay[row_index]  <= cfg_row.delay_target;
            row_wait  <= 1'b0;
            row_index <= row_index + 2'd1;
            if (row_index == 2'd3)
              state <= S_PLAN;
          end

        S_PLAN: begin
          for (int c = 0; c < 4; c++) begin
            logic signed [8:0] gap;
            gap = 9'(job_peak[c]) - 9'(lag_use[c]);
            far_peak[c] <= gap >= 9'sd2 || gap <= -9'sd2;
            updating[c] <= job_present[c] && row_enable[c] && job_excite[c];
          end
          state <= S_DECIDE;
        end

        S_DECIDE: begin
          for (int c = 0; c < 4; c++) begin
            logic present, excite, run, reset;
            present = job_present[c] && row_enable[c];
            excite  = job_excite[c];
            run     = updating[c];
            reset   = run && (!acquired[c] || (far_peak[c] && far[c] + 2'd1 >= cfg.reacq_windows));
            mode_run[c]    <= run;
            mode_frozen[c] <= present && !excite;
            mode_none[c]   <= !present;
            do_reset[c]    <= reset;
            do_move[c]     <= 1'b0;
            updates[c]     <= '0;
            if (!acquired[c])
              lag_use[c] <= row_base[c];
            if (run) begin
              if (reset) begin
                lag_use[c]  <= job_peak[c];
                exponent[c] <= 8'(cfg.p_init_log2) + 8'sd2;
                acquired[c] <= 1'b1;
                hold[c]     <= cfg.hold_windows;
                far[c]      <= '0;
                moves[c]    <= '0;
                move_up[c]  <= 1'b0;
              end else if (far_peak[c])
                far[c] <= far[c] + 2'd1;
              else
                far[c] <= '0;
            end
          end
          state <= S_ALIGN;
        end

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

        S_RENORM: begin
          if (phase == 3'd6 && mode_run[turn])
            exponent[turn] <= exponent[turn] + 8'(renorm_shift[turn]);
          if (round_end) begin
            sample <= sample + 11'sd1;
            state  <= S_RUN;
          end
        end

        S_RUN: begin
          if (phase == 3'd6) begin
            if (run_now)
              updates[turn] <= updates[turn] + 10'd1;
            fit_lag[turn] <= lag_use[turn];
          end
          if (round_end) begin
            sample <= sample + 11'sd1;
            if (sample == 11'sd511)
              state <= S_SETTLE;
          end
        end

        // The lag moves and corrections wait for every updated chain's
        // result and start on a round, like the slots that move the lag.
        S_SETTLE, S_EXTRACT:
          if (round_end && state == S_SETTLE && mode_run != 0)
            state <= S_EXTRACT;
          else if (round_end && ext_waiting == 0) begin
            for (int c = 0; c < 4; c++) begin
              flag_held[c] <= 1'b0;
              if (mode_run[c]) begin
                if (fit_valid[c] && fraction_beyond(fit_fraction[c], cfg.move_threshold)) begin
                  logic       up;
                  logic [2:0] count;
                  up    = !fit_fraction[c][12];
                  count = (moves[c] != 0 && move_up[c] == up) ? 3'(moves[c]) + 3'd1 : 3'd1;
                  move_up[c]     <= up;
                  move_dir_up[c] <= up;
                  if (count >= 3'(cfg.move_windows)) begin
                    do_move[c] <= 1'b1;
                    moves[c]   <= '0;
                  end else
                    moves[c] <= 2'(count);
                end else
                  moves[c] <= '0;
                if (hold[c] != 0) begin
                  hold[c]      <= hold[c] - 6'd1;
                  flag_held[c] <= 1'b1;
                end else begin
                  cor_gain[c]  <= sat16(row_gain[c], est_gain[c]);
                  cor_phase[c] <= row_phase[c] - est_phase[c];
                  cor_delay[c] <= sat16(row_delay[c], est_delay[c]);
                end
              end else if (hold[c] != 0)
                flag_held[c] <= 1'b1;
            end
            state <= S_LAG;
          end

        S_LAG: begin
          if (phase == 3'd6 && do_move[turn])
            lag_use[turn] <= move_dir_up[turn] ? lag_use[turn] + 8'sd1 : lag_use[turn] - 8'sd1;
          if (round_end)
            state <= S_SNAP;
        end

        S_SNAP: begin
          if (round_end)
            snap_done <= 1'b1;
          if (snap_done && phase == 3'd3) begin
            snap_done <= 1'b0;
            rec_index <= '0;
            state     <= S_RECORD;
          end
        end

        S_RECORD:
          if (rec_valid && rec_ready) begin
            rec_index <= rec_index + 3'd1;
            if (rec_index == 3'd3)
              state <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

  assign job_ready = state == S_IDLE;
  assign job_done  = state == S_RUN && round_end && sample == 11'sd511;
  assign cfg_req   = state == S_CONFIG && !row_wait;
  assign cfg_chain = 5'(GROUP * 4) + 5'(row_index);

  always_comb
    for (int c = 0; c < 4; c++)
      lag[c] = lag_use[c];

  // RECORDS
  always_comb begin
    logic [1:0] c;
    c = rec_index[1:0];
    rec = '0;
    rec.chain           = 5'(GROUP * 4) + 5'(c);
    rec.carrier         = cur_job.carrier;
    rec.event_id        = cur_job.event_id;
    rec.flags.updated   = mode_run[c];
    rec.flags.frozen    = mode_frozen[c];
    rec.flags.no_window = mode_none[c];
    rec.flags.reacq     = do_reset[c];
    rec.flags.lag_moved = do_move[c];
    rec.flags.held      = flag_held[c];
    rec.gain            = est_gain[c];
    rec.phase           = est_phase[c];
    rec.delay           = est_delay[c];
    rec.cor_gain        = cor_gain[c];
    rec.cor_phase       = cor_phase[c];
    rec.cor_delay       = cor_delay[c];
    rec.lag             = mode_run[c] ? fit_lag[c] : lag_use[c];
    rec.p_exp           = exponent[c];
    rec.skipped         = mode_run[c] ? 16'(10'd512 - updates[c]) : '0;
    rec.p_diag_max      = diag_top[c];
  end

  assign rec_valid = state == S_RECORD;

  // STATUS
  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n)
      stat <= '0;
    else begin
      stat.reacq    <= state == S_RESET && round_end && do_reset != 0;
      stat.lag_move <= state == S_LAG && round_end && do_move != 0;
    end

endmodule
