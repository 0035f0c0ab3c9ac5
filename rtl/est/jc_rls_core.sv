// RLS update datapath of four interleaved chains on fourteen multipliers.
module jc_rls_core
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input  logic              clk,
  input  logic [2:0]        phase,          // 0 to 6, an update starts at 0

  // SLOT, TAKEN IN PHASE 6
  input  slot_t             slot,
  input  csample_t [2:0]    u,              // u[0] is x(n-L+1)
  input  csample_t          y,

  // SETTINGS
  input  logic [4:0]        lambda_shift,
  input  logic signed [5:0] p_bound_log2,

  // STATE OF THE LAST CHAIN TO FINISH, PHASE 0
  output pstate_t           tail_p,
  output taps_t             tail_taps,
  output spectrum_t         tail_spectrum
);

  // PHASE COPIES
  // Every group of users decodes its own registered copy of the phase, one-hot
  // where it enables registers or picks data, to keep each fan-out local and
  // the wrapper's own counter lightly loaded.
  logic [2:0] phase_next;
  logic [2:0] phase_sh, phase_pu, phase_rc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] at_ring, at_p, at_s;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_next = (phase == 3'd6) ? 3'd0 : phase + 3'd1;

  (* keep *) always_ff @(posedge clk) phase_sh <= phase_next;
  (* keep *) always_ff @(posedge clk) phase_pu <= phase_next;
  (* keep *) always_ff @(posedge clk) phase_rc <= phase_next;
  (* keep *) always_ff @(posedge clk) at_ring  <= 7'd1 << phase_next;
  (* keep *) always_ff @(posedge clk) at_p     <= 7'd1 << phase_next;
  (* keep *) always_ff @(posedge clk) at_s     <= 7'd1 << phase_next;

  // SLOT WINDOWS
  // Window w holds the update that is 7w to 7w+6 cycles old.
  typedef struct packed {
    slot_kind_t        kind;
    logic signed [7:0] exponent;
    logic signed [6:0] shift;
    logic              forget;
    logic [3:0]        npi;
    logic signed [7:0] p_shift;
    logic signed [7:0] t_shift;
  } scalars_t;

  scalars_t [3:0]         sc;
  csample_t [1:0][2:0]    win_u;
  csample_t [1:0]         win_y;
  operand_t [1:0][5:0]    win_neg;      // -re0 -im0 -re1 -im1 -re2 -im2
  logic              forget_now;   // found in cycle 1
  logic [3:0]        npi_now;      // found in cycle 5
  logic [3:0]        rc_shift;     // eg + 1, cycles 11 to 17

  always_ff @(posedge clk)
    if (at_ring[6]) begin
      sc[0]    <= '{kind: slot.kind, exponent: slot.exponent, shift: slot.shift, default: '0};
      for (int i = 0; i < 3; i++) begin
        win_neg[0][2*i]   <= -operand_t'(u[i].re);
        win_neg[0][2*i+1] <= -operand_t'(u[i].im);
      end
      win_neg[1] <= win_neg[0];
      win_u[0] <= u;
      win_y[0] <= y;
      win_u[1] <= win_u[0];
      win_y[1] <= win_y[0];
      for (int w = 1; w < 4; w++)
        sc[w] <= sc[w-1];
    end else begin
      // per-update scalars as they are found
      if (at_ring[1])
        sc[0].forget <= forget_now;
      if (at_ring[5])
        sc[0].npi <= npi_now;
      if (at_ring[0]) begin
        sc[1].p_shift <= 8'(2 * int'(sc[1].npi) + int'(sc[1].exponent) - 20);
        sc[1].t_shift <= 8'(int'(sc[1].npi) + int'(sc[1].exponent) - 15);
      end
    end

  function automatic logic runs(input slot_kind_t kind);
    return kind == SLOT_RUN;
  endfunction

  // Sample views
  function automatic operand_t op_s(input sample_t v);
    return operand_t'(v);
  endfunction


  // P RING
  // pos[0] is written by the update units and rounded for P·v. pos[1] to
  // pos[3] delay each group to its update unit 21 cycles later. A group moves
  // on in the phase that the next chain overwrites it in pos[0]: group 0 in
  // phase 4, group 1 in phase 5, group 2 in phase 6.
  pstate_t [3:0] pos;

  always_ff @(posedge clk) begin
    if (at_ring[4])
      for (int w = 1; w < 4; w++) begin
        pos[w].p00  <= pos[w-1].p00;
        pos[w].p01r <= pos[w-1].p01r;
        pos[w].p01i <= pos[w-1].p01i;
      end
    if (at_ring[5])
      for (int w = 1; w < 4; w++) begin
        pos[w].p02r <= pos[w-1].p02r;
        pos[w].p11  <= pos[w-1].p11;
        pos[w].p02i <= pos[w-1].p02i;
      end
    if (at_ring[6])
      for (int w = 1; w < 4; w++) begin
        pos[w].p12r <= pos[w-1].p12r;
        pos[w].p22  <= pos[w-1].p22;
        pos[w].p12i <= pos[w-1].p12i;
      end
  end

  // P OPERANDS
  // Step 1 for the group just written to pos[0], 26 to 28 cycles into the
  // update. The units keep a copy of what they wrote, so three rounders do.
  mword_t [2:0] written;
  operand_t p18_00, p18_01r, p18_01i, p18_02r, p18_11, p18_02i, p18_12r, p18_22, p18_12i;

  always_ff @(posedge clk) begin
    if (at_p[5]) begin
      p18_00  <= p_op(written[0]);
      p18_01r <= p_op(written[1]);
      p18_01i <= p_op(written[2]);
    end
    if (at_p[6]) begin
      p18_02r <= p_op(written[0]);
      p18_11  <= p_op(written[1]);
      p18_02i <= p_op(written[2]);
    end
    if (at_p[0]) begin
      p18_12r <= p_op(written[0]);
      p18_22  <= p_op(written[1]);
      p18_12i <= p_op(written[2]);
    end
  end

  // FORGETTING TEST
  // Uses the diagonals before the update, in pos[0] in cycles 0 and 1. A
  // diagonal of at least 2^bound stops it. Diagonals are positive, so the OR
  // of the three has a bit from bound up exactly when one of them reaches
  // it. The mask of those bits is formed from the slot's registered exponent
  // in cycle 0, and the flag in cycle 1. The bound is clamped to 37 and the
  // mask shifted from ones, which takes a few LUTs a bit instead of a
  // compare.
  logic signed [9:0] bound_base;
  logic [35:0]       bound_mask;
  logic              bound_low;   // bound <= 0

  always_ff @(posedge clk)
    bound_base <= 10'(p_bound_log2) + 10'sd34;

  always_ff @(posedge clk)
    if (at_ring[0]) begin
      logic signed [9:0] bound;
      logic [5:0]        start;
      bound      = bound_base - 10'(sc[0].exponent);
      start      = (bound[9:6] != '0) ? 6'd37 : bound[5:0];
      bound_low  <= bound[9] || bound == '0;
      bound_mask <= {36{1'b1}} << start;
    end

  assign forget_now = !bound_low && ((pos[0].p00 | pos[0].p11 | pos[0].p22) & bound_mask) == '0;

  // MULTIPLIERS
  // Operands are loaded in the cycle before the product, which is registered
  // at the end of its own cycle.
  operand_t [13:0] opa;
  operand_t [13:0] opb;
  product_t [13:0] prod;

  product_t [13:0] prod_now;

  always_comb
    for (int l = 0; l < 14; l++)
      prod_now[l] = opa[l] * opb[l];

  always_ff @(posedge clk)
    prod <= prod_now;

  // Values the operand loads use, defined further down
  operand_t [5:0] pi18_new;   // pi18 being rounded, cycle 6
  operand_t [5:0] pi18_b;     // pi18, cycles 14 to 20
  operand_t [3:0] k_now;      // gain parts being rounded from lanes 10 to 13
  operand_t [1:0] k0_tap;     // k0 again, for lanes 6 to 9
  operand_t [1:0] k_far;      // k1, then k2, again for lanes 6 to 13
  operand_t [5:2] k_reg;      // k1r k1i k2r k2i, from cycles 19 and 20
  operand_t e_re, e_im;     // a-priori error, cycles 15 to 21
  operand_t rc_n1_seed, rc_n1_mant, rc_n2_seed, rc_n2_step, rc_r_now;
  taps_t [3:0] tap_ring;

  // OPERAND LOADS
  // Operands from registers go through the phase multiplexer. Those that are
  // formed in the load cycle itself (gains, pi18, the Newton terms and the
  // seed) bypass it through a final 2:1 multiplexer. The phase multiplexer's
  // output is kept, so that synthesis leaves the late operands at the end.
  // A lane and phase that the table leaves out loads zero, because its
  // product is never read.
  operand_t [6:0][13:0] a_cand, b_cand;   // operand of each lane in each load phase
  (* keep *) operand_t [13:0] a_next, b_next;
  operand_t [13:0] a_late, b_late, a_fast;
  logic     [13:0] a_use_late, b_use_late, a_use_fast;
  (* keep *) operand_t [13:0] a_slow;

  // The operand loads share one one-hot copy of the phase. The phase
  // multiplexer is an OR of the picked candidates, so that a lane pays only
  // for the phases it uses.
  logic [6:0] load_at;

  (* keep *) always_ff @(posedge clk) load_at <= 7'd1 << phase_next;

  operand_t [5:0]  h18;   // rounded taps for the error, cycles 10 to 16

  // Two rounders take one tap each in cycles 7 to 9.
  tap_t h_pick [2];

  always_comb
    if (at_s[0]) begin
      h_pick[0] = tap_ring[1].h0r;  h_pick[1] = tap_ring[1].h0i;
    end else if (at_s[1]) begin
      h_pick[0] = tap_ring[1].h1r;  h_pick[1] = tap_ring[1].h1i;
    end else begin
      h_pick[0] = tap_ring[1].h2r;  h_pick[1] = tap_ring[1].h2i;
    end

  always_ff @(posedge clk)
    for (int t = 0; t < 3; t++)
      if (at_s[t]) begin
        h18[2*t]   <= h_op(h_pick[0]);
        h18[2*t+1] <= h_op(h_pick[1]);
      end

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    csample_t u0, u1, u2;   // some parts are only used negated
    /* verilator lint_on UNUSEDSIGNAL */
    csample_t v0, v1, v2;
    u0 = win_u[0][0];  u1 = win_u[0][1];  u2 = win_u[0][2];
    v0 = win_u[1][0];  v1 = win_u[1][1];  v2 = win_u[1][2];
    a_cand = '0;
    b_cand = '0;
    // P·v row 0, Re on lanes 0-4, Im on lanes 5-9
    a_cand[0][0] = p18_00;   b_cand[0][0] = op_s(u0.re);
    a_cand[0][1] = p18_01r;  b_cand[0][1] = op_s(u1.re);
    a_cand[0][2] = p18_01i;  b_cand[0][2] = op_s(u1.im);
    a_cand[0][3] = p18_02r;  b_cand[0][3] = op_s(u2.re);
    a_cand[0][4] = p18_02i;  b_cand[0][4] = op_s(u2.im);
    a_cand[0][5] = p18_00;   b_cand[0][5] = win_neg[0][1];
    a_cand[0][6] = p18_01i;  b_cand[0][6] = op_s(u1.re);
    a_cand[0][7] = p18_01r;  b_cand[0][7] = win_neg[0][3];
    a_cand[0][8] = p18_02i;  b_cand[0][8] = op_s(u2.re);
    a_cand[0][9] = p18_02r;  b_cand[0][9] = win_neg[0][5];
    // Newton product r0 d
    a_cand[0][10] = rc_n2_seed;
    // P·v row 1
    a_cand[1][0] = p18_11;   b_cand[1][0] = op_s(u1.re);
    a_cand[1][1] = p18_01r;  b_cand[1][1] = op_s(u0.re);
    a_cand[1][2] = p18_01i;  b_cand[1][2] = win_neg[0][1];
    a_cand[1][3] = p18_12r;  b_cand[1][3] = op_s(u2.re);
    a_cand[1][4] = p18_12i;  b_cand[1][4] = op_s(u2.im);
    a_cand[1][5] = p18_11;   b_cand[1][5] = win_neg[0][3];
    a_cand[1][6] = p18_01i;  b_cand[1][6] = win_neg[0][0];
    a_cand[1][7] = p18_01r;  b_cand[1][7] = win_neg[0][1];
    a_cand[1][8] = p18_12i;  b_cand[1][8] = op_s(u2.re);
    a_cand[1][9] = p18_12r;  b_cand[1][9] = win_neg[0][5];
    // lag-one sum, u1 conj(u2), Im on lanes 10 and 11, Re on 12 and 13 as
    // the power in phase 6, so that one pair sum serves both
    a_cand[1][10] = op_s(u1.im);  b_cand[1][10] = op_s(u2.re);
    a_cand[1][11] = op_s(u1.re);  b_cand[1][11] = win_neg[0][5];
    a_cand[1][12] = op_s(u1.re);  b_cand[1][12] = op_s(u2.re);
    a_cand[1][13] = op_s(u1.im);  b_cand[1][13] = op_s(u2.im);
    // P·v row 2
    a_cand[2][0] = p18_22;   b_cand[2][0] = op_s(u2.re);
    a_cand[2][1] = p18_02r;  b_cand[2][1] = op_s(u0.re);
    a_cand[2][2] = p18_02i;  b_cand[2][2] = win_neg[0][1];
    a_cand[2][3] = p18_12r;  b_cand[2][3] = op_s(u1.re);
    a_cand[2][4] = p18_12i;  b_cand[2][4] = win_neg[0][3];
    a_cand[2][5] = p18_22;   b_cand[2][5] = win_neg[0][5];
    a_cand[2][6] = p18_02i;  b_cand[2][6] = win_neg[0][0];
    a_cand[2][7] = p18_02r;  b_cand[2][7] = win_neg[0][1];
    a_cand[2][8] = p18_12i;  b_cand[2][8] = win_neg[0][2];
    a_cand[2][9] = p18_12r;  b_cand[2][9] = win_neg[0][3];
    // gain vector k0, k1
    a_cand[2][10] = pi18_b[0];
    a_cand[2][11] = pi18_b[1];
    a_cand[2][12] = pi18_b[2];
    a_cand[2][13] = pi18_b[3];
    // a-priori error, Re(u^T h) on lanes 0-4 and 10, Im on lanes 5-9
    // and 11, so that the pi adders take five terms of each. Lane 5
    // takes h0 like lane 0, so the two share their A operand register.
    a_cand[3][0]  = h18[0];  b_cand[3][0]  = op_s(v0.re);
    a_cand[3][1]  = h18[1];  b_cand[3][1]  = win_neg[1][1];
    a_cand[3][2]  = h18[2];  b_cand[3][2]  = op_s(v1.re);
    a_cand[3][3]  = h18[3];  b_cand[3][3]  = win_neg[1][3];
    a_cand[3][4]  = h18[4];  b_cand[3][4]  = op_s(v2.re);
    a_cand[3][5]  = h18[0];  b_cand[3][5]  = op_s(v0.im);
    a_cand[3][6]  = h18[1];  b_cand[3][6]  = op_s(v0.re);
    a_cand[3][7]  = h18[3];  b_cand[3][7]  = op_s(v1.re);
    a_cand[3][8]  = h18[2];  b_cand[3][8]  = op_s(v1.im);
    a_cand[3][9]  = h18[5];  b_cand[3][9]  = op_s(v2.re);
    a_cand[3][10] = h18[5];  b_cand[3][10] = win_neg[1][5];
    a_cand[3][11] = h18[4];  b_cand[3][11] = op_s(v2.im);
    // gain vector k2, with the reciprocal that lanes 12 and 13 keep
    a_cand[3][12] = pi18_b[4];
    a_cand[3][13] = pi18_b[5];
    // P update group 0: p00, p01r, p01i
    b_cand[4][0] = pi18_b[0];
    b_cand[4][1] = pi18_b[1];
    b_cand[4][2] = pi18_b[2];
    b_cand[4][3] = pi18_b[3];
    b_cand[4][4] = pi18_b[2];
    b_cand[4][5] = pi18_b[3];
    // tap steps k0 e and k1 e
    b_cand[4][6]  = e_re;
    b_cand[4][7]  = e_im;
    b_cand[4][8]  = e_im;
    b_cand[4][9]  = e_re;
    b_cand[4][10] = e_re;
    b_cand[4][11] = e_im;
    b_cand[4][12] = e_im;
    b_cand[4][13] = e_re;
    // P update group 1: p02r, p11, p02i. Lanes 0, 1, 4 and 5 keep the k0
    // parts they took in phase 4.
    b_cand[5][0] = pi18_b[4];
    b_cand[5][1] = pi18_b[5];
    a_cand[5][2] = k_reg[2];  b_cand[5][2] = pi18_b[2];
    a_cand[5][3] = k_reg[3];  b_cand[5][3] = pi18_b[3];
    b_cand[5][4] = pi18_b[4];
    b_cand[5][5] = pi18_b[5];
    // tap step k2 e
    b_cand[5][6] = e_re;
    b_cand[5][7] = e_im;
    b_cand[5][8] = e_im;
    b_cand[5][9] = e_re;
    // Newton product g r0
    b_cand[5][10] = rc_n1_mant;
    // P update group 2: p12r, p22, p12i
    a_cand[6][0] = k_reg[2];  b_cand[6][0] = pi18_b[4];
    a_cand[6][1] = k_reg[3];  b_cand[6][1] = pi18_b[5];
    a_cand[6][2] = k_reg[4];  b_cand[6][2] = pi18_b[4];
    a_cand[6][3] = k_reg[5];  b_cand[6][3] = pi18_b[5];
    a_cand[6][4] = k_reg[3];  b_cand[6][4] = pi18_b[4];
    a_cand[6][5] = k_reg[2];  b_cand[6][5] = pi18_b[5];
    // quadratic form Re(u pi18)
    b_cand[6][6]  = op_s(u0.re);
    b_cand[6][7]  = win_neg[0][1];
    b_cand[6][8]  = op_s(u1.re);
    b_cand[6][9]  = win_neg[0][3];
    b_cand[6][10] = op_s(u2.re);
    b_cand[6][11] = win_neg[0][5];
    // reference power |u1|^2
    a_cand[6][12] = op_s(u1.re);  b_cand[6][12] = op_s(u1.re);
    a_cand[6][13] = op_s(u1.im);  b_cand[6][13] = op_s(u1.im);
  end

  // Operands formed in the load cycle, and the pick of each lane. pi18 is the
  // latest of them and takes the last multiplexer of lanes 6 to 11, in front
  // of the other late operands, which go ahead of the phase multiplexer.
  always_comb begin
    a_late = '0;
    b_late = '0;
    a_fast = '0;
    a_use_fast = '0;
    for (int l = 0; l < 14; l++) begin
      a_use_late[l] = load_at[4];
      b_use_late[l] = 1'b0;
    end

    // gains: k0 and k1 in phase 4, k2 on lanes 6 to 9 in phase 5
    a_late[0] = k_now[0];  a_late[1] = k_now[1];  a_late[2] = k_now[0];
    a_late[3] = k_now[1];  a_late[4] = k_now[1];  a_late[5] = k_now[0];
    for (int l = 6; l < 10; l++) begin
      a_use_late[l] = load_at[4] || load_at[5];
      a_late[l] = load_at[4] ? k0_tap[l % 2] : k_far[l % 2];
    end
    a_use_late[10] = load_at[4] || load_at[5];
    a_late[10] = load_at[4] ? k_far[0] : rc_n1_seed;
    a_late[11] = k_far[1];
    a_late[12] = k_far[0];
    a_late[13] = k_far[1];

    // pi18 into the quadratic form in phase 6
    for (int l = 6; l < 12; l++) begin
      a_use_fast[l] = load_at[6];
      a_fast[l] = pi18_new[l - 6];
    end

    // Newton terms and the reciprocal
    b_use_late[10] = load_at[0] || load_at[2];
    b_late[10] = load_at[0] ? rc_n2_step : rc_r_now;
    for (int l = 11; l < 14; l++) begin
      b_use_late[l] = load_at[2];
      b_late[l] = rc_r_now;
    end
  end

  for (genvar l = 0; l < 14; l++) begin : g_load
    always_comb begin
      a_next[l] = '0;
      b_next[l] = '0;
      for (int p = 0; p < 7; p++) begin
        a_next[l] |= load_at[p] ? a_cand[p][l] : '0;
        b_next[l] |= load_at[p] ? b_cand[p][l] : '0;
      end
    end
    assign a_slow[l] = a_use_late[l] ? a_late[l] : a_next[l];
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 14; l++) begin
      if (!(l inside {0, 1, 4, 5} && load_at[5]))
        opa[l] <= a_use_fast[l] ? a_fast[l] : a_slow[l];
      if (!(l inside {12, 13} && load_at[3]))
        opb[l] <= b_use_late[l] ? b_late[l] : b_next[l];
    end

  // PI AND ITS NORMALIZATION
  // Row r's parts are summed r+2 cycles into the update. n_pi comes from all
  // six parts in cycle 5 and the rounding in cycle 6.
  part_t [5:0]        pi_part;   // pi0r pi0i pi1r pi1i pi2r pi2i
  operand_t [5:0]     pi18_a;

  // The parts of pi and the fit (six terms below 2^28) are below 2^31, so
  // 32-bit sums are exact.
  logic signed [31:0] five_re, five_im;   // also the first five terms of the fit
  logic signed [31:0] pair_sum [4];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    jc_rls_add #(.W(32)) u_pair (.a(32'(prod[2*i+(i/2)])), .b(32'(prod[2*i+1+(i/2)])), .sub(1'b0),
                                 .sum(pair_sum[i]));
  end

  // The two pair sums and the fifth term meet in a carry-save layer of LUTs
  // and one more chain, so that a sum has two chains in a row, not three.
  logic [31:0] save_re, save_im, carry_re, carry_im;

  always_comb begin
    logic [31:0] fifth_re, fifth_im;
    fifth_re = 32'(prod[4]);
    fifth_im = 32'(prod[9]);
    save_re  = pair_sum[0] ^ pair_sum[1] ^ fifth_re;
    save_im  = pair_sum[2] ^ pair_sum[3] ^ fifth_im;
    carry_re = {(pair_sum[0][30:0] & pair_sum[1][30:0]) | (pair_sum[0][30:0] & fifth_re[30:0])
                | (pair_sum[1][30:0] & fifth_re[30:0]), 1'b0};
    carry_im = {(pair_sum[2][30:0] & pair_sum[3][30:0]) | (pair_sum[2][30:0] & fifth_im[30:0])
                | (pair_sum[3][30:0] & fifth_im[30:0]), 1'b0};
  end

  jc_rls_add #(.W(32)) u_five_re (.a(save_re), .b(carry_re), .sub(1'b0), .sum(five_re));
  jc_rls_add #(.W(32)) u_five_im (.a(save_im), .b(carry_im), .sub(1'b0), .sum(five_im));

  always_ff @(posedge clk) begin
    if (at_p[2]) begin pi_part[0] <= five_re; pi_part[1] <= five_im; end
    if (at_p[3]) begin pi_part[2] <= five_re; pi_part[3] <= five_im; end
    if (at_p[4]) begin pi_part[4] <= five_re; pi_part[5] <= five_im; end
  end

  // The magnitudes of rows 0 and 1 are ORed as their parts arrive, so that
  // cycle 5 adds only row 2 before the encoder. Bits 30 to 16 decide n_pi.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] high_mag(input part_t v);
    return v[30:16] ^ {15{v[31]}};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [14:0] mag_or;
  logic [14:0] ored;

  always_ff @(posedge clk)
    if (at_p[3])
      mag_or <= high_mag(pi_part[0]) | high_mag(pi_part[1]);
    else if (at_p[4])
      mag_or <= mag_or | high_mag(pi_part[2]) | high_mag(pi_part[3]);

  always_comb begin
    ored = mag_or | high_mag(pi_part[4]) | high_mag(pi_part[5]);
    npi_now = '0;
    for (int b = 0; b < 15; b++)
      if (ored[b])
        npi_now = 4'(b + 1);
  end

  // Each part rounds with its own copy of n_pi, split into the two bits of
  // the coarse shift, the upper bit of the fine shift and the last bit in
  // both senses, to keep each fan-out local. The rounding is pi_op's, with
  // the last shift step in the carry chain of the increment.
  for (genvar i = 0; i < 6; i++) begin : g_npi
    logic [1:0] coarse;
    logic       fine_two, fine_one, fine_zero;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] t;
    logic [18:0]        rounded;   // the result is bits 17 to 0
    /* verilator lint_on UNUSEDSIGNAL */

    (* keep *) always_ff @(posedge clk)
      if (at_p[5]) begin
        coarse    <= npi_now[3:2];
        fine_two  <= npi_now[1];
        fine_one  <= npi_now[0];
        fine_zero <= !npi_now[0];
      end

    always_comb begin
      t = {pi_part[i], 1'b0};
      t = t >>> {coarse, 2'b00};
      t = t >>> {fine_two, 1'b0};
    end

    jc_rls_round #(.W(19)) u_round (.value(t[19:0]), .step(fine_one), .hold(fine_zero), .rounded(rounded));

    assign pi18_new[i] = rounded[17:0];
  end

  always_ff @(posedge clk) begin
    if (at_p[6])
      pi18_a <= pi18_new;
    if (at_p[6])
      pi18_b <= pi18_a;
  end

  // DENOMINATOR
  // q in cycle 8, gamma in cycle 10. gamma is formed scaled by 2^-(A-17), as
  // 2^17 - 2^(17-m) + (q >> (A_raw - 17)). The low A - 17 bits of
  // 2^A - 2^(A-m) are zero and the floor 2^(A-1) is a multiple of 2^(A-17),
  // so the mantissa and exponent of step 6 come out the same, and the A > 40
  // limit of step 5 folds into the one shift of q. A_raw is at least 16,
  // where the scaling is a doubling.
  logic signed [33:0] quad;
  logic signed [8:0]  align_raw;
  logic               quad_up;      // A_raw = 16
  logic [5:0]         quad_down;    // A_raw - 17, at most 33
  logic signed [34:0] gamma_base;
  logic signed [34:0] quad_scaled;
  logic signed [34:0] gamma;

  // lambda_shift holds through a job, so gamma's base and the forgetting
  // shift beyond 10 are registered.
  logic [2:0] lambda_extra;

  always_ff @(posedge clk)
    lambda_extra <= (lambda_shift < 5'd10) ? 3'd0 : (lambda_shift > 5'd16) ? 3'd6 : 3'(lambda_shift - 5'd10);

  always_ff @(posedge clk)
    case (lambda_shift)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10:
                gamma_base <= 35'sd131072 - 35'sd128;
      5'd11:    gamma_base <= 35'sd131072 - 35'sd64;
      5'd12:    gamma_base <= 35'sd131072 - 35'sd32;
      5'd13:    gamma_base <= 35'sd131072 - 35'sd16;
      5'd14:    gamma_base <= 35'sd131072 - 35'sd8;
      5'd15:    gamma_base <= 35'sd131072 - 35'sd4;
      default:  gamma_base <= 35'sd131072 - 35'sd2;
    endcase

  // Six terms below 2^27 each, summed in cycle 8 as three pairs, a
  // carry-save layer and one chain. q is shifted in cycle 9, and gamma is
  // summed in cycle 10 in front of its leading one.
  logic signed [31:0] quad_pair [3];
  logic [31:0]        quad_save, quad_carry;
  logic signed [31:0] quad_six;

  for (genvar i = 0; i < 3; i++) begin : g_quad
    jc_rls_add #(.W(32)) u_quad (.a(32'(prod[6+2*i])), .b(32'(prod[7+2*i])), .sub(1'b0), .sum(quad_pair[i]));
  end

  assign quad_save  = quad_pair[0] ^ quad_pair[1] ^ quad_pair[2];
  assign quad_carry = {(quad_pair[0][30:0] & quad_pair[1][30:0]) | (quad_pair[0][30:0] & quad_pair[2][30:0])
                       | (quad_pair[1][30:0] & quad_pair[2][30:0]), 1'b0};

  jc_rls_add #(.W(32)) u_quad_six (.a(quad_save), .b(quad_carry), .sub(1'b0), .sum(quad_six));
  jc_rls_add #(.W(35)) u_gamma (.a(gamma_base), .b(quad_scaled), .sub(1'b0), .sum(gamma));

  always_ff @(posedge clk) begin
    if (at_p[1])
      quad <= 34'(quad_six);

    // A_raw is formed in cycle 6 and turned into the shift of q in cycle 7
    if (at_p[6])
      align_raw <= 9'sd38 - 9'(sc[0].npi) - 9'(sc[0].exponent);
    if (at_p[0]) begin
      quad_up   <= align_raw <= 9'sd16;
      quad_down <= (align_raw > 9'sd50) ? 6'd33 : (align_raw > 9'sd17) ? 6'(align_raw - 9'sd17) : 6'd0;
    end

    if (at_p[2])
      quad_scaled <= quad_up ? 35'(quad) <<< 1 : 35'(quad >>> quad_down);
  end

  // RECIPROCAL
  jc_rls_recip #(.SEED_FILE(SEED_FILE)) u_recip (
    .clk     (clk),
    .phase   (phase_rc),
    .gamma   (gamma),
    .product (prod[10]),
    .n1_seed (rc_n1_seed),
    .n1_mant (rc_n1_mant),
    .n2_seed (rc_n2_seed),
    .n2_step (rc_n2_step),
    .r_now   (rc_r_now),
    .k_shift (rc_shift)
  );

  // GAIN VECTOR
  // Lanes 10 to 13 give k0 and k1 in cycle 17, lanes 12 and 13 give k2 in
  // cycle 18. The shift by eg + 1 is split: each product takes the step of
  // four or eight as it leaves the multiplier and the rest in the next cycle,
  // with the rounding on the way into the operand registers. The gains go to
  // lanes far apart, so each group of lanes rounds its own copy, and every
  // copy has its own shift registers:
  //   0 to 3  k0, k1 (k2 for k_reg) for lanes 0 to 5 and k_reg
  //   4, 5    k0 for lanes 6 to 9
  //   6, 7    k1 for lanes 10 to 13 and k2 for lanes 6 to 9
  localparam int GAINS = 8;
  localparam int GAIN_LANE [GAINS] = '{10, 11, 12, 13, 10, 11, 12, 13};

  operand_t           k_copy [GAINS];

  for (genvar i = 0; i < GAINS; i++) begin : g_gain
    logic               eight;     // bit 3 of eg + 1
    logic               four;      // bit 2 of eg + 1
    logic               two;       // bit 1 of eg + 1
    logic               one, zero; // bit 0 of eg + 1, and its complement
    logic signed [21:0] shifted;
    logic signed [21:0] t;
    logic signed [21:0] halved;    // (t >> low + 1) >> 1, before the limits

    (* keep *) always_ff @(posedge clk)
      if (at_p[0]) begin
        eight <= rc_shift[3];
        four  <= rc_shift[2];
        two   <= rc_shift[1];
        one   <= rc_shift[0];
        zero  <= !rc_shift[0];
      end

    assign t = prod_now[GAIN_LANE[i]][35:14];

    (* keep *) always_ff @(posedge clk)
      shifted <= eight ? t >>> 8 : four ? t >>> 4 : t;

    // k_round's saturation on the chain's sum, which is its u[22:1]
    logic signed [21:0] by_two;

    assign by_two = shifted >>> {two, 1'b0};

    jc_rls_round #(.W(22)) u_round (.value({by_two[21], by_two}), .step(one), .hold(zero), .rounded(halved));

    assign k_copy[i] = (halved[21:17] != {5{halved[21]}}) ? {halved[21], {17{!halved[21]}}} : halved[17:0];
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      k_now[i] = k_copy[i];
    for (int i = 0; i < 2; i++) begin
      k0_tap[i] = k_copy[4+i];
      k_far[i]  = k_copy[6+i];
    end
  end

  // The gains of a slot that does not run are kept too. Its P products are
  // never read, because the shifters take the old words or the units add no
  // step.
  always_ff @(posedge clk) begin
    if (at_p[4])
      k_reg[3:2] <= k_now[3:2];
    if (at_p[5])
      k_reg[5:4] <= k_now[3:2];
  end

  // A-PRIORI ERROR
  // The first five terms leave the pi adders in cycle 12, the sixth is added
  // in cycle 13 and the error is rounded in cycle 14. The tap step
  // multipliers first take it in cycle 18.
  logic signed [31:0] five_re_q, five_im_q, last_re_q, last_im_q;
  logic signed [31:0] six_re, six_im;
  logic signed [31:0] six_re_q, six_im_q;
  csample_t           y_q;

  jc_rls_add #(.W(32)) u_six_re (.a(five_re_q), .b(last_re_q), .sub(1'b0), .sum(six_re));
  jc_rls_add #(.W(32)) u_six_im (.a(five_im_q), .b(last_im_q), .sub(1'b0), .sum(six_im));

  always_ff @(posedge clk) begin
    if (at_p[5]) begin
      five_re_q <= five_re;
      five_im_q <= five_im;
      last_re_q <= 32'(prod[10]);
      last_im_q <= 32'(prod[11]);
    end
    if (at_p[6]) begin
      six_re_q <= six_re;
      six_im_q <= six_im;
      y_q      <= win_y[1];
    end
    if (at_p[0]) begin
      e_re <= e_op(y_q.re, 34'(six_re_q));
      e_im <= e_op(y_q.im, 34'(six_im_q));
    end
  end

  // TAP STEPS
  // Steps of taps 0 and 1 are summed in cycle 20, tap 2 in cycle 21. They
  // wait for the shared shifters, free in cycles 24 and 25. The real part is
  // a difference, because e can sit at -2^17 where a negated operand would
  // wrap.
  step_t [5:0] step;   // h0r h0i h1r h1i h2r h2i

  always_ff @(posedge clk) begin
    if (at_p[6]) begin
      step[0] <= 37'(prod[6]) - 37'(prod[7]);
      step[1] <= 37'(prod[8]) + 37'(prod[9]);
      step[2] <= 37'(prod[10]) - 37'(prod[11]);
      step[3] <= 37'(prod[12]) + 37'(prod[13]);
    end
    if (at_p[0]) begin
      step[4] <= 37'(prod[6]) - 37'(prod[7]);
      step[5] <= 37'(prod[8]) + 37'(prod[9]);
    end
  end

  // P UPDATE PRODUCTS
  // Unit 0 updates p00, p02r, p12r, unit 1 p01r, p11, p22 and unit 2 p01i,
  // p02i, p12i. Group g's w is summed in cycle 20+g.
  step_t [2:0] w_sum;

  always_comb begin
    w_sum[0] = 37'(prod[0]) + 37'(prod[1]);
    w_sum[1] = 37'(prod[2]) + 37'(prod[3]);
    w_sum[2] = 37'(prod[4]) - 37'(prod[5]);
  end

  // SHARED SHIFTERS
  // Cycles 21 to 23 start the shifts of the P steps of groups 0 to 2 (or of
  // the old words in a renormalization), cycles 24 and 25 those of the tap
  // steps. A shift takes two cycles. Each value is picked in the cycle before
  // and each amount two cycles before, so the shifters start from registers.
  step_t [2:0]          sh_value;
  shifted_t [2:0]       sh_out;
  shifted_t [2:0]       sh_q;
  mword_t [2:0]         old, old_q, old_d1;

  // Group g of pos[3] is read in cycle 20+g, for the shift of a
  // renormalization and for the update unit's source word. In a lag move,
  // units 1 and 2 read the word that takes the old one's place instead. The
  // words of group 2 are still in pos[2] in cycle 20, and the move flags are
  // registered from the window that the slot is in.
  logic old_up, old_down, take_12;

  always_ff @(posedge clk)
    if (phase_sh inside {3'd5, 3'd6}) begin
      old_up   <= sc[2].kind == SLOT_LAG_UP;
      old_down <= sc[2].kind == SLOT_LAG_DN;
    end else begin
      old_up   <= sc[3].kind == SLOT_LAG_UP;
      old_down <= sc[3].kind == SLOT_LAG_DN;
    end

  always_comb begin
    case (phase_sh)
      3'd6: begin
        old[0] = pos[3].p00;
        old[1] = old_up ? pos[2].p12r : pos[3].p01r;
        old[2] = old_up ? pos[2].p12i : pos[3].p01i;
      end
      3'd0: begin
        old[0] = pos[3].p02r;
        old[1] = old_up ? pos[3].p22 : old_down ? pos[3].p00 : pos[3].p11;
        old[2] = pos[3].p02i;
      end
      default: begin
        old[0] = pos[3].p12r;
        old[1] = take_12 ? pos[3].p11 : pos[3].p22;
        old[2] = old_down ? pos[3].p01i : pos[3].p12i;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    old_q  <= old;
    old_d1 <= old_q;
    for (int i = 0; i < 3; i++)
      case (phase_sh)
        3'd6:       sh_value[i] <= (sc[2].kind == SLOT_RENORM) ? step_t'(old[i]) : w_sum[i];
        3'd0, 3'd1: sh_value[i] <= (sc[3].kind == SLOT_RENORM) ? step_t'(old[i]) : w_sum[i];
        3'd2:       sh_value[i] <= step[i];
        default:    sh_value[i] <= step[i+3];
      endcase
  end

  // Each shifter decodes its own copy of the amount.
  for (genvar i = 0; i < 3; i++) begin : g_shift
    logic signed [7:0] amount;

    (* keep *) always_ff @(posedge clk)
      case (phase_sh)
        3'd5, 3'd6: amount <= (sc[2].kind == SLOT_RENORM) ? -8'(sc[2].shift) : sc[2].p_shift;
        3'd0:       amount <= (sc[3].kind == SLOT_RENORM) ? -8'(sc[3].shift) : sc[3].p_shift;
        default:    amount <= sc[3].t_shift;
      endcase

    jc_rls_shift u_shift (.clk(clk), .value(sh_value[i]), .amount(amount), .result(sh_out[i]));
  end

  // A shifted step that its slot does not add is cleared as it is
  // registered, so that the P units and the tap adders take it ungated: P
  // steps read in cycles 23 to 25 unless the slot runs or renormalizes, tap
  // steps read in cycles 26 and 27 unless it runs.
  logic sh_clear;

  always_ff @(posedge clk)
    if (phase_sh inside {3'd3, 3'd4})
      sh_clear <= sc[3].kind != SLOT_RUN;
    else
      sh_clear <= !(sc[3].kind inside {SLOT_RUN, SLOT_RENORM});

  always_ff @(posedge clk)
    sh_q <= sh_clear ? '0 : sh_out;

  // P UPDATE
  // Source word in cycle 22+g, subtraction in 23+g, forgetting in 24+g,
  // limits and pos[0] in 25+g. Lag moves take their words from pos[3], where
  // every group stays until cycle 25.
  wide_t [2:0]        pre;

  // Source word of each unit: the old word, or on a reset or lag move the
  // word that takes its place. A renormalization takes none.
  // The kind is decoded a cycle ahead, in the same window.
  mword_t [2:0] source;
  logic         init, up, down, renorm;

  always_ff @(posedge clk) begin
    init   <= sc[3].kind == SLOT_INIT;
    up     <= sc[3].kind == SLOT_LAG_UP;
    down   <= sc[3].kind == SLOT_LAG_DN;
    renorm <= sc[3].kind == SLOT_RENORM;
  end

  // A lag move writes the larger of two diagonals, and the other one is the
  // unit's own old word, so only the choice of p11 is made. The diagonals are
  // compared in cycle 20, with p22 still in pos[2], and the choices are
  // registered in cycle 21.
  logic above_01, above_12;    // p00 > p11, p11 > p22
  logic take_01;

  always_ff @(posedge clk) begin
    above_01 <= pos[3].p00 > pos[3].p11;
    above_12 <= pos[3].p11 > pos[2].p22;
    take_01  <= sc[3].kind == SLOT_LAG_UP || (sc[3].kind == SLOT_LAG_DN && !above_01);
    take_12  <= sc[3].kind == SLOT_LAG_DN || (sc[3].kind == SLOT_LAG_UP && above_12);
  end

  always_comb begin
    case (phase_pu)
      3'd1: begin
        source[0] = take_01 ? pos[3].p11 : init ? mword_t'(36'sd1 <<< 32) : old_d1[0];
        source[1] = (down || init) ? '0 : old_d1[1];
        source[2] = (down || init) ? '0 : old_d1[2];
      end
      3'd2: begin
        source[0] = (up || down || init) ? '0 : old_d1[0];
        source[1] = init ? mword_t'(36'sd1 <<< 32) : old_d1[1];
        source[2] = (up || down || init) ? '0 : old_d1[2];
      end
      default: begin
        source[0] = down ? pos[3].p01r : (up || init) ? '0 : old_d1[0];
        source[1] = init ? mword_t'(36'sd1 <<< 32) : old_d1[1];
        source[2] = (up || init) ? '0 : old_d1[2];
      end
    endcase
  end

  // One add or subtract per unit gives all three cases: the renormalized
  // word is 0 + shifted, an update is source - shifted, and other slots pass
  // the source with a zero step.
  wide_t [2:0] pre_a, pre_b, pre_sum;
  logic        pre_run;

  always_ff @(posedge clk) begin
    pre_run  <= sc[3].kind == SLOT_RUN;
    for (int i = 0; i < 3; i++)
      pre_a[i] <= renorm ? '0 : wide_t'(source[i]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_pre
    assign pre_b[i] = wide_t'(sh_q[i]);
    jc_rls_add #(.W(40)) u_pre (.a(pre_a[i]), .b(pre_b[i]), .sub(pre_run), .sum(pre_sum[i]));
  end

  always_ff @(posedge clk)
    if (phase_pu inside {3'd2, 3'd3, 3'd4})
      pre <= pre_sum;

  // Forgetting is Mij + (Mij >> m) on the unsaturated difference, in cycle
  // 24+g. The limits follow in 25+g, as the word is written.
  typedef logic signed [40:0] forgot_t;
  forgot_t [2:0]      forgot;
  mword_t [2:0]       fresh;
  logic   [2:0]       diag;
  logic               run_f;

  forgot_t [2:0] forgot_sum;
  logic          forget_on;

  always_ff @(posedge clk)
    forget_on <= runs(sc[3].kind) && sc[3].forget;

  // The last step of the shift by m - 10 is picked in the adder's own LUTs.
  for (genvar i = 0; i < 3; i++) begin : g_forget
    logic signed [29:0] high, by_two;

    assign high   = pre[i][39:10];
    assign by_two = forget_on ? (high >>> {lambda_extra[2:1], 1'b0}) : 30'sd0;

    jc_rls_pick_add #(.W(41)) u_forget (.a(41'(pre[i])), .pick(lambda_extra[0]), .b_one(41'(by_two >>> 1)),
                                        .b_zero(41'(by_two)), .sum(forgot_sum[i]));
  end

  always_ff @(posedge clk) begin
    run_f  <= runs(sc[3].kind);
    forgot <= forgot_sum;
  end

  always_comb begin
    diag[0] = phase_pu == 3'd4;
    diag[1] = phase_pu inside {3'd5, 3'd6};
    diag[2] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic signed [40:0] v;
      v = forgot[i];
      if (run_f && diag[i] && (v[40] || v == '0))
        fresh[i] = mword_t'(1);
      else if (run_f && v[40:35] != {6{v[40]}})
        fresh[i] = {v[40], {35{!v[40]}}};
      else
        fresh[i] = mword_t'(v);
    end
  end

  always_ff @(posedge clk)
    written <= fresh;

  always_ff @(posedge clk)
    case (phase_pu)
      3'd4: begin pos[0].p00  <= fresh[0]; pos[0].p01r <= fresh[1]; pos[0].p01i <= fresh[2]; end
      3'd5: begin pos[0].p02r <= fresh[0]; pos[0].p11  <= fresh[1]; pos[0].p02i <= fresh[2]; end
      3'd6: begin pos[0].p12r <= fresh[0]; pos[0].p22  <= fresh[1]; pos[0].p12i <= fresh[2]; end
      default: ;
    endcase

  // TAPS
  function automatic tap_t tap_add(input tap_t h, input logic signed [XW-1:0] d);
    logic signed [XW:0] v;
    v = (XW+1)'(h) + (XW+1)'(d);
    if (v[XW:31] != {(XW-30){v[XW]}})
      return {v[XW], {31{!v[XW]}}};
    return v[31:0];
  endfunction

  // Three tap adders form h0r, h0i and h1r in cycle 26, written in place in
  // tap_ring[3], and h1i, h2r and h2i in cycle 27, as the set moves to
  // tap_ring[0]. Every slot passes its taps through them. A lag move picks
  // the moved words as the adders' inputs, a cycle ahead, and adds a cleared
  // step like every slot that does not run. Words that a reset or move
  // clears are cleared by the register's own synchronous reset.
  taps_t      tap_moved;
  tap_t [2:0] tap_in, tap_sum;
  logic       tap_up, tap_down, tap_init;

  always_ff @(posedge clk) begin
    tap_up   <= sc[3].kind == SLOT_LAG_UP;
    tap_down <= sc[3].kind == SLOT_LAG_DN;
    tap_init <= sc[3].kind == SLOT_INIT;
  end

  always_ff @(posedge clk) begin
    taps_t held;
    held = tap_ring[3];
    if (at_s[4]) begin
      tap_in[0] <= tap_up ? held.h1r : held.h0r;
      tap_in[1] <= tap_up ? held.h1i : held.h0i;
      tap_in[2] <= tap_up ? held.h2r : tap_down ? held.h0r : held.h1r;
    end else if (at_s[5]) begin
      tap_in[0] <= tap_up ? held.h2i : tap_down ? held.h0i : held.h1i;
      tap_in[1] <= tap_down ? held.h1r : held.h2r;
      tap_in[2] <= tap_down ? held.h1i : held.h2i;
    end
  end

  always_comb
    for (int i = 0; i < 3; i++)
      tap_sum[i] = tap_add(tap_in[i], sh_q[i]);

  always_comb begin
    tap_moved.h0r = tap_ring[3].h0r;
    tap_moved.h0i = tap_ring[3].h0i;
    tap_moved.h1r = tap_ring[3].h1r;
    tap_moved.h1i = tap_sum[0];
    tap_moved.h2r = tap_sum[1];
    tap_moved.h2i = tap_sum[2];
  end

  logic clear_tap0, clear_tap1, clear_tap2;

  assign clear_tap1 = at_s[6] && tap_init;
  assign clear_tap0 = at_s[6] && (tap_init || tap_down);
  assign clear_tap2 = at_s[6] && (tap_init || tap_up);

  always_ff @(posedge clk) begin
    if (clear_tap0)
      {tap_ring[0].h0r, tap_ring[0].h0i} <= '0;
    else if (at_s[6])
      {tap_ring[0].h0r, tap_ring[0].h0i} <= {tap_moved.h0r, tap_moved.h0i};
    if (clear_tap1)
      {tap_ring[0].h1r, tap_ring[0].h1i} <= '0;
    else if (at_s[6])
      {tap_ring[0].h1r, tap_ring[0].h1i} <= {tap_moved.h1r, tap_moved.h1i};
    if (clear_tap2)
      {tap_ring[0].h2r, tap_ring[0].h2i} <= '0;
    else if (at_s[6])
      {tap_ring[0].h2r, tap_ring[0].h2i} <= {tap_moved.h2r, tap_moved.h2i};
  end

  always_ff @(posedge clk) begin
    if (at_s[6]) begin
      tap_ring[1] <= tap_ring[0];
      tap_ring[2] <= tap_ring[1];
      tap_ring[3] <= tap_ring[2];
    end else if (at_s[5]) begin
      tap_ring[3].h0r <= tap_sum[0];
      tap_ring[3].h0i <= tap_sum[1];
      tap_ring[3].h1r <= tap_sum[2];
    end
  end

  // REFERENCE SPECTRUM
  // The power is updated in cycle 9 in ring position 1, the lag-one sum in
  // cycles 4 and 5 in position 0. Each old value and its forgetting step are
  // picked two cycles ahead (cycles 7, 2 and 3), one forgetting adder takes
  // them a cycle ahead (8, 3 and 4) and one adder adds the new pair.
  spectrum_t [3:0] spec_ring;

  // Products of two samples stay below 2^22, so each pair sum fits 26 bits.
  logic signed [25:0] pair_r, pair_i;

  always_ff @(posedge clk) begin
    if (at_s[1] || at_s[3])
      pair_r <= 26'(prod[12]) + 26'(prod[13]);
    if (at_s[3])
      pair_i <= 26'(prod[10]) + 26'(prod[11]);
  end

  // v - (v >> (m+2)) + pair, with m in 10..16
  sum_t               spec_old, spec_old_q, spec_drop_q, spec_kept, spec_kept_q, spec_new;
  logic signed [25:0] spec_pair;
  logic               spec_forget;
  slot_kind_t         spec_kind;
  logic               spec_write;
  logic               spec_clear;
  logic signed [31:0] spec_high;

  always_comb begin
    if (at_s[0]) begin
      spec_old = spec_ring[1].w;   spec_forget = sc[1].forget;
    end else if (at_s[2]) begin
      spec_old = spec_ring[0].cr;  spec_forget = sc[0].forget;
    end else begin
      spec_old = spec_ring[0].ci;  spec_forget = sc[0].forget;
    end
    spec_high = spec_old[43:12];
    spec_high = spec_high >>> lambda_extra;
    spec_pair = at_s[5] ? pair_i : pair_r;
  end

  always_ff @(posedge clk) begin
    spec_old_q  <= spec_old;
    spec_drop_q <= spec_forget ? sum_t'(spec_high) : '0;
  end

  jc_rls_add #(.W(WW)) u_spec_forget (.a(spec_old_q), .b(spec_drop_q), .sub(1'b1), .sum(spec_kept));
  jc_rls_add #(.W(WW)) u_spec_add (.a(spec_kept_q), .b(WW'(spec_pair)), .sub(1'b0), .sum(spec_new));

  always_ff @(posedge clk) begin
    spec_kept_q <= spec_kept;
    spec_kind   <= at_s[1] ? sc[1].kind : sc[0].kind;
  end

  assign spec_write = spec_kind == SLOT_INIT || spec_kind == SLOT_CLEAR || runs(spec_kind);
  assign spec_clear = spec_kind == SLOT_INIT || spec_kind == SLOT_CLEAR;

  always_ff @(posedge clk) begin
    if (at_s[6]) begin
      spec_ring[0] <= spec_ring[3];
      for (int w = 1; w < 4; w++)
        spec_ring[w] <= spec_ring[w-1];
    end
    if (spec_write) begin
      if (at_s[2])
        spec_ring[1].w <= spec_clear ? '0 : spec_new;
      if (at_s[4])
        spec_ring[0].cr <= spec_clear ? '0 : spec_new;
      if (at_s[5])
        spec_ring[0].ci <= spec_clear ? '0 : spec_new;
    end
  end

  // TAIL STATE
  assign tail_p        = pos[0];
  assign tail_taps     = tap_ring[0];
  assign tail_spectrum = spec_ring[0];

endmodule

/* verilator lint_off DECLFILENAME */
// Rounding step (t + 1) >> 1 on one carry chain, where t is value shifted
// right by one or not.
module jc_rls_round #(
  parameter int W = 19
) (
  input  logic [W:0]   value,
  input  logic         step,      // t = value[W:1], else value[W-1:0]
  input  logic         hold,      // the complement of step
  output logic [W-1:0] rounded    // t[W-1:1] + t[0], sign-extended
);

`ifdef VERILATOR
  /* verilator lint_off UNUSEDSIGNAL */
  logic          unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [W-1:0]  t;

  assign unused  = hold;
  assign t       = step ? value[W:1] : value[W-1:0];
  assign rounded = {t[W-1], t[W-1:1]} + W'(t[0]);
`else
  // The last shift step sits in the LUTs of the carry cells. Half 0 only
  // generates the carry t[0]. Half k + 1 gives rounded[k] from t[k + 1]
  // (t[W - 1] again at the top) as (C & A) | (D & B) | (C & D) with step and
  // hold on C and D, which picks A or B and generates nothing.
  localparam int CELLS = (W + 2) / 2;

  logic [2*CELLS-1:0] upper, lower, sum;
  logic [CELLS:0]     carry;

  assign carry[0] = 1'b0;

  always_comb begin
    upper    = '0;
    lower    = '0;
    upper[0] = step ? value[1] : value[0];
    for (int k = 0; k < W; k++) begin
      upper[k+1] = value[(k + 1 < W) ? k + 2 : W];
      lower[k+1] = value[(k + 1 < W) ? k + 1 : W - 1];
    end
  end

  for (genvar i = 0; i < 2 * CELLS; i += 2) begin : g_slice
    localparam logic [15:0] INIT0 = (i == 0) ? 16'h0002 : 16'hFCA0;
    localparam logic [15:0] INIT1 = (i + 1 > W) ? 16'h0000 : 16'hFCA0;

    CCU2C #(
      .INIT0     (INIT0),
      .INIT1     (INIT1),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (upper[i]),
      .B0   (lower[i]),
      .C0   ((i == 0) ? 1'b1 : step),
      .D0   ((i == 0) ? 1'b1 : hold),
      .A1   (upper[i+1]),
      .B1   (lower[i+1]),
      .C1   ((i + 1 > W) ? 1'b0 : step),
      .D1   ((i + 1 > W) ? 1'b0 : hold),
      .S0   (sum[i]),
      .S1   (sum[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign rounded = sum[W:1];
`endif

endmodule
/* verilator lint_on DECLFILENAME */

/* verilator lint_off DECLFILENAME */
// Sum a + b on one carry chain, where b is picked from two words in the LUTs
// of the carry cells.
module jc_rls_pick_add #(
  parameter int W = 41
) (
  input  logic [W-1:0] a,
  input  logic         pick,     // b = b_one, else b_zero
  input  logic [W-1:0] b_one,
  input  logic [W-1:0] b_zero,
  output logic [W-1:0] sum
);

`ifdef VERILATOR
  assign sum = a + (pick ? b_one : b_zero);
`else
  // Each LUT gives A ^ (C ? B : D) with the pick on C. With C and D low it
  // gives A, which is the generate term of a sum whose bits are equal.
  localparam int CELLS = (W + 1) / 2;

  logic [2*CELLS-1:0] a_wide, one_wide, zero_wide, s_wide;
  logic [CELLS:0]     carry;

  assign a_wide    = (2*CELLS)'(a);
  assign one_wide  = (2*CELLS)'(b_one);
  assign zero_wide = (2*CELLS)'(b_zero);
  assign carry[0]  = 1'b0;

  for (genvar i = 0; i < 2 * CELLS; i += 2) begin : g_slice
    CCU2C #(
      .INIT0     (16'h656A),
      .INIT1     (16'h656A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (a_wide[i]),
      .B0   (one_wide[i]),
      .C0   (pick),
      .D0   (zero_wide[i]),
      .A1   (a_wide[i+1]),
      .B1   (one_wide[i+1]),
      .C1   (pick),
      .D1   (zero_wide[i+1]),
      .S0   (s_wide[i]),
      .S1   (s_wide[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign sum = s_wide[W-1:0];
`endif

endmodule
/* verilator lint_on DECLFILENAME */
