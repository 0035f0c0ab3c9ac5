// RLS update datapath shared by seven groups, one slot every cycle.
module jc_rls_pipe
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input  logic                     clk,
  input  logic [2:0]               phase0,        // slot_phase of group 0
  input  slot_t     [6:0]          slot,
  input  csample_t  [6:0][2:0]     u,
  input  csample_t  [6:0]          y,
  input  logic [6:0][4:0]          lambda_shift,  // per group
  input  logic signed [6:0][5:0]   p_bound_log2,  // per group
  output pstate_t   [6:0]          tail_p,
  output taps_t     [6:0]          tail_taps,
  output spectrum_t [6:0]          tail_spectrum
);

  // A slot is taken in the cycle before its cycle 0, and a name ending in
  // _cN holds the slot's value in its cycle N. Every chain comes back after
  // 28 cycles, so the state written for a slot in cycle 27 is the state that
  // the chain's next slot reads in its cycle 0. A product is read from its
  // multiplier in the cycle after its operands are loaded.

  // Word positions in pstate_t, taps_t and spectrum_t read as arrays
  localparam int P00 = 8, P01R = 7, P01I = 6, P02R = 5, P11 = 4, P02I = 3, P12R = 2, P22 = 1, P12I = 0;
  localparam int SW_W = 2, SW_CR = 1, SW_CI = 0;

  function automatic int tap_index(input int part);   // part 0 is h0r
    return 5 - part;
  endfunction

  function automatic logic runs(input slot_kind_t kind);
    return kind == SLOT_RUN;
  endfunction

  function automatic operand_t op(input logic signed [12:0] v);
    return operand_t'(v);
  endfunction

  // SLOT INTAKE
  // Group g is in phase 6 when phase0 is (6 + g) mod 7. Each group's inputs
  // are registered in its phase 6 and cleared otherwise, so that cycle 0
  // ORs the seven registers instead of decoding a select. The group's
  // settings are taken with its slot and travel with it, so every step of
  // an update uses the settings of its own group.
  typedef struct packed {
    slot_t             slot;
    csample_t [2:0]    u;
    csample_t          y;
    logic [4:0]        lambda;
    logic signed [5:0] bound_log2;
  } intake_t;

  logic [2:0]     taking;
  intake_t        intake [7];
  intake_t        intake_c0;
  slot_t          slot_c0;
  csample_t [2:0] u_c0;
  csample_t       y_c0;
  logic [4:0]     lambda_c0;

  assign taking = (phase0 == 3'd6) ? 3'd0 : phase0 + 3'd1;

  always_ff @(posedge clk)
    for (int g = 0; g < 7; g++)
      if (taking == 3'(g))
        intake[g] <= '{slot: slot[g], u: u[g], y: y[g], lambda: lambda_shift[g], bound_log2: p_bound_log2[g]};
      else
        intake[g] <= '0;

  always_comb begin
    intake_c0 = '0;
    for (int g = 0; g < 7; g++)
      intake_c0 |= intake[g];
  end

  assign slot_c0 = intake_c0.slot;
  assign u_c0    = intake_c0.u;
  assign y_c0    = intake_c0.y;
  assign lambda_c0 = intake_c0.lambda;

  // Negated samples, so that every sum of products is a plain sum. A 12-bit
  // sample negates into 13 bits without overflow.
  typedef logic signed [12:0] nsample_t;

  typedef struct packed {
    csample_t [2:0] u;
    nsample_t       n0i;
    nsample_t       n1i;
    nsample_t       n2i;
    csample_t       y;
  } samples_t;

  samples_t samples_next, samples_c1, samples_c6, samples_c14;
  nsample_t n0r_next, n1r_next;

  always_comb begin
    samples_next.u   = u_c0;
    samples_next.n0i = -13'(u_c0[0].im);
    samples_next.n1i = -13'(u_c0[1].im);
    samples_next.n2i = -13'(u_c0[2].im);
    samples_next.y   = y_c0;
    n0r_next         = -13'(u_c0[0].re);
    n1r_next         = -13'(u_c0[1].re);
  end

  always_ff @(posedge clk)
    samples_c1 <= samples_next;

  jc_rls_pipe_delay #(.W($bits(samples_t)), .D(5)) u_samples_c6 (.clk, .in(samples_c1), .out(samples_c6));
  jc_rls_pipe_delay #(.W($bits(samples_t)), .D(8)) u_samples_c14 (.clk, .in(samples_c6), .out(samples_c14));

  // CONTROL
  slot_t      slot_c6;
  logic [4:0] lambda_c6;
  logic       forget_c3, forget_c6;

  // Forgetting stops when a diagonal of the old P reaches 2^bound. The
  // length of the largest diagonal is found six bits at a time in cycle 0
  // and put together in cycle 1, because one 36-bit encoder after the OR
  // limited the clock. The flag is not needed before cycle 24.
  logic [35:0]       diag_or_c0;          // OR of the old diagonals
  logic [5:0][2:0]   chunk_length_c1;
  logic [5:0]        diag_length_c2;      // length of the largest
  logic signed [9:0] bound_c1, bound_c2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      chunk_length_c1[k] <= '0;
      for (int i = 0; i < 6; i++)
        if (diag_or_c0[6*k+i])
          chunk_length_c1[k] <= 3'(i + 1);
    end
    bound_c1 <= 10'(intake_c0.bound_log2) + 10'sd34 - 10'(slot_c0.exponent);

    diag_length_c2 <= '0;
    for (int k = 0; k < 6; k++)
      if (chunk_length_c1[k] != '0)
        diag_length_c2 <= 6'(6 * k) + 6'(chunk_length_c1[k]);
    bound_c2 <= bound_c1;

    forget_c3 <= !(bound_c2 <= 0 || 10'(diag_length_c2) > bound_c2);
  end

  jc_rls_pipe_delay #(.W($bits(slot_t) + 5), .D(6)) u_slot_c6 (.clk, .in({slot_c0, lambda_c0}),
                                                               .out({slot_c6, lambda_c6}));
  jc_rls_pipe_delay #(.W(1), .D(3)) u_forget_c6 (.clk, .in(forget_c3), .out(forget_c6));

  typedef struct packed {
    slot_kind_t        kind;
    logic signed [6:0] shift;
    logic              forget;
    logic signed [7:0] p_shift;   // P step, 2 n_pi + E - 20
    logic signed [7:0] t_shift;   // tap step, n_pi + E - 15
    logic [4:0]        lambda;
  } late_t;

  late_t             late_c7, late_c20, late_c21, late_c22, late_c23, late_c24, late_c25;
  /* verilator lint_off UNUSEDSIGNAL */
  late_t             late_c26;    // shift amounts end in cycle 21
  /* verilator lint_on UNUSEDSIGNAL */
  slot_kind_t        kind_c27;
  logic [3:0]        npi_c6;
  logic signed [8:0] align_raw_c7;

  always_ff @(posedge clk) begin
    late_c7.kind    <= slot_c6.kind;
    late_c7.shift   <= slot_c6.shift;
    late_c7.forget  <= forget_c6;
    late_c7.p_shift <= 8'(2 * int'(npi_c6) + int'(slot_c6.exponent) - 20);
    late_c7.t_shift <= 8'(int'(npi_c6) + int'(slot_c6.exponent) - 15);
    late_c7.lambda  <= lambda_c6;
    align_raw_c7    <= 9'sd38 - 9'(npi_c6) - 9'(slot_c6.exponent);
  end

  jc_rls_pipe_delay #(.W($bits(late_t)), .D(13)) u_late_c20 (.clk, .in(late_c7), .out(late_c20));

  always_ff @(posedge clk) begin
    late_c21 <= late_c20;
    late_c22 <= late_c21;
    late_c23 <= late_c22;
    late_c24 <= late_c23;
    late_c25 <= late_c24;
    late_c26 <= late_c25;
    kind_c27 <= late_c26.kind;
  end

  // P OPERANDS
  // Step 1 on the state written in cycle 27 of the chain's last slot.
  pstate_t          fresh_c27;
  mword_t   [8:0]   fresh_words;
  operand_t [8:0]   p18_c0;

  assign fresh_words = fresh_c27;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++)
      p18_c0[i] <= p_op(fresh_words[i]);
    diag_or_c0 <= fresh_c27.p00 | fresh_c27.p11 | fresh_c27.p22;
  end

  // P TIMES CONJUGATE REGRESSOR
  // Part k of pi is the sum of five products of a P word and a sample or
  // negated sample, loaded in cycle 0. Parts are pi0r pi0i pi1r pi1i pi2r
  // pi2i.
  operand_t s_u0r, s_u1r, s_u1i, s_u2r, s_u2i, s_n0r, s_n0i, s_n1r, s_n1i, s_n2i;

  assign s_u0r = op(13'(samples_next.u[0].re));
  assign s_u1r = op(13'(samples_next.u[1].re));
  assign s_u1i = op(13'(samples_next.u[1].im));
  assign s_u2r = op(13'(samples_next.u[2].re));
  assign s_u2i = op(13'(samples_next.u[2].im));
  assign s_n0r = op(n0r_next);
  assign s_n0i = op(samples_next.n0i);
  assign s_n1r = op(n1r_next);
  assign s_n1i = op(samples_next.n1i);
  assign s_n2i = op(samples_next.n2i);

  operand_t [5:0][4:0] pv_p, pv_s;

  always_comb begin
    pv_p[0] = {p18_c0[P02I], p18_c0[P02R], p18_c0[P01I], p18_c0[P01R], p18_c0[P00]};
    pv_s[0] = {s_u2i,        s_u2r,        s_u1i,        s_u1r,        s_u0r};
    pv_p[1] = {p18_c0[P02R], p18_c0[P02I], p18_c0[P01R], p18_c0[P01I], p18_c0[P00]};
    pv_s[1] = {s_n2i,        s_u2r,        s_n1i,        s_u1r,        s_n0i};
    pv_p[2] = {p18_c0[P12I], p18_c0[P12R], p18_c0[P11],  p18_c0[P01I], p18_c0[P01R]};
    pv_s[2] = {s_u2i,        s_u2r,        s_u1r,        s_n0i,        s_u0r};
    pv_p[3] = {p18_c0[P12R], p18_c0[P12I], p18_c0[P11],  p18_c0[P01R], p18_c0[P01I]};
    pv_s[3] = {s_n2i,        s_u2r,        s_n1i,        s_n0i,        s_n0r};
    pv_p[4] = {p18_c0[P22],  p18_c0[P12I], p18_c0[P12R], p18_c0[P02I], p18_c0[P02R]};
    pv_s[4] = {s_u2r,        s_n1i,        s_u1r,        s_n0i,        s_u0r};
    pv_p[5] = {p18_c0[P22],  p18_c0[P12R], p18_c0[P12I], p18_c0[P02R], p18_c0[P02I]};
    pv_s[5] = {s_n2i,        s_n1i,        s_n1r,        s_n0i,        s_n0r};
  end

  product_t [5:0][4:0] pv_c1, pv_c2;

  for (genvar k = 0; k < 6; k++) begin : g_pv
    for (genvar j = 0; j < 5; j++) begin : g_term
      jc_rls_pipe_mul u_mul (.clk, .a(pv_p[k][j]), .b(pv_s[k][j]), .product(pv_c1[k][j]));
    end
  end

  always_ff @(posedge clk)
    pv_c2 <= pv_c1;

  // Five-term sums over three cycles. Each term is below 2^28, so 32-bit
  // sums are exact.
  part_t [5:0] pair_a, pair_b, pair_ab;
  part_t [5:0] pair_a_c3, pair_b_c3, fifth_c3, four_c4, fifth_c4, part_c5, part_sum;
  logic  [30:16]      magnitude_c5;   // OR of the bits of a(v) that set n_pi

  for (genvar k = 0; k < 6; k++) begin : g_pi
    jc_rls_add #(.W(32)) u_pair_a (.a(32'(pv_c2[k][0])), .b(32'(pv_c2[k][1])), .sub(1'b0), .sum(pair_a[k]));
    jc_rls_add #(.W(32)) u_pair_b (.a(32'(pv_c2[k][2])), .b(32'(pv_c2[k][3])), .sub(1'b0), .sum(pair_b[k]));
    jc_rls_add #(.W(32)) u_four (.a(pair_a_c3[k]), .b(pair_b_c3[k]), .sub(1'b0), .sum(pair_ab[k]));
    jc_rls_add #(.W(32)) u_five (.a(four_c4[k]), .b(fifth_c4[k]), .sub(1'b0), .sum(part_sum[k]));
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 6; k++) begin
      pair_a_c3[k] <= pair_a[k];
      pair_b_c3[k] <= pair_b[k];
      fifth_c3[k]  <= 32'(pv_c2[k][4]);
      four_c4[k]   <= pair_ab[k];
      fifth_c4[k]  <= fifth_c3[k];
      part_c5[k]   <= part_sum[k];
    end

  // The magnitudes are ORed as they are formed, so that cycle 5 holds only
  // the encoder.
  always_ff @(posedge clk) begin
    logic [30:16] ored;
    ored = '0;
    for (int k = 0; k < 6; k++)
      ored |= ones_mag(part_sum[k])[30:16];
    magnitude_c5 <= ored;
  end

  // PI NORMALIZATION
  // n_pi in cycle 5 from the OR of the magnitudes, the rounding in cycle 6
  // straight into the Q operands. Each part rounds with its own copy of
  // n_pi. A copy is a kept register in its own block, because synthesis
  // merges equal registers otherwise.
  logic [3:0]           npi_next;
  part_t [5:0]          part_c6;
  operand_t [5:0]       pi18_next, pi18_c7;

  always_comb begin
    npi_next = '0;
    for (int b = 16; b < 31; b++)
      if (magnitude_c5[b])
        npi_next = 4'(b - 15);
  end

  // pi_op as an even shift of 2v, then the odd place and the rounding on
  // the carry chain, with the bit below the result as its carry in.
  for (genvar k = 0; k < 6; k++) begin : g_npi
    logic [3:0]         copy;
    logic signed [19:0] even;

    (* keep *) always_ff @(posedge clk)
      copy <= npi_next;

    assign even = 20'($signed({part_c6[k], 1'b0}) >>> {copy[3:1], 1'b0});

    jc_rls_pipe_pick_add #(.W(18)) u_round (.a('0), .near(even[18:1]), .far(even[19:2]), .pick(copy[0]),
                                            .carry_in(copy[0] ? even[1] : even[0]), .sum(pi18_next[k]));
  end

  always_ff @(posedge clk) begin
    npi_c6  <= npi_next;
    part_c6 <= part_c5;
    pi18_c7 <= pi18_next;
  end

  // QUADRATIC FORM
  // q = sum of Re(u_i pi18_i) in cycles 7 to 9, then gamma scaled by
  // 2^-(A-17) in cycle 10, as in jc_rls_core.
  operand_t [5:0] q_s;
  product_t [5:0] q_c7, q_c8;

  assign q_s = {op(samples_c6.n2i), op(13'(samples_c6.u[2].re)), op(samples_c6.n1i),
                op(13'(samples_c6.u[1].re)), op(samples_c6.n0i), op(13'(samples_c6.u[0].re))};

  for (genvar k = 0; k < 6; k++) begin : g_q
    jc_rls_pipe_mul u_mul (.clk, .a(pi18_next[k]), .b(q_s[k]), .product(q_c7[k]));
  end

  part_t [2:0] q_pair, q_pair_c9;
  part_t       q_four, q_six;

  for (genvar i = 0; i < 3; i++) begin : g_quad
    jc_rls_add #(.W(32)) u_pair (.a(32'(q_c8[2*i])), .b(32'(q_c8[2*i+1])), .sub(1'b0), .sum(q_pair[i]));
  end

  jc_rls_add #(.W(32)) u_quad_four (.a(q_pair_c9[0]), .b(q_pair_c9[1]), .sub(1'b0), .sum(q_four));
  jc_rls_add #(.W(32)) u_quad_six (.a(q_four), .b(q_pair_c9[2]), .sub(1'b0), .sum(q_six));

  // The scaling is one right shift of 2q, by 0 for a left shift and by one
  // more place than q's otherwise, with its last place on the carry chain.
  logic signed [33:0] quad_c10;
  logic [5:0]         quad_shift_c8, quad_shift_c9, quad_shift_c10;
  logic signed [34:0] quad_even, gamma_sum;
  logic signed [34:0] gamma_c11;
  logic [4:0]         lambda_c8, lambda_c9;
  logic signed [34:0] gamma_base_c10;   // lambda at A = 17

  assign quad_even = $signed({quad_c10, 1'b0}) >>> {quad_shift_c10[5:1], 1'b0};

  jc_rls_pipe_pick_add #(.W(35)) u_gamma (.a(gamma_base_c10), .near(quad_even), .far(quad_even >>> 1),
                                          .pick(quad_shift_c10[0]), .carry_in(1'b0), .sum(gamma_sum));

  always_ff @(posedge clk) begin
    q_c8          <= q_c7;
    q_pair_c9     <= q_pair;
    quad_c10      <= 34'(q_six);
    quad_shift_c8 <= (align_raw_c7 <= 9'sd16) ? 6'd0 : (align_raw_c7 > 9'sd50) ? 6'd34 :
                     (align_raw_c7 > 9'sd17) ? 6'(align_raw_c7 - 9'sd16) : 6'd1;
    quad_shift_c9 <= quad_shift_c8;
    quad_shift_c10 <= quad_shift_c9;
    lambda_c8     <= late_c7.lambda;
    lambda_c9     <= lambda_c8;
    case (lambda_c9)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10:
                gamma_base_c10 <= 35'sd131072 - 35'sd128;
      5'd11:    gamma_base_c10 <= 35'sd131072 - 35'sd64;
      5'd12:    gamma_base_c10 <= 35'sd131072 - 35'sd32;
      5'd13:    gamma_base_c10 <= 35'sd131072 - 35'sd16;
      5'd14:    gamma_base_c10 <= 35'sd131072 - 35'sd8;
      5'd15:    gamma_base_c10 <= 35'sd131072 - 35'sd4;
      default:  gamma_base_c10 <= 35'sd131072 - 35'sd2;
    endcase
    gamma_c11     <= gamma_sum;
  end

  // RECIPROCAL
  // Leading one, mantissa and seed address in cycle 11, the Newton products
  // in cycles 13 and 15, r in cycle 16.
  // A lead of 8 or more first takes a step of eight, so the mantissa shift
  // that follows stays at eight places.
  logic [3:0]         lead;
  logic               floor_hit;
  logic [3:0]         shift_c12, shift_c16;   // eg + 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] gamma_coarse;           // the mantissa is bits 23 to 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]        mant;

  always_comb begin
    lead = '0;
    for (int b = 1; b < 12; b++)
      if (gamma_c11[16+b])
        lead = 4'(b);
    if (gamma_c11[34:28] != '0)
      lead = 4'd11;
    floor_hit    = gamma_c11[34] || gamma_c11[34:16] == '0;
    gamma_coarse = (gamma_c11[34:24] != '0) ? gamma_c11 >>> 8 : gamma_c11;
    if (floor_hit)
      mant = 17'h10000;
    else
      mant = 17'(gamma_coarse[23:0] >> lead[2:0]);
  end

  jc_rls_pipe_delay #(.W(4), .D(4)) u_shift_c16 (.clk, .in(shift_c12), .out(shift_c16));

  logic [16:0] mant_c12;
  logic [15:0] seed_c12, seed_c13, seed_c14;

  (* ram_style = "block" *) logic [15:0] seed_rom [1024];
  initial $readmemh(SEED_FILE, seed_rom);

  // The seed address comes straight from the shifter, so the block RAM's own
  // address register is this stage's register.
  always_ff @(posedge clk) begin
    seed_c12 <= seed_rom[mant[15:6]];
    mant_c12 <= mant;
    shift_c12 <= floor_hit ? 4'd0 : lead;
    seed_c13 <= seed_c12;
    seed_c14 <= seed_c13;
  end

  // d = round(2^33 - g r0, 16), then r = round(r0 d, 16).
  product_t n1_c13, n1_c14, n2_c15, n2_c16;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] n1_diff;   // d is bits 33 to 16
  logic signed [36:0] n2_round;  // r is bits 33 to 16
  /* verilator lint_on UNUSEDSIGNAL */
  operand_t r_next;

  jc_rls_pipe_mul u_newton_1 (.clk, .a(operand_t'(seed_c12)), .b(operand_t'(mant_c12)), .product(n1_c13));

  assign n1_diff = 37'sh2_0000_8000 - 37'(n1_c14);

  jc_rls_pipe_mul u_newton_2 (.clk, .a(operand_t'(seed_c14)), .b(operand_t'(n1_diff[33:16])), .product(n2_c15));

  assign n2_round = (37'(n2_c16) + 37'sh8000) >>> 16;
  assign r_next   = operand_t'(n2_round);

  always_ff @(posedge clk) begin
    n1_c14 <= n1_c13;
    n2_c16 <= n2_c15;
  end

  // GAIN VECTOR
  // Products in cycle 17, rounding in 18. k is loaded into the P update
  // multipliers in cycle 19 and into the tap step multipliers in 20.
  operand_t [5:0] pi18_c16, pi18_c17, pi18_c18, pi18_c19;
  product_t [5:0] k_c17, k_c18;
  operand_t [5:0] k_c19;

  jc_rls_pipe_delay #(.W($bits(pi18_c7)), .D(9)) u_pi18_c16 (.clk, .in(pi18_c7), .out(pi18_c16));

  for (genvar k = 0; k < 6; k++) begin : g_k
    jc_rls_pipe_mul u_mul (.clk, .a(pi18_c16[k]), .b(r_next), .product(k_c17[k]));
  end

  always_ff @(posedge clk) begin
    pi18_c17 <= pi18_c16;
    pi18_c18 <= pi18_c17;
    pi18_c19 <= pi18_c18;
  end

  // Each part shifts with its own copy of eg + 1, the step of eight in
  // cycle 17 as the product is registered, and the rest with the rounding
  // in 18.
  for (genvar k = 0; k < 6; k++) begin : g_gain
    logic [3:0] shift_c17;
    logic [2:0] rest_c18;

    (* keep *) always_ff @(posedge clk) begin
      shift_c17 <= shift_c16;
      rest_c18  <= shift_c17[2:0];
    end

    // k_op with the last place of the shift and the rounding on the carry
    // chain, then the saturation.
    logic signed [21:0] even, rounded;

    assign even = $signed(k_c18[k][35:14]) >>> {rest_c18[2:1], 1'b0};

    jc_rls_pipe_pick_add #(.W(22)) u_round (.a('0), .near(22'(even >>> 1)), .far(22'(even >>> 2)),
                                            .pick(rest_c18[0]), .carry_in(rest_c18[0] ? even[1] : even[0]),
                                            .sum(rounded));

    always_ff @(posedge clk) begin
      k_c18[k] <= shift_c17[3] ? product_t'(k_c17[k]) >>> 8 : k_c17[k];
      k_c19[k] <= (rounded[21:17] != {5{rounded[21]}}) ? {rounded[21], {17{!rounded[21]}}} : rounded[17:0];
    end
  end

  // A-PRIORI ERROR
  // Taps of the chain's last slot, rounded into the multipliers in cycle
  // 14, products in 15, the six-term sums in 16 to 18 and e in 19.
  taps_t            taps_c14, taps_c25, taps_c28;
  tap_t     [5:0]   taps_old_c14;
  operand_t [5:0]   h18;

  jc_rls_pipe_delay #(.W($bits(taps_t)), .D(14), .STYLE("block")) u_taps_c14 (
    .clk, .in(taps_c28), .out(taps_c14));
  jc_rls_pipe_delay #(.W($bits(taps_t)), .D(11), .STYLE("block")) u_taps_c25 (
    .clk, .in(taps_c14), .out(taps_c25));

  assign taps_old_c14 = taps_c14;

  always_comb
    for (int k = 0; k < 6; k++)
      h18[k] = h_op(taps_old_c14[tap_index(k)]);

  // h18 parts are h0r h0i h1r h1i h2r h2i
  operand_t [1:0][5:0] fit_s;
  product_t [1:0][5:0] fit_c15, fit_c16;

  always_comb begin
    fit_s[0] = {op(samples_c14.n2i), op(13'(samples_c14.u[2].re)), op(samples_c14.n1i),
                op(13'(samples_c14.u[1].re)), op(samples_c14.n0i), op(13'(samples_c14.u[0].re))};
    fit_s[1] = {op(13'(samples_c14.u[2].re)), op(13'(samples_c14.u[2].im)), op(13'(samples_c14.u[1].re)),
                op(13'(samples_c14.u[1].im)), op(13'(samples_c14.u[0].re)), op(13'(samples_c14.u[0].im))};
  end

  for (genvar p = 0; p < 2; p++) begin : g_fit_mul
    for (genvar k = 0; k < 6; k++) begin : g_term
      jc_rls_pipe_mul u_mul (.clk, .a(h18[k]), .b(fit_s[p][k]), .product(fit_c15[p][k]));
    end
  end

  part_t [1:0][2:0] fit_pair, fit_pair_c17;
  part_t [1:0]      fit_four, fit_four_c18, fit_last_c18, fit_six;
  csample_t         y_c19;
  part_t [1:0]      fit_c19;
  operand_t         e_re_c20, e_im_c20;

  for (genvar p = 0; p < 2; p++) begin : g_fit
    for (genvar i = 0; i < 3; i++) begin : g_pair
      jc_rls_add #(.W(32)) u_pair (.a(32'(fit_c16[p][2*i])), .b(32'(fit_c16[p][2*i+1])), .sub(1'b0),
                                   .sum(fit_pair[p][i]));
    end
    jc_rls_add #(.W(32)) u_four (.a(fit_pair_c17[p][0]), .b(fit_pair_c17[p][1]), .sub(1'b0), .sum(fit_four[p]));
    jc_rls_add #(.W(32)) u_six (.a(fit_four_c18[p]), .b(fit_last_c18[p]), .sub(1'b0), .sum(fit_six[p]));
  end

  jc_rls_pipe_delay #(.W($bits(csample_t)), .D(5)) u_y_c19 (.clk, .in(samples_c14.y), .out(y_c19));


  always_ff @(posedge clk) begin
    fit_c16      <= fit_c15;
    fit_pair_c17 <= fit_pair;
    for (int p = 0; p < 2; p++) begin
      fit_four_c18[p] <= fit_four[p];
      fit_last_c18[p] <= fit_pair_c17[p][2];
    end
    fit_c19  <= fit_six;
    e_re_c20 <= e_op(y_c19.re, 34'(fit_c19[0]));
    e_im_c20 <= e_op(y_c19.im, 34'(fit_c19[1]));
  end

  // P UPDATE AND TAP STEP PRODUCTS
  // The P update's are loaded in cycle 19, the tap steps' in 20, after e
  // has been registered. w_ij = k_i conj(pi18_j): real-type words take
  // kr pr + ki pi, the imaginary parts ki pr - kr pi. The tap step of tap i
  // is k_i e. Both differences are formed from two products, because k and
  // e can sit at -2^17, whose negation does not fit 18 bits.

  // Indexed by word position: p12i p22 p12r p02i p11 p02r p01i p01r p00
  localparam int WORD_ROW  [9] = '{1, 2, 1, 0, 1, 0, 0, 0, 0};   // i
  localparam int WORD_COL  [9] = '{2, 2, 2, 2, 1, 2, 1, 1, 0};   // j
  localparam bit WORD_IMAG [9] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};

  product_t [8:0] pu_a_c20, pu_b_c20, pu_a_c21, pu_b_c21;
  product_t [5:0] t_a_c21, t_b_c21, t_a_c22, t_b_c22;
  operand_t [5:0] k_c20;

  for (genvar w = 0; w < 9; w++) begin : g_pu
    localparam int I = WORD_ROW[w];
    localparam int J = WORD_COL[w];

    if (WORD_IMAG[w]) begin : g_imag
      jc_rls_pipe_mul u_mul_a (.clk, .a(k_c19[2*I+1]), .b(pi18_c19[2*J]), .product(pu_a_c20[w]));
      jc_rls_pipe_mul u_mul_b (.clk, .a(k_c19[2*I]), .b(pi18_c19[2*J+1]), .product(pu_b_c20[w]));
    end else begin : g_real
      jc_rls_pipe_mul u_mul_a (.clk, .a(k_c19[2*I]), .b(pi18_c19[2*J]), .product(pu_a_c20[w]));
      jc_rls_pipe_mul u_mul_b (.clk, .a(k_c19[2*I+1]), .b(pi18_c19[2*J+1]), .product(pu_b_c20[w]));
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_t
    localparam int RE = 5 - 2 * i;   // tap_index(2i)
    localparam int IM = 4 - 2 * i;   // tap_index(2i+1)

    jc_rls_pipe_mul u_mul_re_a (.clk, .a(k_c20[2*i]), .b(e_re_c20), .product(t_a_c21[RE]));
    jc_rls_pipe_mul u_mul_re_b (.clk, .a(k_c20[2*i+1]), .b(e_im_c20), .product(t_b_c21[RE]));
    jc_rls_pipe_mul u_mul_im_a (.clk, .a(k_c20[2*i]), .b(e_im_c20), .product(t_a_c21[IM]));
    jc_rls_pipe_mul u_mul_im_b (.clk, .a(k_c20[2*i+1]), .b(e_re_c20), .product(t_b_c21[IM]));
  end

  always_ff @(posedge clk) begin
    pu_a_c21 <= pu_a_c20;
    pu_b_c21 <= pu_b_c20;
    k_c20    <= k_c19;
    t_a_c22  <= t_a_c21;
    t_b_c22  <= t_b_c21;
  end

  step_t [8:0] w_c22;
  step_t [5:0] step_c23;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 9; w++)
      w_c22[w] <= WORD_IMAG[w] ? 37'(pu_a_c21[w]) - 37'(pu_b_c21[w]) : 37'(pu_a_c21[w]) + 37'(pu_b_c21[w]);
    for (int i = 0; i < 3; i++) begin
      step_c23[tap_index(2*i)]   <= 37'(t_a_c22[tap_index(2*i)]) - 37'(t_b_c22[tap_index(2*i)]);
      step_c23[tap_index(2*i+1)] <= 37'(t_a_c22[tap_index(2*i+1)]) + 37'(t_b_c22[tap_index(2*i+1)]);
    end
  end

  // OLD P
  // The state written in cycle 27 comes back for the update units in cycle
  // 22 of the chain's next slot.
  pstate_t          old_c22;
  mword_t   [8:0]   old_c22_words, old_c23, old_c24;

  jc_rls_pipe_delay #(.W($bits(pstate_t)), .D(23), .STYLE("block")) u_old_c22 (
    .clk, .in(fresh_c27), .out(old_c22));

  assign old_c22_words = old_c22;

  always_ff @(posedge clk) begin
    old_c23 <= old_c22_words;
    old_c24 <= old_c23;
  end

  // SHIFTERS
  // Amounts in cycle 21, values in 22, results registered in 23, and a
  // cycle later for the tap steps. A renormalization shifts the old words
  // instead of w. Every shifter and every word of the update below decodes
  // its own kept copy of the slot's controls, to keep their fan-out local.
  logic signed [7:0] p_amount;
  shifted_t [8:0]    p_shifted, p_shifted_c24;
  shifted_t [5:0]    t_shifted;

  assign p_amount = (late_c20.kind == SLOT_RENORM) ? -8'(late_c20.shift) : late_c20.p_shift;

  for (genvar w = 0; w < 9; w++) begin : g_p_shift
    logic signed [7:0] amount_c21;
    logic              renorm_c22;
    step_t             value;

    (* keep *) always_ff @(posedge clk) begin
      amount_c21 <= p_amount;
      renorm_c22 <= late_c21.kind == SLOT_RENORM;
    end

    assign value = renorm_c22 ? step_t'(old_c22_words[w]) : w_c22[w];

    jc_rls_shift u_shift (.clk, .value(value), .amount(amount_c21), .result(p_shifted[w]));
  end

  for (genvar k = 0; k < 6; k++) begin : g_t_shift
    logic signed [7:0] amount_c22;

    (* keep *) always_ff @(posedge clk)
      amount_c22 <= late_c21.t_shift;

    jc_rls_shift u_shift (.clk, .value(step_c23[k]), .amount(amount_c22), .result(t_shifted[k]));
  end

  always_ff @(posedge clk) begin
    p_shifted_c24 <= p_shifted;
  end

  // P UPDATE
  // Source words in cycle 24: the old word, zero in a renormalization, or on
  // a reset or lag move the word that takes its place. One add or subtract
  // per word gives all cases: the renormalized word is 0 + shifted, an
  // update is source - shifted, and other slots pass the source.
  localparam mword_t DIAG_INIT = mword_t'(36'sd1 <<< 32);

  // Word taken on a lag move, by word position: p12i p22 p12r p02i p11 p02r p01i p01r p00
  localparam int PARTNER [9] = '{P01I, P11, P01R, 0, P22, 0, P12I, P12R, P11};

  // A move down puts max(p00, p11) into p00 and a move up max(p11, p22) into
  // p22. Both comparisons are made in cycle 23, and only the choice of word
  // is registered.
  logic first_larger, last_larger;   // p00 > p11, p11 > p22

  assign first_larger = old_c23[P00] > old_c23[P11];
  assign last_larger  = old_c23[P11] > old_c23[P22];

  mword_t [8:0] source;
  logic   [8:0] pre_enable, pre_sub;

  // Every word decodes its own kept copy of the picks.
  for (genvar w = 0; w < 9; w++) begin : g_source
    localparam bit DIAG = w == P00 || w == P11 || w == P22;

    slot_kind_t kind;
    logic       up, down, keep, own_next;
    logic       own, enable, sub;
    mword_t     taken;

    assign kind = late_c23.kind;
    assign up   = kind == SLOT_LAG_UP;
    assign down = kind == SLOT_LAG_DN;
    assign keep = !(up || down || kind == SLOT_INIT || kind == SLOT_RENORM);

    assign own_next = (w == P00) ? keep || (down && first_larger) :
                      (w == P22) ? keep || (up && !last_larger) : keep;

    (* keep *) always_ff @(posedge clk) begin
      own    <= own_next;
      enable <= kind == SLOT_RUN || kind == SLOT_RENORM;
      sub    <= kind == SLOT_RUN;
    end

    assign pre_enable[w] = enable;
    assign pre_sub[w]    = sub;

    if (w == P02R || w == P02I) begin : g_alone
      assign taken = '0;
    end else begin : g_moved
      logic partner_next, partner;

      assign partner_next = (w == P00) ? up || (down && !first_larger) :
                            (w == P22) ? down || (up && last_larger) :
                            (w == P12R || w == P12I) ? down : up;

      (* keep *) always_ff @(posedge clk)
        partner <= partner_next;

      assign taken = partner ? old_c24[PARTNER[w]] : '0;
    end

    // p11 takes p00 on a move down, as its second partner.
    if (w == P11) begin : g_middle
      logic init, below;

      (* keep *) always_ff @(posedge clk) begin
        init  <= kind == SLOT_INIT;
        below <= down;
      end

      assign source[w] = (own ? old_c24[w] : '0) | taken | (init ? DIAG_INIT : '0) | (below ? old_c24[P00] : '0);
    end else if (DIAG) begin : g_end
      logic init;

      (* keep *) always_ff @(posedge clk)
        init <= kind == SLOT_INIT;

      assign source[w] = (own ? old_c24[w] : '0) | taken | (init ? DIAG_INIT : '0);
    end else begin : g_plain
      assign source[w] = (own ? old_c24[w] : '0) | taken;
    end
  end

  wide_t [8:0] pre_sum, pre_c25;

  for (genvar w = 0; w < 9; w++) begin : g_pre
    jc_rls_pipe_add #(.W(40)) u_pre (.a(wide_t'(source[w])), .b(wide_t'(p_shifted_c24[w])), .enable(pre_enable[w]),
                                     .sub(pre_sub[w]), .sum(pre_sum[w]));
  end

  always_ff @(posedge clk)
    pre_c25 <= pre_sum;

  // Forgetting is Mij + (Mij >> m) on the unsaturated difference, in cycle
  // 25. The limits follow in cycle 26.
  typedef logic signed [40:0] forgot_t;
  forgot_t [8:0]         forgot_sum, forgot_c26;
  logic    [8:0]         run_c26;

  // Forgetting adds M >> m, m in 10..16, as the bits from 10 up shifted by
  // m - 10, which is decoded a cycle ahead. The gate sits in the first
  // place of the shift and the step of four on the carry chain.
  for (genvar w = 0; w < 9; w++) begin : g_forget
    logic               forget_c25, run;
    logic [2:0]         extra_c25;
    logic signed [29:0] high, halved, by_one, by_three;

    (* keep *) always_ff @(posedge clk) begin
      forget_c25 <= runs(late_c24.kind) && late_c24.forget;
      extra_c25  <= (late_c24.lambda < 5'd10) ? 3'd0 : (late_c24.lambda > 5'd16) ? 3'd6 : 3'(late_c24.lambda - 5'd10);
      run        <= runs(late_c25.kind);
    end

    assign run_c26[w]     = run;
    // The first place is shifted on its own line, because the unsigned '0
    // of the gate would make a shift inside the conditional a logical one.
    assign high     = pre_c25[w][39:10];
    assign halved   = high >>> extra_c25[0];
    assign by_one   = forget_c25 ? halved : '0;
    assign by_three = by_one >>> {extra_c25[1], 1'b0};

    jc_rls_pipe_pick_add #(.W(41)) u_forget (.a(41'(pre_c25[w])), .near(41'(by_three)), .far(41'(by_three >>> 4)),
                                             .pick(extra_c25[2]), .carry_in(1'b0), .sum(forgot_sum[w]));
  end

  always_ff @(posedge clk)
    forgot_c26 <= forgot_sum;

  mword_t [8:0] fresh_next;

  always_comb
    for (int w = 0; w < 9; w++) begin
      logic diag;
      logic signed [40:0] v;
      diag = w == P00 || w == P11 || w == P22;
      v = forgot_c26[w];
      if (run_c26[w] && diag && (v[40] || v == '0))
        fresh_next[w] = mword_t'(1);
      else if (run_c26[w] && v[40:35] != {6{v[40]}})
        fresh_next[w] = {v[40], {35{!v[40]}}};
      else
        fresh_next[w] = mword_t'(v);
    end

  always_ff @(posedge clk)
    fresh_c27 <= fresh_next;

  // TAPS
  // New taps and the lag move in cycle 25, one carry chain a tap, then two
  // cycles to the tail in cycle 28. A tap that is cleared is reset in its
  // cycle 26 register, and the step of a slot that does not run is reset in
  // its cycle 25 register.
  function automatic tap_t tap_saturate(input logic signed [XW:0] v);
    if (v[XW:31] != {(XW-30){v[XW]}})
      return {v[XW], {31{!v[XW]}}};
    return v[31:0];
  endfunction

  tap_t [5:0]       taps_old_c25, taps_sum_c26;
  taps_t            taps_c26, taps_c27;

  assign taps_old_c25 = taps_c25;

  // Tap i takes tap i + 1 (two words lower) on a move up and tap i - 1 on a
  // move down. Only a run slot adds a step, and a run slot never moves.
  for (genvar k = 0; k < 6; k++) begin : g_tap
    localparam int TAP = (5 - k) / 2;

    logic               up, down;
    logic               run_c24, pick_c25, clear_c25;
    shifted_t           step_c25;
    tap_t               moved;
    logic signed [XW:0] sum;

    assign up   = late_c24.kind == SLOT_LAG_UP;
    assign down = late_c24.kind == SLOT_LAG_DN;

    (* keep *) always_ff @(posedge clk) begin
      run_c24   <= runs(late_c23.kind);
      pick_c25  <= (TAP == 0) ? up : (TAP == 2) ? down : up || down;
      clear_c25 <= late_c24.kind == SLOT_INIT || (TAP == 0 && down) || (TAP == 2 && up);
    end

    always_ff @(posedge clk)
      step_c25 <= run_c24 ? t_shifted[k] : '0;

    if (TAP == 0) begin : g_first
      assign moved = taps_old_c25[k-2];
    end else if (TAP == 1) begin : g_middle
      logic up_c25;

      (* keep *) always_ff @(posedge clk)
        up_c25 <= up;

      assign moved = up_c25 ? taps_old_c25[k-2] : taps_old_c25[k+2];
    end else begin : g_last
      assign moved = taps_old_c25[k+2];
    end

    jc_rls_pipe_pick_add #(.W(XW+1)) u_tap (.a((XW+1)'(step_c25)), .near((XW+1)'(taps_old_c25[k])),
                                            .far((XW+1)'(moved)), .pick(pick_c25), .carry_in(1'b0), .sum(sum));

    always_ff @(posedge clk)
      taps_sum_c26[k] <= clear_c25 ? '0 : tap_saturate(sum);
  end

  assign taps_c26 = taps_sum_c26;

  always_ff @(posedge clk) begin
    taps_c27 <= taps_c26;
    taps_c28 <= taps_c27;
  end

  // REFERENCE SPECTRUM
  // Products of u1 and u2 loaded in cycle 23, pair sums in 25. The old sums
  // come back in cycle 26, forget in 26 and take the pairs in 27.
  typedef struct packed {
    csample_t u1;
    csample_t u2;
    nsample_t n2i;
  } lag_one_t;

  lag_one_t lag_one_c23;

  jc_rls_pipe_delay #(.W($bits(lag_one_t)), .D(9)) u_lag_one_c23 (
    .clk, .in({samples_c14.u[1], samples_c14.u[2], samples_c14.n2i}), .out(lag_one_c23));

  // Products of two samples stay below 2^22, so each pair sum fits 26 bits.
  typedef logic signed [25:0] pair_t;

  operand_t [2:0][1:0] spec_a, spec_b;
  product_t [2:0][1:0] spec_c24, spec_c25;
  pair_t    [2:0]      spec_pair_c26, spec_pair_c27;

  always_comb begin
    spec_a[SW_W]  = {op(13'(lag_one_c23.u1.im)), op(13'(lag_one_c23.u1.re))};
    spec_b[SW_W]  = {op(13'(lag_one_c23.u1.im)), op(13'(lag_one_c23.u1.re))};
    spec_a[SW_CR] = {op(13'(lag_one_c23.u1.im)), op(13'(lag_one_c23.u1.re))};
    spec_b[SW_CR] = {op(13'(lag_one_c23.u2.im)), op(13'(lag_one_c23.u2.re))};
    spec_a[SW_CI] = {op(13'(lag_one_c23.u1.re)), op(13'(lag_one_c23.u1.im))};
    spec_b[SW_CI] = {op(lag_one_c23.n2i),        op(13'(lag_one_c23.u2.re))};
  end

  for (genvar s = 0; s < 3; s++) begin : g_spec_mul
    for (genvar i = 0; i < 2; i++) begin : g_term
      jc_rls_pipe_mul u_mul (.clk, .a(spec_a[s][i]), .b(spec_b[s][i]), .product(spec_c24[s][i]));
    end
  end

  always_ff @(posedge clk) begin
    spec_c25 <= spec_c24;
    for (int s = 0; s < 3; s++)
      spec_pair_c26[s] <= 26'(spec_c25[s][0]) + 26'(spec_c25[s][1]);
    spec_pair_c27 <= spec_pair_c26;
  end

  spectrum_t             spec_old_c26, spec_c28;
  sum_t [2:0]            spec_old, spec_kept, spec_kept_c27, spec_new;
  jc_rls_pipe_delay #(.W($bits(spectrum_t)), .D(26), .STYLE("block")) u_spec_c26 (
    .clk, .in(spec_c28), .out(spec_old_c26));

  assign spec_old = spec_old_c26;

  for (genvar s = 0; s < 3; s++) begin : g_spec
    logic               forget_c26, run_c27;
    logic [2:0]         extra;
    logic signed [31:0] high, halved, by_one, kept_three;

    (* keep *) always_ff @(posedge clk) begin
      forget_c26 <= runs(late_c25.kind) && late_c25.forget;
      run_c27    <= runs(late_c26.kind);
      extra      <= (late_c25.lambda < 5'd10) ? 3'd0 : (late_c25.lambda > 5'd16) ? 3'd6 : 3'(late_c25.lambda - 5'd10);
    end

    // The difference is old + ~drop + 1, with the complement taken in the
    // second place of the shift.
    assign high       = spec_old[s][43:12];
    assign halved     = high >>> extra[0];
    assign by_one     = forget_c26 ? halved : '0;
    assign kept_three = ~(by_one >>> {extra[1], 1'b0});

    jc_rls_pipe_pick_add #(.W(WW)) u_spec_forget (.a(spec_old[s]), .near(WW'(kept_three)), .far(WW'(kept_three >>> 4)),
                                                  .pick(extra[2]), .carry_in(1'b1), .sum(spec_kept[s]));
    jc_rls_pipe_add #(.W(WW)) u_spec_add (.a(spec_kept_c27[s]), .b(WW'(spec_pair_c27[s])), .enable(run_c27),
                                          .sub(1'b0), .sum(spec_new[s]));
  end

  always_ff @(posedge clk) begin
    spec_kept_c27 <= spec_kept;
    spec_c28      <= (kind_c27 == SLOT_INIT || kind_c27 == SLOT_CLEAR) ? '0 : spectrum_t'(spec_new);
  end

  // TAIL STATE
  // A group reads P in its phases 6 and 0, which are cycles 27 and 28 of
  // its slot, and the taps and sums in phase 0. Taps and sums are one bus
  // that every group reads in its own phase 0. As in jc_rls_core, p00 to
  // p02i are new in phase 6 and p12r, p22 and p12i only in phase 0. The
  // first six go in cycle 26 into one of three registers, so that
  // neighbouring groups never share one, and the last three into a
  // register per group in cycle 27.
  localparam int COLOUR [7] = '{0, 1, 2, 0, 1, 2, 1};

  typedef logic [6*MW-1:0] upper_t;   // p00 to p02i
  typedef logic [3*MW-1:0] lower_t;   // p12r, p22, p12i

  logic [2:0] ending;     // group in phase 5, in its slot's cycle 26
  logic [2:0] closing;    // group in phase 6, cycle 27
  upper_t     upper [3];
  lower_t     lower [7];
  upper_t     fresh_next_upper;

  assign ending   = (phase0 >= 3'd5) ? phase0 - 3'd5 : phase0 + 3'd2;
  assign closing  = taking;
  assign fresh_next_upper = fresh_next[8:3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++)
      if (COLOUR[ending] == c)
        upper[c] <= fresh_next_upper;
    for (int g = 0; g < 7; g++)
      if (closing == 3'(g))
        lower[g] <= fresh_c27[3*MW-1:0];
  end

  for (genvar g = 0; g < 7; g++) begin : g_tail
    assign tail_p[g]        = {upper[COLOUR[g]], lower[g]};
    assign tail_taps[g]     = taps_c28;
    assign tail_spectrum[g] = spec_c28;
  end

endmodule
