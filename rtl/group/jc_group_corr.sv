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

  localparam int LAGS   = 64;
  localparam int BANK   = 32;               // lags per pass and feedback samples per block, as the counts assume
  localparam int PASSES = LAGS / BANK;
  localparam int BANK_BITS = $clog2(BANK);
  localparam int PASS_BITS  = (PASSES > 1) ? $clog2(PASSES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    STEP,
    DRAIN,
    CHECK,
    DECIDE
  } phase_t;

  phase_t phase;
  logic [PASS_BITS-1:0] pass;
  logic   pass_start, first_pass, last_pass;

  assign first_pass = pass == '0;
  assign last_pass  = pass == PASS_BITS'(PASSES - 1);

  // WINDOW
  logic               half;
  logic signed [7:0]  centre;
  logic signed [11:0] bank_low;             // lowest lag of the pass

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

  // Passes run from the highest bank down, so the lags leave the
  // accumulators in descending order over the whole window.
  assign bank_low = 12'(centre) - 12'sd32 + 12'(BANK * (PASSES - 1)) - 12'(BANK * pass);

  // ROW READS
  // The reference is read in order into a row buffer, one sample a step. The
  // feedback signs of the next block are collected while the current one is used.
  logic [8:0] ref_rows, fb_rows;            // rows requested in this pass
  logic       ref_room, fb_room, ref_wants, fb_wants;
  logic [1:0] wanted_q1, wanted_q2;
  logic [BANK/2-1:0] fb_held;               // a mark per row taken for the next block
  logic       block_load;

  assign ref_wants   = phase == STEP && !ref_rows[8] && ref_room;
  assign fb_wants    = phase == STEP && !fb_rows[8] && fb_room;
  assign fb_room     = !fb_held[BANK/2-1];
  assign rd_request  = ref_wants || fb_wants;
  assign rd_ref_addr = {half, ref_rows[7:0]};
  assign rd_fb_addr  = {half, fb_rows[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rows  <= '0;
      fb_rows   <= '0;
      fb_held   <= '0;
      wanted_q1 <= '0;
      wanted_q2 <= '0;
    end else begin
      if (pass_start) begin
        ref_rows <= '0;
        fb_rows  <= '0;
        fb_held  <= '0;
      end else begin
        if (rd_grant && ref_wants) ref_rows <= ref_rows + 9'd1;
        if (rd_grant && fb_wants) fb_rows <= fb_rows + 9'd1;
        if (block_load) fb_held <= '0;
        else if (rd_grant && fb_wants) fb_held <= {fb_held[BANK/2-2:0], 1'b1};
      end
      wanted_q1 <= rd_grant ? {ref_wants, fb_wants} : 2'b00;
      wanted_q2 <= wanted_q1;
    end
  end

  logic        ref_pop, ref_available;
  logic [23:0] ref_sample;

  jc_group_stream u_ref (
    .clk, .rst_n, .clear(pass_start),
    .request(rd_grant && ref_wants), .push(wanted_q2[1]), .push_row(rd_ref), .room(ref_room),
    .pop(ref_pop), .available(ref_available), .sample(ref_sample)
  );

  // FEEDBACK SIGN BLOCKS
  // Rows shift in from the top, so after BANK/2 rows bit i holds sample i of
  // the block. The row marks fill only when every row has arrived.
  logic [BANK-1:0]   next_negative_i, next_negative_q, y_negative_i, y_negative_q;
  logic [BANK/2-1:0] fb_arrived;
  logic              block_ready;

  assign block_ready = fb_arrived[BANK/2-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fb_arrived <= '0;
    else if (pass_start || block_load) fb_arrived <= '0;
    else if (wanted_q2[0]) fb_arrived <= {fb_arrived[BANK/2-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (wanted_q2[0]) begin
      next_negative_i <= {rd_fb_signs[2], rd_fb_signs[0], next_negative_i[BANK-1:2]};
      next_negative_q <= {rd_fb_signs[3], rd_fb_signs[1], next_negative_q[BANK-1:2]};
    end
    if (block_load) begin
      y_negative_i <= next_negative_i;
      y_negative_q <= next_negative_q;
    end
  end

  // STEPS
  // Step t moves reference sample e = t - bank_low into the top of the sign
  // window, so window bit i holds x(t - bank_low - BANK + 1 + i). During
  // feedback block b (t = BANK*b + u) every bit of the window then meets its
  // feedback sample at the same lag, bank_low + BANK - 1 - u. Steps run from
  // min(-(BANK-1), bank_low) to max(511, 511 + bank_low), so that the window
  // is full at t = 0 and every reference sample enters once per pass.
  logic signed [11:0] t_index, e_index, t_first;
  logic               t_inside, e_inside, t_block, t_late, t_end, e_end, step, steps_done;

  localparam logic signed [11:0] PRELOAD = 12'(1 - BANK);   // first step that fills the window

  assign t_first = (bank_low < PRELOAD) ? bank_low : PRELOAD;

  assign block_load = step && t_block;
  assign step       = phase == STEP && !steps_done
                   && (!e_inside || ref_available) && (!t_block || block_ready);
  assign ref_pop    = step && e_inside;

  // The range flags are registered beside their indices and change on
  // equalities only, which keeps magnitude compares off the step enable. Both
  // indices start at or below 0, and the pass ends once both have passed 511.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_index    <= '0;
      e_index    <= '0;
      t_inside   <= 1'b0;
      e_inside   <= 1'b0;
      t_block    <= 1'b0;
      t_late     <= 1'b0;
      t_end      <= 1'b0;
      e_end      <= 1'b0;
      steps_done <= 1'b0;
    end else if (pass_start) begin
      t_index    <= t_first;
      e_index    <= t_first - bank_low;
      t_inside   <= 1'b0;
      e_inside   <= t_first == bank_low;
      t_block    <= 1'b0;
      t_late     <= 1'b0;
      t_end      <= 1'b0;
      e_end      <= 1'b0;
      steps_done <= 1'b0;
    end else if (step) begin
      logic t_next_inside, t_last_step, e_last_step;
      t_last_step   = t_index == 12'sd511;
      e_last_step   = e_index == 12'sd511;
      t_next_inside = t_index == -12'sd1 || (t_inside && !t_last_step);
      t_index    <= t_index + 12'sd1;
      e_index    <= e_index + 12'sd1;
      t_inside   <= t_next_inside;
      e_inside   <= e_index == -12'sd1 || (e_inside && !e_last_step);
      t_block    <= t_next_inside && t_index[BANK_BITS-1:0] == '1;
      t_late     <= t_late || t_index == 12'(511 - BANK);
      t_end      <= t_end || t_last_step;
      e_end      <= e_end || e_last_step;
      steps_done <= (t_end || t_last_step) && (e_end || e_last_step);
    end
  end

  // REFERENCE SIGN WINDOW
  logic [BANK-1:0]      x_negative_i, x_negative_q, x_empty;   // x_empty marks bits without a sample
  logic                 window_valid, window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_empty      <= '1;
      window_valid <= 1'b0;
    end else begin
      if (pass_start) x_empty <= '1;
      else if (step) x_empty <= {!e_inside, x_empty[BANK-1:1]};
      window_valid <= step && t_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      x_negative_i <= {ref_sample[11], x_negative_i[BANK-1:1]};
      x_negative_q <= {ref_sample[23], x_negative_q[BANK-1:1]};
      window_last  <= t_late;
    end
  end

  // SIGN PRODUCTS
  // Every product of two complex signs is one of +1, -1, +j and -j. plus
  // marks +1 and +j, minus marks +1 and -j, so with N = 512 - |l| products at
  // lag l the sum is Re A = plus + minus - N and Im A = plus - minus.
  logic [BANK-1:0]      plus_bits, minus_bits;
  logic                 product_valid, product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product_valid <= 1'b0;
    else product_valid <= window_valid;
  end

  // An empty window bit clears its products through the flip-flops'
  // synchronous reset, which leaves one LUT of the four signs per product.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK; i++) begin
      logic a, b, d, unit;
      a    = y_negative_i[i] ^ x_negative_i[i];
      b    = y_negative_q[i] ^ x_negative_q[i];
      d    = y_negative_i[i] ^ x_negative_q[i];
      unit = !a && !b;
      if (x_empty[i]) begin
        plus_bits[i]  <= 1'b0;
        minus_bits[i] <= 1'b0;
      end else begin
        plus_bits[i]  <= unit || ((a ^ b) && d);
        minus_bits[i] <= unit || ((a ^ b) && !d);
      end
    end
    product_last <= window_last;
  end

  // POPULATION COUNTS
  // Written as full-adder trees, which map to about two LUTs per adder. A
  // loop of additions maps to several times as many.
  function automatic logic [1:0] full_add(logic a, logic b, logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [2:0] ones7(logic [6:0] v);
    logic [1:0] f0, f1, f2, f3;
    f0 = full_add(v[0], v[1], v[2]);
    f1 = full_add(v[3], v[4], v[5]);
    f2 = full_add(f0[0], f1[0], v[6]);
    f3 = full_add(f0[1], f1[1], f2[1]);
    return {f3[1], f3[0], f2[0]};
  endfunction

  function automatic logic [3:0] ones15(logic [14:0] v);
    logic [2:0] a, b;
    logic [1:0] f0, f1, f2;
    a  = ones7(v[6:0]);
    b  = ones7(v[13:7]);
    f0 = full_add(a[0], b[0], v[14]);
    f1 = full_add(a[1], b[1], f0[1]);
    f2 = full_add(a[2], b[2], f1[1]);
    return {f2[1], f2[0], f1[0], f0[0]};
  endfunction

  function automatic logic [4:0] ones31(logic [30:0] v);
    logic [3:0] a, b;
    logic [1:0] f0, f1, f2, f3;
    a  = ones15(v[14:0]);
    b  = ones15(v[29:15]);
    f0 = full_add(a[0], b[0], v[30]);
    f1 = full_add(a[1], b[1], f0[1]);
    f2 = full_add(a[2], b[2], f1[1]);
    f3 = full_add(a[3], b[3], f2[1]);
    return {f3[1], f3[0], f2[0], f1[0], f0[0]};
  endfunction

  // The last product of each kind goes in as the carry of the accumulator.
  logic [4:0]           plus_count, minus_count;
  logic                 plus_extra, minus_extra, count_valid, count_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count_valid <= 1'b0;
    else count_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    plus_count  <= ones31(plus_bits[30:0]);
    minus_count <= ones31(minus_bits[30:0]);
    plus_extra  <= plus_bits[31];
    minus_extra <= minus_bits[31];
    count_last  <= product_last;
  end

  // LAG ACCUMULATORS
  // The accumulators rotate by one with every count, so the head always
  // belongs to the lag of the arriving count.
  logic [9:0] plus_sum  [BANK];
  logic [9:0] minus_sum [BANK];
  logic [9:0] plus_total, minus_total;

  assign plus_total  = plus_sum[0] + 10'(plus_count) + 10'(plus_extra);
  assign minus_total = minus_sum[0] + 10'(minus_count) + 10'(minus_extra);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int j = 0; j < BANK; j++) begin
        plus_sum[j]  <= '0;
        minus_sum[j] <= '0;
      end
    end else if (count_valid) begin
      for (int j = 0; j < BANK - 1; j++) begin
        plus_sum[j]  <= plus_sum[j+1];
        minus_sum[j] <= minus_sum[j+1];
      end
      plus_sum[BANK-1]  <= plus_total;
      minus_sum[BANK-1] <= minus_total;
    end
  end

  // LAG STRENGTH
  // Final sums leave in the last block, one lag a cycle from the highest lag
  // down, and go through the complex sum and a two-stage magnitude.
  logic               final_valid;
  logic [9:0]         final_plus, final_minus, products;
  logic signed [11:0] scan_lag;             // lag of the next final sum
  logic signed [11:0] sum_re, sum_im;
  logic [10:0]        high, low;
  logic [9:0]         mag;
  logic [2:0]         valid_pipe;
  logic               mag_valid;

  assign mag_valid = valid_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      valid_pipe  <= '0;
      scan_lag    <= '0;
    end else begin
      final_valid <= count_valid && count_last;
      valid_pipe  <= {valid_pipe[1:0], final_valid};
      if (take) scan_lag <= 12'(signed'(lag[take_index[2:1]])) + 12'sd31;
      else if (count_valid && count_last) scan_lag <= scan_lag - 12'sd1;
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] a, b, blend;

    final_plus  <= plus_total;
    final_minus <= minus_total;
    products    <= 10'(scan_lag[11] ? 12'sd512 + scan_lag : 12'sd512 - scan_lag);

    sum_re <= 12'(final_plus) + 12'(final_minus) - 12'(products);
    sum_im <= 12'(final_plus) - 12'(final_minus);

    a    = sum_re[11] ? 11'(-sum_re) : 11'(sum_re);
    b    = sum_im[11] ? 11'(-sum_im) : 11'(sum_im);
    high <= (a > b) ? a : b;
    low  <= (a > b) ? b : a;

    blend = high - (high >> 3) + (low >> 1);
    mag   <= 10'((blend > high) ? blend : high);
  end

  // PEAK AND FAR STRENGTH
  // Lags arrive in descending order, so a tie moves the peak to the later,
  // lower lag. The peak strength is the largest strength so far, so when the
  // peak moves to scan position s the far strength restarts from the peak
  // strength as it stood before position s - 1. Only the position right after
  // the peak is too close to count.
  logic [9:0] peak_strength, far_strength, peak_before;
  logic [5:0] peak_index, scan_index;       // lag - L + 32
  logic       peak_moved;

  always_ff @(posedge clk) begin
    if (take) begin
      peak_strength <= '0;
      peak_index    <= 6'd63;
      far_strength  <= '0;
      peak_before   <= '0;
      peak_moved    <= 1'b0;
      scan_index    <= 6'd63;
    end else if (mag_valid) begin
      if (mag >= peak_strength) begin
        peak_strength <= mag;
        peak_index    <= scan_index;
        far_strength  <= peak_before;
      end else if (!peak_moved && mag > far_strength) begin
        far_strength <= mag;
      end
      peak_before <= peak_strength;
      peak_moved  <= mag >= peak_strength;
      scan_index  <= scan_index - 6'd1;
    end
  end

  // REFERENCE AUTOCORRELATION
  // Taken in the first pass. x(e) meets the signs of x(e-1) and x(e-2), which
  // sit in the top two window bits before the shift. x·conj(csgn) equals
  // (1 - j)·x·j^m, so for k = 1 and 2 we keep the sum R of x turned by a
  // quarter turn per sign state. Each term is one part of x, negated or not,
  // and r = (1 - j)·R is formed once in the spectrum check.
  logic signed [11:0] xi, xq;
  logic               term_valid, term_lag1, term_lag2;
  logic [11:0]        r0_i, r0_q;
  logic               r0_carry_i, r0_carry_q;
  logic [11:0]        term1_re, term1_im, term2_re, term2_im;
  logic               carry1_re, carry1_im, carry2_re, carry2_im;
  logic [21:0]        r0;
  logic [12:0]        r0_term;
  logic               r0_term_carry, r0_term_valid;
  logic signed [21:0] turned1_re, turned1_im, turned2_re, turned2_im;

  assign xi = signed'(ref_sample[11:0]);
  assign xq = signed'(ref_sample[23:12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      term_lag1     <= 1'b0;
      term_lag2     <= 1'b0;
      r0_term_valid <= 1'b0;
    end else begin
      term_valid    <= step && e_inside && first_pass;
      term_lag1     <= step && e_inside && first_pass && !x_empty[BANK-1];
      term_lag2     <= step && e_inside && first_pass && !x_empty[BANK-2];
      r0_term_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic negative_i1, negative_q1, negative_i2, negative_q2;
    negative_i1 = x_negative_i[BANK-1];
    negative_q1 = x_negative_q[BANK-1];
    negative_i2 = x_negative_i[BANK-2];
    negative_q2 = x_negative_q[BANK-2];

    r0_i       <= xi ^ {12{xi[11]}};
    r0_q       <= xq ^ {12{xq[11]}};
    r0_carry_i <= xi[11];
    r0_carry_q <= xq[11];

    term1_re  <= ((negative_i1 == negative_q1) ? xi : xq) ^ {12{negative_q1}};
    term1_im  <= ((negative_i1 == negative_q1) ? xq : xi) ^ {12{negative_i1}};
    carry1_re <= negative_q1;
    carry1_im <= negative_i1;
    term2_re  <= ((negative_i2 == negative_q2) ? xi : xq) ^ {12{negative_q2}};
    term2_im  <= ((negative_i2 == negative_q2) ? xq : xi) ^ {12{negative_i2}};
    carry2_re <= negative_q2;
    carry2_im <= negative_i2;

    r0_term       <= 13'(r0_i) + 13'(r0_q) + 13'(r0_carry_i);
    r0_term_carry <= r0_carry_q;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      r0      <= '0;
      turned1_re <= '0;
      turned1_im <= '0;
      turned2_re <= '0;
      turned2_im <= '0;
    end else begin
      if (r0_term_valid) r0 <= r0 + 22'(r0_term) + 22'(r0_term_carry);
      if (term_lag1) begin
        turned1_re <= turned1_re + 22'(signed'(term1_re)) + 22'(carry1_re);
        turned1_im <= turned1_im + 22'(signed'(term1_im)) + 22'(carry1_im);
      end
      if (term_lag2) begin
        turned2_re <= turned2_re + 22'(signed'(term2_re)) + 22'(carry2_re);
        turned2_im <= turned2_im + 22'(signed'(term2_im)) + 22'(carry2_im);
      end
    end
  end

  // SPECTRUM CHECK
  // Runs bit-serially, least significant bit first, on 24-bit words once the
  // first pass has drained and r0 and both R are final. r1 and then r2 go
  // through ten words each: r = (1 - j)·R, the absolute parts and their order,
  // the blend, the larger of blend and high with the saturation test, and six
  // restoring division steps. A ratio of 64 or more, and r0 = 0, give 63.
  localparam int WORD = 24;

  logic [4:0] serial_bit, fetch_bit;        // fetch_bit leads serial_bit by one
  logic [3:0] serial_word;
  logic       second, spectrum_run, spectrum_done, spectrum_start, word_first, word_last;
  logic       energy_bit, re_bit, im_bit;
  logic [1:0] sum_re_bit, sum_im_bit;

  assign word_first = serial_bit == 5'd0;
  assign word_last  = serial_bit == 5'(WORD - 1);
  assign re_bit     = second ? sum_re_bit[1] : sum_re_bit[0];
  assign im_bit     = second ? sum_im_bit[1] : sum_im_bit[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_run  <= 1'b0;
      spectrum_done <= 1'b0;
      second        <= 1'b0;
      serial_bit    <= '0;
      serial_word   <= '0;
    end else if (take) begin
      spectrum_run  <= 1'b0;
      spectrum_done <= 1'b0;
      second        <= 1'b0;
      serial_bit    <= '0;
      serial_word   <= '0;
    end else if (spectrum_start) begin
      spectrum_run <= 1'b1;
    end else if (spectrum_run && !spectrum_done) begin
      serial_bit <= fetch_bit;
      if (word_last) begin
        serial_word <= (serial_word == 4'd9) ? 4'd0 : serial_word + 4'd1;
        if (serial_word == 4'd9) begin
          second        <= 1'b1;
          spectrum_done <= second;
        end
      end
    end
  end

  // Source bits are fetched a cycle ahead to keep the selection off the
  // serial arithmetic. Sums are sign-extended, r0 zero-extended to the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fetch_bit <= '0;
    else if (take) fetch_bit <= '0;
    else if (spectrum_start || (spectrum_run && !spectrum_done))
      fetch_bit <= (fetch_bit == 5'(WORD - 1)) ? 5'd0 : fetch_bit + 5'd1;
  end

  always_ff @(posedge clk) begin
    logic [WORD-1:0] energy_word, re1_word, im1_word, re2_word, im2_word;
    energy_word   = WORD'(r0);
    re1_word      = WORD'(turned1_re);
    im1_word      = WORD'(turned1_im);
    re2_word      = WORD'(turned2_re);
    im2_word      = WORD'(turned2_im);
    energy_bit    <= energy_word[fetch_bit];
    sum_re_bit[0] <= re1_word[fetch_bit];
    sum_im_bit[0] <= im1_word[fetch_bit];
    sum_re_bit[1] <= re2_word[fetch_bit];
    sum_im_bit[1] <= im2_word[fetch_bit];
  end

  function automatic logic majority(logic a, logic b, logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [WORD-1:0] serial_a, serial_b, serial_c;
  logic            carry1, carry2, carry3;
  logic            sign_re, sign_im, a_larger, blend_larger, from_b, previous;
  logic [5:0]      rho [2];
  logic            saturate [2];

  always_ff @(posedge clk) begin
    logic a0, a1, a3, b0, b1, b3, c0, in1, in2, in3;
    logic x, y, upper, upper3, lower1, part, blend, larger, rest, twice;
    a0 = serial_a[0];
    a1 = serial_a[1];
    a3 = serial_a[3];
    b0 = serial_b[0];
    b1 = serial_b[1];
    b3 = serial_b[3];
    c0 = serial_c[0];

    if (spectrum_run && !spectrum_done) begin
      case (serial_word)
        // r = (1 - j)·R
        4'd0: begin
          in1 = word_first ? 1'b0 : carry1;
          in2 = word_first ? 1'b1 : carry2;
          x   = re_bit ^ im_bit ^ in1;
          y   = im_bit ^ !re_bit ^ in2;
          carry1   <= majority(re_bit, im_bit, in1);
          carry2   <= majority(im_bit, !re_bit, in2);
          serial_a <= {x, serial_a[WORD-1:1]};
          serial_b <= {y, serial_b[WORD-1:1]};
          if (word_last) begin
            sign_re <= x;
            sign_im <= y;
          end
        end

        // absolute parts and which is larger
        4'd1: begin
          in1 = word_first ? sign_re : carry1;
          in2 = word_first ? sign_im : carry2;
          in3 = word_first ? 1'b0 : carry3;
          x   = a0 ^ sign_re ^ in1;
          y   = b0 ^ sign_im ^ in2;
          carry1   <= (a0 ^ sign_re) & in1;
          carry2   <= (b0 ^ sign_im) & in2;
          larger    = majority(x, !y, in3);
          carry3   <= larger;
          serial_a <= {x, serial_a[WORD-1:1]};
          serial_b <= {y, serial_b[WORD-1:1]};
          if (word_last) a_larger <= larger;
        end

        // blend = high - (high >> 3) + (low >> 1), and whether it exceeds high
        4'd2: begin
          in1    = word_first ? 1'b1 : carry1;
          in2    = word_first ? 1'b0 : carry2;
          in3    = word_first ? 1'b0 : carry3;
          upper  = a_larger ? a0 : b0;
          upper3 = serial_bit <= 5'd20 && (a_larger ? a3 : b3);
          lower1 = serial_bit <= 5'd22 && (a_larger ? b1 : a1);
          part   = upper ^ !upper3 ^ in1;
          blend  = part ^ lower1 ^ in2;
          carry1   <= majority(upper, !upper3, in1);
          carry2   <= majority(part, lower1, in2);
          larger    = majority(blend, !upper, in3);
          carry3   <= larger;
          serial_a <= {a0, serial_a[WORD-1:1]};
          serial_b <= {b0, serial_b[WORD-1:1]};
          serial_c <= {blend, serial_c[WORD-1:1]};
          if (word_last) blend_larger <= larger;
        end

        // m = max(high, blend) into a, and m >= r0
        4'd3: begin
          in1   = word_first ? 1'b1 : carry1;
          upper = a_larger ? a0 : b0;
          x     = blend_larger ? c0 : upper;
          larger    = majority(x, !energy_bit, in1);
          carry1   <= larger;
          serial_a <= {x, serial_a[WORD-1:1]};
          serial_b <= {b0, serial_b[WORD-1:1]};
          serial_c <= {c0, serial_c[WORD-1:1]};
          if (word_last) begin
            saturate[second] <= larger;
            rho[second]      <= '0;
            from_b           <= 1'b0;
          end
        end

        // division step: twice the rest into a, twice minus r0 into b
        default: begin
          in1   = word_first ? 1'b1 : carry1;
          rest  = from_b ? b0 : a0;
          twice = !word_first && previous;
          larger    = majority(twice, !energy_bit, in1);
          carry1   <= larger;
          previous <= rest;
          serial_a <= {twice, serial_a[WORD-1:1]};
          serial_b <= {twice ^ !energy_bit ^ in1, serial_b[WORD-1:1]};
          if (word_last) begin
            rho[second] <= {rho[second][4:0], larger};
            from_b      <= larger;
          end
        end
      endcase
    end
  end

  // SIGNED LAG-ONE PARTS
  // |Re r1| and |Im r1| are divided by r0 beside the main unit, in words 2
  // to 8 of r1, while the word registers still rotate them unchanged in
  // word 2. Word 2 is the saturation test and words 3 to 8 the six steps.
  logic [1:0][WORD-1:0] part_a, part_b;
  logic [1:0]           part_carry, part_previous, part_from_b, part_saturate, part_sign;
  logic [1:0][5:0]      part_ratio;

  always_ff @(posedge clk) begin
    if (spectrum_run && !spectrum_done && !second && serial_word >= 4'd2 && serial_word <= 4'd8) begin
      for (int k = 0; k < 2; k++) begin
        logic in1, value, rest, twice, larger;
        in1 = word_first ? 1'b1 : part_carry[k];
        if (serial_word == 4'd2) begin
          value = (k == 0) ? serial_a[0] : serial_b[0];
          larger = majority(value, !energy_bit, in1);
          part_carry[k] <= larger;
          part_a[k]     <= {value, part_a[k][WORD-1:1]};
          if (word_last) begin
            part_saturate[k] <= larger;
            part_ratio[k]    <= '0;
            part_from_b[k]   <= 1'b0;
            part_sign[k]     <= (k == 0) ? sign_re : sign_im;
          end
        end else begin
          rest  = part_from_b[k] ? part_b[k][0] : part_a[k][0];
          twice = !word_first && part_previous[k];
          larger = majority(twice, !energy_bit, in1);
          part_carry[k]    <= larger;
          part_previous[k] <= rest;
          part_a[k]        <= {twice, part_a[k][WORD-1:1]};
          part_b[k]        <= {twice ^ !energy_bit ^ in1, part_b[k][WORD-1:1]};
          if (word_last) begin
            part_ratio[k]  <= {part_ratio[k][4:0], larger};
            part_from_b[k] <= larger;
          end
        end
      end
    end
  end

  function automatic logic signed [6:0] signed_part(logic negative, logic saturated, logic [5:0] ratio);
    logic [6:0] magnitude;
    magnitude = {1'b0, saturated ? 6'd63 : ratio};
    return negative ? -magnitude : magnitude;
  endfunction

  logic [5:0] rho1, rho2;
  logic       saturate1, saturate2;

  assign rho1      = rho[0];
  assign rho2      = rho[1];
  assign saturate1 = saturate[0];
  assign saturate2 = saturate[1];

  // PHASES
  logic pipe_busy;

  assign pipe_busy  = window_valid || product_valid || count_valid || final_valid
                   || (|valid_pipe) || term_valid || r0_term_valid;
  assign pass_start = phase == PREPARE;
  assign spectrum_start = phase == DRAIN && !pipe_busy && first_pass && !spectrum_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass  <= '0;
    end else begin
      case (phase)
        IDLE:
          if (take) begin
            phase <= PREPARE;
            pass  <= '0;
          end
        PREPARE:
          phase <= STEP;
        STEP:
          if (steps_done && !step) phase <= DRAIN;
        DRAIN:
          if (!pipe_busy && !spectrum_start) begin
            if (!last_pass) begin
              phase <= PREPARE;
              pass  <= pass + 1'b1;
            end else if (spectrum_done) begin
              phase <= CHECK;
            end
          end
        CHECK:
          phase <= DECIDE;
        DECIDE:
          phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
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
  // The tests are registered in CHECK, the table output a cycle before, to
  // keep the table and the compares in separate cycles.
  logic [5:0] rho1_final, rho2_final, rho2_distance, rho2_expect_held;
  logic       energy_ok, peak_ok, margin_ok, spectrum_ok;
  logic [9:0] margin;

  assign rho1_final    = saturate1 ? 6'd63 : rho1;
  assign rho2_final    = saturate2 ? 6'd63 : rho2;
  assign rho2_distance = (rho2_final > rho2_expect_held) ? rho2_final - rho2_expect_held
                                                         : rho2_expect_held - rho2_final;
  assign margin        = peak_strength >> cfg.margin_shift;

  always_ff @(posedge clk) begin
    rho2_expect_held <= rho2_expect;
    if (phase == CHECK) begin
      energy_ok   <= r0 >= cfg.energy_min;
      peak_ok     <= peak_strength >= cfg.peak_min;
      margin_ok   <= peak_strength - far_strength >= margin;
      spectrum_ok <= rho1_final <= cfg.rho1_max && rho2_distance <= cfg.rho2_tol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      result <= '0;
    end else begin
      finish <= phase == DECIDE;
      if (phase == DECIDE) begin
        result.excite   <= energy_ok && peak_ok && margin_ok && spectrum_ok;
        result.peak_far <= peak_index != 6'd31 && peak_index != 6'd32 && peak_index != 6'd33;
        result.peak_lag <= 8'(centre + signed'({2'b00, peak_index}) - 8'sd32);
        result.rho1_re  <= signed_part(part_sign[0], part_saturate[0], part_ratio[0]);
        result.rho1_im  <= signed_part(part_sign[1], part_saturate[1], part_ratio[1]);
      end
    end
  end

endmodule
