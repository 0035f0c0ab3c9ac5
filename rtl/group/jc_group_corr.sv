// Sign correlator over 64 lags and excitation check of one window at a time.
module jc_group_corr
  import jc_group_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  corr_cfg_t         cfg,
  input  logic [3:0][7:0]   lag,

  input  logic              take,
  input  logic [2:0]        take_index,      // {chain, half}
  output logic              finish,
  output corr_result_t      result,

  output logic              rd_request,
  output logic [1:0]        rd_chain,
  output logic [8:0]        rd_ref_addr,
  output logic [8:0]        rd_fb_addr,
  input  logic              rd_grant,
  input  logic [47:0]       rd_ref,          // two cycles after the grant
  input  logic [3:0]        rd_fb_signs      // {q, i} signs of both samples
);

  localparam int LAGS = 64;
  localparam int BANK = 32;                 // lags counted per pass

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    STEP,
    DRAIN,
    SCAN,
    FAR,
    DECIDE
  } phase_t;

  phase_t phase;
  logic   pass;                             // 0 for lags 0 to 31, 1 for 32 to 63
  logic   pass_start;

  // WINDOW
  logic               half;
  logic signed [7:0]  centre;
  logic signed [11:0] n_first, n_last;      // feedback index of the first and last step
  logic signed [11:0] centre_base;          // L - 32

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_chain <= '0;
      half     <= 1'b0;
      centre   <= '0;
      n_first  <= '0;
      n_last   <= '0;
      centre_base <= '0;
    end else if (take) begin
      logic signed [11:0] centre_wide;
      centre_wide = 12'(signed'(lag[take_index[2:1]]));
      rd_chain <= take_index[2:1];
      half     <= take_index[0];
      centre   <= signed'(lag[take_index[2:1]]);
      n_first  <= (centre_wide - 12'sd32 < -12'sd31) ? centre_wide - 12'sd32 : -12'sd31;
      n_last   <= (centre_wide + 12'sd479 > 12'sd511) ? centre_wide + 12'sd479 : 12'sd511;
      centre_base <= centre_wide - 12'sd32;
    end
  end

  // ROW READS
  // Each pass reads rows 0 to 255 of both RAMs in order into two row buffers.
  logic [8:0] ref_rows, fb_rows;            // rows requested in this pass
  logic       ref_room, fb_room, ref_wants, fb_wants;
  logic [1:0] wanted_q1, wanted_q2;

  assign ref_wants   = phase == STEP && !ref_rows[8] && ref_room;
  assign fb_wants    = phase == STEP && !fb_rows[8] && fb_room;
  assign rd_request  = ref_wants || fb_wants;
  assign rd_ref_addr = {half, ref_rows[7:0]};
  assign rd_fb_addr  = {half, fb_rows[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rows  <= '0;
      fb_rows   <= '0;
      wanted_q1 <= '0;
      wanted_q2 <= '0;
    end else begin
      if (pass_start) begin
        ref_rows <= '0;
        fb_rows  <= '0;
      end else if (rd_grant) begin
        if (ref_wants) ref_rows <= ref_rows + 9'd1;
        if (fb_wants) fb_rows <= fb_rows + 9'd1;
      end
      wanted_q1 <= rd_grant ? {ref_wants, fb_wants} : 2'b00;
      wanted_q2 <= wanted_q1;
    end
  end

  logic        ref_pop, fb_pop, ref_available, fb_available;
  logic [23:0] ref_sample;
  logic [1:0]  fb_signs;                    // {q, i} of the feedback sample

  jc_group_stream u_ref (
    .clk, .rst_n, .clear(pass_start),
    .request(rd_grant && ref_wants), .push(wanted_q2[1]), .push_row(rd_ref), .room(ref_room),
    .pop(ref_pop), .available(ref_available), .sample(ref_sample)
  );

  // Only the signs of the feedback are used.
  jc_group_stream #(.SAMPLE_BITS(2)) u_fb (
    .clk, .rst_n, .clear(pass_start),
    .request(rd_grant && fb_wants), .push(wanted_q2[0]), .push_row(rd_fb_signs), .room(fb_room),
    .pop(fb_pop), .available(fb_available), .sample(fb_signs)
  );

  // STEPS
  // Step n pairs feedback sample n with reference sample s = n - L + 32 - 32*pass
  // entering stage 0, so stage j holds x(n - l) for lag l = L - 32 + 32*pass + j.
  // Steps run from n_first to n_last, so every reference sample enters once
  // in each pass whatever the lag.
  logic signed [11:0] s_index, n_index;
  logic signed [11:0] s_load;
  logic               s_inside, n_inside, step, steps_done;

  // The range flags are registered with their indices to keep the compares
  // off the step enable, which fans out to most of the correlator.
  assign s_load  = n_first - 12'(centre) + ((phase == PREPARE) ? 12'sd32 : 12'sd0);
  assign step    = phase == STEP && !steps_done
                && (!s_inside || ref_available) && (!n_inside || fb_available);
  assign ref_pop = step && s_inside;
  assign fb_pop  = step && n_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_index    <= '0;
      n_index    <= '0;
      s_inside   <= 1'b0;
      n_inside   <= 1'b0;
      steps_done <= 1'b0;
    end else if (pass_start) begin
      n_index    <= n_first;
      s_index    <= s_load;
      s_inside   <= s_load >= 12'sd0 && s_load <= 12'sd511;
      n_inside   <= 1'b0;
      steps_done <= 1'b0;
    end else if (step) begin
      s_index    <= s_index + 12'sd1;
      n_index    <= n_index + 12'sd1;
      s_inside   <= s_index >= -12'sd1 && s_index <= 12'sd510;
      n_inside   <= n_index >= -12'sd1 && n_index <= 12'sd510;
      steps_done <= n_index >= n_last;
    end
  end

  // REFERENCE SIGN REGISTER
  logic [BANK-1:0] x_negative_i, x_negative_q, x_valid;
  logic            y_negative_i, y_negative_q, y_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= '0;
      y_valid <= 1'b0;
    end else begin
      if (pass_start) x_valid <= '0;
      else if (step) x_valid <= {x_valid[BANK-2:0], s_inside};
      y_valid <= step && n_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      x_negative_i <= {x_negative_i[BANK-2:0], ref_sample[11]};
      x_negative_q <= {x_negative_q[BANK-2:0], ref_sample[23]};
      y_negative_i <= fb_signs[0];
      y_negative_q <= fb_signs[1];
    end
  end

  // LAG COUNTERS
  // Every product of signs is one of +1, -1, +j and -j. plus counts +1 and +j,
  // minus counts +1 and -j, so Re A = plus + minus - N and Im A = plus - minus,
  // with N = 512 - |l| products at lag l. Plain counters are cheaper than
  // signed accumulators.
  logic [9:0] plus  [BANK];
  logic [9:0] minus [BANK];

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANK; j++) begin
      logic a, b, d, unit;
      a    = y_negative_i ^ x_negative_i[j];
      b    = y_negative_q ^ x_negative_q[j];
      d    = y_negative_i ^ x_negative_q[j];
      unit = !a && !b;
      if (pass_start) begin
        plus[j]  <= '0;
        minus[j] <= '0;
      end else if (y_valid && x_valid[j]) begin
        if (unit || ((a ^ b) && d)) plus[j] <= plus[j] + 10'd1;
        if (unit || ((a ^ b) && !d)) minus[j] <= minus[j] + 10'd1;
      end
    end
  end

  // REFERENCE AUTOCORRELATION
  // Taken in the first pass only. x(s) meets the signs of x(s-1) and x(s-2),
  // which sit in stages 0 and 1 before the shift.
  logic signed [12:0] xi, xq;
  logic        [12:0] r0_term;
  logic signed [13:0] r1_re_term, r1_im_term, r2_re_term, r2_im_term;
  logic               term_valid, term_lag1, term_lag2;
  logic        [21:0] r0;
  logic signed [22:0] r1_re, r1_im, r2_re, r2_im;

  assign xi = 13'(signed'(ref_sample[11:0]));
  assign xq = 13'(signed'(ref_sample[23:12]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_lag1  <= 1'b0;
      term_lag2  <= 1'b0;
    end else begin
      term_valid <= step && s_inside && !pass;
      term_lag1  <= step && s_inside && !pass && x_valid[0];
      term_lag2  <= step && s_inside && !pass && x_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    r0_term    <= 13'(xi[12] ? -xi : xi) + 13'(xq[12] ? -xq : xq);
    r1_re_term <= 14'(x_negative_i[0] ? -xi : xi) + 14'(x_negative_q[0] ? -xq : xq);
    r1_im_term <= 14'(x_negative_i[0] ? -xq : xq) - 14'(x_negative_q[0] ? -xi : xi);
    r2_re_term <= 14'(x_negative_i[1] ? -xi : xi) + 14'(x_negative_q[1] ? -xq : xq);
    r2_im_term <= 14'(x_negative_i[1] ? -xq : xq) - 14'(x_negative_q[1] ? -xi : xi);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      r0    <= '0;
      r1_re <= '0;
      r1_im <= '0;
      r2_re <= '0;
      r2_im <= '0;
    end else begin
      if (term_valid) r0 <= r0 + 22'(r0_term);
      if (term_lag1) begin
        r1_re <= r1_re + 23'(r1_re_term);
        r1_im <= r1_im + 23'(r1_im_term);
      end
      if (term_lag2) begin
        r2_re <= r2_re + 23'(r2_re_term);
        r2_im <= r2_im + 23'(r2_im_term);
      end
    end
  end

  // PHASES
  logic [5:0] scan_count;
  logic [1:0] drain_count;
  logic       scan_last;

  assign pass_start = phase == PREPARE || (phase == SCAN && scan_last && !pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      pass        <= 1'b0;
      scan_count  <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        IDLE:
          if (take) begin
            phase <= PREPARE;
            pass  <= 1'b0;
          end
        PREPARE:
          phase <= STEP;
        STEP:
          if (steps_done) begin
            phase       <= DRAIN;
            drain_count <= '0;
          end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            phase      <= SCAN;
            scan_count <= '0;
          end
        end
        SCAN: begin
          if (scan_count != 6'd32) scan_count <= scan_count + 6'd1;
          if (scan_last) begin
            if (pass) begin
              phase      <= FAR;
              scan_count <= '0;
            end else begin
              phase <= STEP;
              pass  <= 1'b1;
            end
          end
        end
        FAR: begin
          scan_count <= scan_count + 6'd1;
          if (scan_count == 6'd63) phase <= DECIDE;
        end
        DECIDE:
          phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end
  end

  // LAG STRENGTH
  // Lag j of the pass goes through a two-stage 32:1 selection, its complex
  // sum and a two-stage magnitude, and comes out five cycles after scan_count = j.
  logic [9:0]         bank_plus [4];
  logic [9:0]         bank_minus [4];
  logic [9:0]         pick_plus, pick_minus, products;
  logic signed [11:0] lag_shift;            // l = L - 32 + k of the lag in the bank stage
  logic signed [11:0] sum_re, sum_im;
  logic [10:0]        high, low;
  logic [9:0]         mag;
  logic [4:0]         valid_pipe;
  logic [4:0]         lag_bank, lag_pick, lag_sum, lag_order, lag_mag;
  logic [5:0]         mag_index;
  logic               mag_valid;

  assign mag_valid = valid_pipe[4];
  assign mag_index = {pass, lag_mag};
  assign scan_last = mag_valid && lag_mag == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[3:0], phase == SCAN && scan_count < 6'd32};
  end

  always_ff @(posedge clk) begin
    logic [10:0] a, b, blend;

    for (int g = 0; g < 4; g++) begin
      bank_plus[g]  <= plus[8*g + int'(scan_count[2:0])];
      bank_minus[g] <= minus[8*g + int'(scan_count[2:0])];
    end
    lag_bank  <= scan_count[4:0];
    lag_shift <= centre_base + 12'({pass, scan_count[4:0]});

    // N = 512 - |l|, with both signs formed side by side
    pick_plus  <= bank_plus[lag_bank[4:3]];
    pick_minus <= bank_minus[lag_bank[4:3]];
    products   <= 10'(lag_shift[11] ? 12'sd512 + lag_shift : 12'sd512 - lag_shift);
    lag_pick   <= lag_bank;

    sum_re  <= 12'(pick_plus) + 12'(pick_minus) - 12'(products);
    sum_im  <= 12'(pick_plus) - 12'(pick_minus);
    lag_sum <= lag_pick;

    a         = sum_re[11] ? 11'(-sum_re) : 11'(sum_re);
    b         = sum_im[11] ? 11'(-sum_im) : 11'(sum_im);
    high      <= (a > b) ? a : b;
    low       <= (a > b) ? b : a;
    lag_order <= lag_sum;

    blend   = high - (high >> 3) + (low >> 1);
    mag     <= 10'((blend > high) ? blend : high);
    lag_mag <= lag_order;
  end

  // PEAK AND FAR STRENGTH
  // Strengths shift in during the scans and rotate once during the far pass,
  // so strength[63] is lag scan_count there.
  logic [9:0] strength [LAGS];
  logic [9:0] peak_strength, far_strength;
  logic [5:0] peak_index;

  always_ff @(posedge clk) begin
    if (mag_valid || phase == FAR) begin
      for (int k = LAGS-1; k > 0; k--) strength[k] <= strength[k-1];
      strength[0] <= mag_valid ? mag : strength[LAGS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      peak_strength <= '0;
      peak_index    <= '0;
      far_strength  <= '0;
    end else if (mag_valid && (mag > peak_strength || mag_index == 6'd0)) begin
      peak_strength <= mag;
      peak_index    <= mag_index;
    end else if (phase == FAR) begin
      logic [5:0] distance;
      distance = (scan_count > peak_index) ? scan_count - peak_index : peak_index - scan_count;
      if (distance >= 6'd2 && strength[LAGS-1] > far_strength)
        far_strength <= strength[LAGS-1];
    end
  end

  // SPECTRUM CHECK
  // Runs in the second pass, when r0, r1 and r2 are final. r1 and r2 share one
  // four-stage magnitude, then two restoring divisions give 64*m/r0. A ratio of
  // 64 or more, and r0 = 0, give 63.
  logic [5:0]         spectrum_count;
  logic signed [22:0] feed_re, feed_im;
  logic [22:0]        wide_a, wide_b, wide_high, wide_low, wide_part, wide_low_half, wide_keep;
  logic [22:0]        wide_blend;
  logic [22:0]        m1, m2, rest1, rest2;
  logic [23:0]        twice1, twice2;
  logic [5:0]         rho1, rho2;
  logic               saturate1, saturate2;

  assign wide_blend = wide_part + wide_low_half;
  assign twice1 = {rest1, 1'b0};
  assign twice2 = {rest2, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) spectrum_count <= '0;
    else if (take) spectrum_count <= '0;
    else if (phase == STEP && pass && spectrum_count != 6'd63) spectrum_count <= spectrum_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    feed_re <= spectrum_count[0] ? r2_re : r1_re;
    feed_im <= spectrum_count[0] ? r2_im : r1_im;

    wide_a <= feed_re[22] ? 23'(-feed_re) : 23'(feed_re);
    wide_b <= feed_im[22] ? 23'(-feed_im) : 23'(feed_im);

    wide_high <= (wide_a > wide_b) ? wide_a : wide_b;
    wide_low  <= (wide_a > wide_b) ? wide_b : wide_a;

    wide_part     <= wide_high - (wide_high >> 3);
    wide_low_half <= wide_low >> 1;
    wide_keep     <= wide_high;

    // r1 leaves the last stage at count 4 and r2 at count 5
    if (spectrum_count == 6'd4) m1 <= (wide_blend > wide_keep) ? wide_blend : wide_keep;
    if (spectrum_count == 6'd5) m2 <= (wide_blend > wide_keep) ? wide_blend : wide_keep;

    if (spectrum_count == 6'd6) begin
      saturate1 <= m1 >= 23'(r0);
      saturate2 <= m2 >= 23'(r0);
      rest1     <= m1;
      rest2     <= m2;
      rho1      <= '0;
      rho2      <= '0;
    end else if (spectrum_count >= 6'd7 && spectrum_count <= 6'd12) begin
      rho1  <= {rho1[4:0], twice1 >= 24'(r0)};
      rho2  <= {rho2[4:0], twice2 >= 24'(r0)};
      rest1 <= 23'((twice1 >= 24'(r0)) ? twice1 - 24'(r0) : twice1);
      rest2 <= 23'((twice2 >= 24'(r0)) ? twice2 - 24'(r0) : twice2);
    end
  end

  // EXPECTED RHO2 OF ONE BLOCK
  logic [5:0] rho2_expect;

  always_comb begin
    case (saturate1 ? 6'd63 : rho1)
      6'd0:  rho2_expect = 6'd0;   6'd1:  rho2_expect = 6'd1;
      6'd2:  rho2_expect = 6'd2;   6'd3:  rho2_expect = 6'd3;
      6'd4:  rho2_expect = 6'd4;   6'd5:  rho2_expect = 6'd5;
      6'd6:  rho2_expect = 6'd6;   6'd7:  rho2_expect = 6'd7;
      6'd8:  rho2_expect = 6'd8;   6'd9:  rho2_expect = 6'd9;
      6'd10: rho2_expect = 6'd9;   6'd11: rho2_expect = 6'd10;
      6'd12: rho2_expect = 6'd11;  6'd13: rho2_expect = 6'd11;
      6'd14: rho2_expect = 6'd12;  6'd15: rho2_expect = 6'd12;
      6'd16: rho2_expect = 6'd13;  6'd17: rho2_expect = 6'd13;
      6'd18: rho2_expect = 6'd13;  6'd19: rho2_expect = 6'd14;
      6'd20: rho2_expect = 6'd14;  6'd21: rho2_expect = 6'd14;
      6'd22: rho2_expect = 6'd14;  6'd23: rho2_expect = 6'd14;
      6'd24: rho2_expect = 6'd14;  6'd25: rho2_expect = 6'd14;
      6'd26: rho2_expect = 6'd13;  6'd27: rho2_expect = 6'd13;
      6'd28: rho2_expect = 6'd12;  6'd29: rho2_expect = 6'd12;
      6'd30: rho2_expect = 6'd11;  6'd31: rho2_expect = 6'd11;
      6'd32: rho2_expect = 6'd10;  6'd33: rho2_expect = 6'd9;
      6'd34: rho2_expect = 6'd8;   6'd35: rho2_expect = 6'd7;
      6'd36: rho2_expect = 6'd6;   6'd37: rho2_expect = 6'd5;
      6'd38: rho2_expect = 6'd3;   6'd39: rho2_expect = 6'd2;
      6'd40: rho2_expect = 6'd0;   6'd41: rho2_expect = 6'd1;
      6'd42: rho2_expect = 6'd3;   6'd43: rho2_expect = 6'd5;
      6'd44: rho2_expect = 6'd7;   6'd45: rho2_expect = 6'd9;
      6'd46: rho2_expect = 6'd11;  6'd47: rho2_expect = 6'd13;
      6'd48: rho2_expect = 6'd15;  6'd49: rho2_expect = 6'd18;
      6'd50: rho2_expect = 6'd20;  6'd51: rho2_expect = 6'd23;
      6'd52: rho2_expect = 6'd25;  6'd53: rho2_expect = 6'd28;
      6'd54: rho2_expect = 6'd31;  6'd55: rho2_expect = 6'd34;
      6'd56: rho2_expect = 6'd37;  6'd57: rho2_expect = 6'd40;
      6'd58: rho2_expect = 6'd44;  6'd59: rho2_expect = 6'd47;
      6'd60: rho2_expect = 6'd51;  6'd61: rho2_expect = 6'd54;
      6'd62: rho2_expect = 6'd58;  default: rho2_expect = 6'd62;
    endcase
  end

  // DECISION
  logic [5:0] rho1_final, rho2_final, rho2_distance;
  logic       energy_ok, peak_ok, margin_ok, spectrum_ok;
  logic [9:0] margin;

  assign rho1_final    = saturate1 ? 6'd63 : rho1;
  assign rho2_final    = saturate2 ? 6'd63 : rho2;
  assign rho2_distance = (rho2_final > rho2_expect) ? rho2_final - rho2_expect
                                                    : rho2_expect - rho2_final;
  assign margin        = peak_strength >> cfg.margin_shift;
  assign energy_ok     = r0 >= cfg.energy_min;
  assign peak_ok       = peak_strength >= cfg.peak_min;
  assign margin_ok     = peak_strength - far_strength >= margin;
  assign spectrum_ok   = rho1_final <= cfg.rho1_max && rho2_distance <= cfg.rho2_tol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      result <= '0;
    end else begin
      finish <= phase == DECIDE;
      if (phase == DECIDE) begin
        result.excite   <= energy_ok && peak_ok && margin_ok && spectrum_ok;
        result.peak_far <= peak_index < 6'd31 || peak_index > 6'd33;
        result.peak_lag <= 8'(centre + signed'({2'b00, peak_index}) - 8'sd32);
      end
    end
  end

endmodule
