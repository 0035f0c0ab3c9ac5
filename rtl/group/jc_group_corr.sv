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
  input  logic [47:0]       rd_fb
);

  localparam int LAGS = 64;

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    DRAIN,
    PEAK,
    FAR,
    DECIDE
  } phase_t;

  phase_t phase;

  // WINDOW
  logic              half;
  logic signed [7:0] centre;
  logic signed [11:0] s_index, n_index;   // reference and feedback sample of the step

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_chain <= '0;
      half     <= 1'b0;
      centre   <= '0;
    end else if (take) begin
      rd_chain <= take_index[2:1];
      half     <= take_index[0];
      centre   <= signed'(lag[take_index[2:1]]);
    end
  end

  // ROW READS
  // Both streams read rows 0 to 255 in order, each into its own row buffer.
  logic [8:0] ref_rows, fb_rows;          // rows requested so far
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
      if (take) begin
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] fb_sample;                 // only its signs are used
  /* verilator lint_on UNUSEDSIGNAL */

  jc_group_stream u_ref (
    .clk, .rst_n, .clear(take),
    .request(rd_grant && ref_wants), .push(wanted_q2[1]), .push_row(rd_ref), .room(ref_room),
    .pop(ref_pop), .available(ref_available), .sample(ref_sample)
  );

  jc_group_stream u_fb (
    .clk, .rst_n, .clear(take),
    .request(rd_grant && fb_wants), .push(wanted_q2[0]), .push_row(rd_fb), .room(fb_room),
    .pop(fb_pop), .available(fb_available), .sample(fb_sample)
  );

  // STEPS
  // Step s enters reference sample s and pairs feedback sample n = s + L - 32
  // with every lag. Steps run from the earlier of n = -63 and s = 0 until both
  // indices pass 511, so every reference sample enters at any lag.
  logic s_inside, n_inside, step, steps_done;

  assign s_inside   = s_index >= 12'sd0 && s_index <= 12'sd511;
  assign n_inside   = n_index >= 12'sd0 && n_index <= 12'sd511;
  assign steps_done = s_index > 12'sd511 && n_index > 12'sd511;
  assign step       = phase == STEP && !steps_done
                   && (!s_inside || ref_available) && (!n_inside || fb_available);
  assign ref_pop    = step && s_inside;
  assign fb_pop     = step && n_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_index <= '0;
      n_index <= '0;
    end else if (take) begin
      // start at n = min(L - 32, -63)
      if (signed'(lag[take_index[2:1]]) >= -8'sd31) begin
        s_index <= -12'sd31 - 12'(signed'(lag[take_index[2:1]]));
        n_index <= -12'sd63;
      end else begin
        s_index <= 12'sd0;
        n_index <= 12'(signed'(lag[take_index[2:1]])) - 12'sd32;
      end
    end else if (step) begin
      s_index <= s_index + 12'sd1;
      n_index <= n_index + 12'sd1;
    end
  end

  // REFERENCE SIGN REGISTER
  // Stage k holds the signs of reference sample s - k, with a valid bit.
  logic [LAGS-1:0] x_negative_i, x_negative_q, x_valid;
  logic            y_negative_i, y_negative_q, y_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= '0;
      y_valid <= 1'b0;
    end else begin
      if (take) x_valid <= '0;
      else if (step) x_valid <= {x_valid[LAGS-2:0], s_inside};
      y_valid <= step && n_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      x_negative_i <= {x_negative_i[LAGS-2:0], ref_sample[11]};
      x_negative_q <= {x_negative_q[LAGS-2:0], ref_sample[23]};
      y_negative_i <= fb_sample[11];
      y_negative_q <= fb_sample[23];
    end
  end

  // LAG ACCUMULATORS
  logic signed [10:0] acc_re [LAGS];
  logic signed [10:0] acc_im [LAGS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      logic a, b, c, d;
      logic signed [1:0] term_re, term_im;
      a = y_negative_i ^ x_negative_i[k];
      b = y_negative_q ^ x_negative_q[k];
      c = y_negative_q ^ x_negative_i[k];
      d = y_negative_i ^ x_negative_q[k];
      term_re = 2'(2'sd1 - 2'(a) - 2'(b));
      term_im = 2'(signed'({1'b0, d}) - signed'({1'b0, c}));
      if (take) begin
        acc_re[k] <= '0;
        acc_im[k] <= '0;
      end else if (y_valid && x_valid[k]) begin
        acc_re[k] <= acc_re[k] + 11'(term_re);
        acc_im[k] <= acc_im[k] + 11'(term_im);
      end
    end
  end

  // REFERENCE AUTOCORRELATION
  logic signed [12:0] xi, xq, xi_sign1, xq_sign1, xi_sign2, xq_sign2;
  logic        [12:0] r0_term;
  logic signed [13:0] r1_re_term, r1_im_term, r2_re_term, r2_im_term;
  logic               term_valid, term_lag1, term_lag2;
  logic        [21:0] r0;
  logic signed [22:0] r1_re, r1_im, r2_re, r2_im;

  assign xi = 13'(signed'(ref_sample[11:0]));
  assign xq = 13'(signed'(ref_sample[23:12]));

  // x(s) times the signs of x(s-1) and x(s-2), which sit in stages 0 and 1
  assign xi_sign1 = x_negative_i[0] ? -xi : xi;
  assign xq_sign1 = x_negative_q[0] ? -xq : xq;
  assign xi_sign2 = x_negative_i[1] ? -xi : xi;
  assign xq_sign2 = x_negative_q[1] ? -xq : xq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_lag1  <= 1'b0;
      term_lag2  <= 1'b0;
    end else begin
      term_valid <= step && s_inside;
      term_lag1  <= step && s_inside && x_valid[0];
      term_lag2  <= step && s_inside && x_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    r0_term    <= 13'(xi[12] ? -xi : xi) + 13'(xq[12] ? -xq : xq);
    r1_re_term <= 14'(xi_sign1) + 14'(xq_sign1);
    r1_im_term <= 14'(x_negative_i[0] ? -xq : xq) - 14'(x_negative_q[0] ? -xi : xi);
    r2_re_term <= 14'(xi_sign2) + 14'(xq_sign2);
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
  logic [6:0] scan_count;
  logic [1:0] drain_count;
  logic       peak_last, far_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      scan_count  <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        IDLE:
          if (take) phase <= STEP;
        STEP:
          if (steps_done) begin
            phase       <= DRAIN;
            drain_count <= '0;
          end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            phase      <= PEAK;
            scan_count <= '0;
          end
        end
        PEAK: begin
          scan_count <= scan_count + 7'd1;
          if (peak_last) begin
            phase      <= FAR;
            scan_count <= '0;
          end
        end
        FAR: begin
          scan_count <= scan_count + 7'd1;
          if (far_last) phase <= DECIDE;
        end
        DECIDE:
          phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end
  end

  // PEAK SEARCH
  // Lag k is read through a two-stage 64:1 selection, then its strength is
  // formed, so the strength of lag k is ready three cycles after scan_count = k.
  logic signed [10:0] bank_re [8];
  logic signed [10:0] bank_im [8];
  logic signed [10:0] pick_re, pick_im;
  logic [5:0]         bank_lag, pick_lag, mag_lag;
  logic               bank_valid, pick_valid, mag_valid;
  logic [9:0]         mag;
  logic [9:0]         strength [LAGS];
  logic [9:0]         peak_strength, far_strength;
  logic [5:0]         peak_index;

  assign peak_last = mag_valid && mag_lag == 6'd63;
  assign far_last  = scan_count == 7'd63;

  function automatic logic [9:0] lag_magnitude(logic signed [10:0] re, logic signed [10:0] im);
    logic [10:0] a, b, high, low, blend;
    a     = re[10] ? 11'(-re) : 11'(re);
    b     = im[10] ? 11'(-im) : 11'(im);
    high  = (a > b) ? a : b;
    low   = (a > b) ? b : a;
    blend = high - (high >> 3) + (low >> 1);
    return 10'((blend > high) ? blend : high);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      pick_valid <= 1'b0;
      mag_valid  <= 1'b0;
    end else begin
      bank_valid <= phase == PEAK && scan_count < 7'd64;
      pick_valid <= bank_valid;
      mag_valid  <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      bank_re[g] <= acc_re[8*g + int'(scan_count[2:0])];
      bank_im[g] <= acc_im[8*g + int'(scan_count[2:0])];
    end
    bank_lag <= scan_count[5:0];

    pick_re  <= bank_re[bank_lag[5:3]];
    pick_im  <= bank_im[bank_lag[5:3]];
    pick_lag <= bank_lag;

    mag     <= lag_magnitude(pick_re, pick_im);
    mag_lag <= pick_lag;
  end

  // Strengths shift in during the peak pass and rotate once during the far
  // pass, so strength[63] is lag scan_count in the far pass.
  always_ff @(posedge clk) begin
    if (mag_valid) begin
      for (int k = LAGS-1; k > 0; k--) strength[k] <= strength[k-1];
      strength[0] <= mag;
    end else if (phase == FAR) begin
      for (int k = LAGS-1; k > 0; k--) strength[k] <= strength[k-1];
      strength[0] <= strength[LAGS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DRAIN) begin
      peak_strength <= '0;
      peak_index    <= '0;
      far_strength  <= '0;
    end else if (mag_valid && (mag > peak_strength || mag_lag == 6'd0)) begin
      peak_strength <= mag;
      peak_index    <= mag_lag;
    end else if (phase == FAR) begin
      logic [5:0] distance;
      distance = (scan_count[5:0] > peak_index) ? scan_count[5:0] - peak_index
                                                : peak_index - scan_count[5:0];
      if (distance >= 6'd2 && strength[LAGS-1] > far_strength)
        far_strength <= strength[LAGS-1];
    end
  end

  // SPECTRUM CHECK
  // The two divisions run during the peak pass. A ratio of 64 or more, and
  // r0 = 0, give 63.
  function automatic logic [22:0] wide_magnitude(logic signed [22:0] re, logic signed [22:0] im);
    logic [22:0] a, b, high, low, blend;
    a     = re[22] ? 23'(-re) : 23'(re);
    b     = im[22] ? 23'(-im) : 23'(im);
    high  = (a > b) ? a : b;
    low   = (a > b) ? b : a;
    blend = high - (high >> 3) + (low >> 1);
    return (blend > high) ? blend : high;
  endfunction

  logic [22:0] m1, m2, rest1, rest2;
  logic [5:0]  rho1, rho2;
  logic [2:0]  divide_step;
  logic        saturate1, saturate2;
  logic [23:0] twice1, twice2;

  assign twice1 = {rest1, 1'b0};
  assign twice2 = {rest2, 1'b0};

  always_ff @(posedge clk) begin
    if (phase == DRAIN) begin
      m1          <= wide_magnitude(r1_re, r1_im);
      m2          <= wide_magnitude(r2_re, r2_im);
      divide_step <= '0;
    end else if (phase == PEAK && divide_step != 3'd7) begin
      divide_step <= divide_step + 3'd1;
      if (divide_step == 3'd0) begin
        saturate1 <= m1 >= 23'(r0);
        saturate2 <= m2 >= 23'(r0);
        rest1     <= m1;
        rest2     <= m2;
        rho1      <= '0;
        rho2      <= '0;
      end else begin
        rho1 <= {rho1[4:0], twice1 >= 24'(r0)};
        rho2 <= {rho2[4:0], twice2 >= 24'(r0)};
        rest1 <= 23'((twice1 >= 24'(r0)) ? twice1 - 24'(r0) : twice1);
        rest2 <= 23'((twice2 >= 24'(r0)) ? twice2 - 24'(r0) : twice2);
      end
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
        result.spectrum <= '0;
      end
    end
  end

endmodule
