// jc_rls_core beside an earlier commit's core, every output compared in every cycle.
module tb_core_lockstep
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
);

  logic clk = 1'b0;
  always #5 clk = !clk;

  int unsigned seed;
  int          cycles;
  int          move_percent;
  bit          wild;          // any exponent, not the sequencer's
  logic [4:0]        lambda_shift;
  logic signed [5:0] p_bound_log2;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("moves=%d", move_percent)) move_percent = 6;
    wild = $test$plusargs("wild");
    void'($urandom(seed));
  end

  // PHASE AND SETTINGS
  // The phase counts from 0 as group 7's does after a reset. The settings
  // change now and then at a random cycle, which a job never does.
  logic [2:0] phase = '0;
  logic [1:0] turn  = '0;
  int         t     = 0;

  always_ff @(posedge clk) begin
    t     <= t + 1;
    phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
    if (phase == 3'd6)
      turn <= turn + 2'd1;
  end

  always_ff @(negedge clk)
    if (t == 0 || $urandom_range(0, 4999) == 0) begin
      lambda_shift <= 5'($urandom_range(0, 20));
      p_bound_log2 <= $test$plusargs("no_bound") ? 6'sd31 : 6'($signed($urandom_range(0, 8)) - 4);
    end

  // STIMULUS
  // As in tb_pipe_random: chains are reset in their first two slots, then
  // see mostly updates, with holds, renormalizations, lag moves, clears and
  // resets. Outside phase 6 the slot is random.
  slot_t             slot;
  csample_t [2:0]    u;
  csample_t          y;
  logic signed [7:0] exponent [4];
  int                taken    [4];
  int                kinds    [8];

  function automatic sample_t random_sample();
    return sample_t'($urandom_range(0, 4095));
  endfunction

  always_ff @(negedge clk) begin
    int c, r;
    slot_t s;
    c = int'(turn);
    r = $urandom_range(0, 99);
    s.exponent = wild ? 8'($signed($urandom_range(0, 107)) - 100) : exponent[c];
    s.shift    = 7'($signed($urandom_range(0, 8)) - 4);
    if (taken[c] < 2)
      s.kind = SLOT_INIT;
    else if (r < move_percent / 2)
      s.kind = SLOT_LAG_UP;
    else if (r < move_percent)
      s.kind = SLOT_LAG_DN;
    else if (r < 75)
      s.kind = SLOT_RUN;
    else if (r < 85)
      s.kind = SLOT_HOLD;
    else if (r < 93)
      s.kind = SLOT_RENORM;
    else if (r < 97)
      s.kind = SLOT_CLEAR;
    else if (r < 99)
      s.kind = SLOT_RUN;
    else
      s.kind = SLOT_INIT;
    if (phase != 3'd6)
      s = slot_t'({$urandom, $urandom});
    slot = s;
    for (int i = 0; i < 3; i++)
      u[i] = '{re: random_sample(), im: random_sample()};
    y = '{re: random_sample(), im: random_sample()};
  end

  always_ff @(posedge clk)
    if (phase == 3'd6) begin
      int c;
      c = int'(turn);
      taken[c] <= taken[c] + 1;
      kinds[slot.kind] <= kinds[slot.kind] + 1;
      if (slot.kind == SLOT_INIT)
        exponent[c] <= 8'sd1;
      else if (slot.kind == SLOT_RENORM) begin
        logic signed [8:0] e;
        e = 9'(exponent[c]) - 9'(slot.shift);
        exponent[c] <= (e < -9'sd100) ? -8'sd100 : (e > 9'sd7) ? 8'sd7 : 8'(e);
      end
    end

  initial
    for (int c = 0; c < 4; c++) begin
      exponent[c] = 8'sd1;
      taken[c]    = 0;
    end

  initial
    for (int k = 0; k < 8; k++)
      kinds[k] = 0;

  // DESIGNS
  logic [$bits(pstate_t)-1:0]   tree_p, ref_p;
  logic [$bits(taps_t)-1:0]     tree_taps, ref_taps;
  logic [$bits(spectrum_t)-1:0] tree_spectrum, ref_spectrum;

  jc_rls_core #(.SEED_FILE(SEED_FILE)) tree (
    .clk, .phase, .slot, .u, .y, .lambda_shift, .p_bound_log2,
    .tail_p(tree_p), .tail_taps(tree_taps), .tail_spectrum(tree_spectrum));

  jc_rls_core_ref #(.SEED_FILE(SEED_FILE)) reference (
    .clk, .phase, .slot, .u, .y, .lambda_shift, .p_bound_log2,
    .tail_p(ref_p), .tail_taps(ref_taps), .tail_spectrum(ref_spectrum));

  // COMPARE
  int compared = 0, errors = 0, moves_apart = 0;

  always_ff @(negedge clk) begin
    compared++;
    if (tree_p != ref_p || tree_taps != ref_taps || tree_spectrum != ref_spectrum) begin
      errors++;
      if (errors <= 5)
        $display("lockstep: t=%0d phase %0d differs\n  P    %h\n       %h\n  taps %h\n       %h\n  sums %h\n       %h",
                 t, phase, tree_p, ref_p, tree_taps, ref_taps, tree_spectrum, ref_spectrum);
    end
  end

  // A move only tests the pick of the larger diagonal if the two differ.
  always_ff @(posedge clk)
    if (phase == 3'd0 && tree.sc[3].kind inside {SLOT_LAG_UP, SLOT_LAG_DN}
        && tree.pos[3].p00 != tree.pos[3].p11 && tree.pos[3].p11 != tree.pos[3].p22)
      moves_apart <= moves_apart + 1;

  initial begin
    wait (t == cycles);
    $display("slots: hold %0d run %0d init %0d renorm %0d up %0d down %0d clear %0d", kinds[0], kinds[1],
             kinds[2], kinds[3], kinds[4], kinds[5], kinds[6]);
    $display("%0d moves between unequal diagonals", moves_apart);
    $display("%0d cycles compared, %0d differing", compared, errors);
    if (errors == 0 && compared > 0 && kinds[4] > 0 && kinds[5] > 0 && moves_apart > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
