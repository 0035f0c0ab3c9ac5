// Shared pipeline against seven jc_rls_core on random slot streams.
module tb_pipe_random
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
);

  logic clk = 1'b0;
  always #5 clk = !clk;

  int unsigned seed;
  int          cycles;
  logic [6:0][4:0]        lambda_shift;    // per group
  logic signed [6:0][5:0] p_bound_log2;
  bit          fault;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    fault = $test$plusargs("fault");
    void'($urandom(seed));
    for (int g = 0; g < 7; g++) begin
      lambda_shift[g] = 5'(10 + $urandom_range(0, 6));
      p_bound_log2[g] = 6'($signed($urandom_range(0, 4)) - 2);
      if ($test$plusargs("no_bound"))
        p_bound_log2[g] = 6'sd2;
    end
  end

  // PHASES
  // Group g runs (t - g) mod 7, as the wrappers with PHASE_OFFSET = g.
  logic [2:0] phase [7];
  logic [1:0] turn  [7];
  int         t = 0;

  always_ff @(posedge clk) begin
    t <= t + 1;
    for (int g = 0; g < 7; g++) begin
      phase[g] <= (phase[g] == 3'd6) ? 3'd0 : phase[g] + 3'd1;
      if (phase[g] == 3'd6)
        turn[g] <= turn[g] + 2'd1;
    end
  end

  initial
    for (int g = 0; g < 7; g++) begin
      phase[g] = 3'((7 - g) % 7);
      turn[g]  = '0;
    end

  // STIMULUS
  // Every input changes every cycle. Chains are reset in their first two
  // slots, then see mostly updates with some holds, renormalizations, lag
  // moves and resets, with the exponent kept as the sequencer keeps it.
  slot_t    [6:0]      slot;
  csample_t [6:0][2:0] u;
  csample_t [6:0]      y;
  logic signed [7:0]   exponent [7][4];
  int                  taken    [7][4];

  function automatic sample_t random_sample();
    return sample_t'($urandom_range(0, 4095));
  endfunction

  always_ff @(negedge clk)
    for (int g = 0; g < 7; g++) begin
      int c, r;
      slot_t s;
      c = int'(turn[g]);
      r = $urandom_range(0, 99);
      s.exponent = exponent[g][c];
      s.shift    = 7'($signed($urandom_range(0, 8)) - 4);
      if (taken[g][c] < 2)
        s.kind = SLOT_INIT;
      else if (r < 75)
        s.kind = SLOT_RUN;
      else if (r < 85)
        s.kind = SLOT_HOLD;
      else if (r < 92)
        s.kind = SLOT_RENORM;
      else if (r < 95)
        s.kind = SLOT_LAG_UP;
      else if (r < 98)
        s.kind = SLOT_LAG_DN;
      else if (r < 99)
        s.kind = SLOT_CLEAR;
      else
        s.kind = SLOT_INIT;
      if (phase[g] != 3'd6)
        s = slot_t'({$urandom, $urandom});
      slot[g] = s;
      for (int i = 0; i < 3; i++)
        u[g][i] = '{re: random_sample(), im: random_sample()};
      y[g] = '{re: random_sample(), im: random_sample()};
    end

  always_ff @(posedge clk)
    for (int g = 0; g < 7; g++)
      if (phase[g] == 3'd6) begin
        int c;
        c = int'(turn[g]);
        taken[g][c] <= taken[g][c] + 1;
        if (slot[g].kind == SLOT_INIT)
          exponent[g][c] <= 8'sd1;
        else if (slot[g].kind == SLOT_RENORM) begin
          logic signed [8:0] e;
          e = 9'(exponent[g][c]) - 9'(slot[g].shift);
          exponent[g][c] <= (e < -9'sd100) ? -8'sd100 : (e > 9'sd7) ? 8'sd7 : 8'(e);
        end
      end

  initial
    for (int g = 0; g < 7; g++)
      for (int c = 0; c < 4; c++) begin
        exponent[g][c] = 8'sd1;
        taken[g][c]    = 0;
      end

  // DESIGNS
  pstate_t   [6:0] core_p, pipe_p;
  taps_t     [6:0] core_taps, pipe_taps;
  spectrum_t [6:0] core_spectrum, pipe_spectrum;

  for (genvar g = 0; g < 7; g++) begin : g_core
    jc_rls_core #(.SEED_FILE(SEED_FILE)) core (
      .clk, .phase(phase[g]), .slot(slot[g]), .u(u[g]), .y(y[g]), .lambda_shift(lambda_shift[g]),
      .p_bound_log2(p_bound_log2[g]),
      .tail_p(core_p[g]), .tail_taps(core_taps[g]), .tail_spectrum(core_spectrum[g]));
  end

  jc_rls_pipe #(.SEED_FILE(SEED_FILE)) pipe (
    .clk, .phase0(phase[0]), .slot, .u, .y, .lambda_shift, .p_bound_log2,
    .tail_p(pipe_p), .tail_taps(pipe_taps), .tail_spectrum(pipe_spectrum));

  // COMPARE
  // From the third round of every group on, P in phases 6 and 0, taps and
  // sums in phase 0.
  int compared = 0, errors = 0, runs_seen = 0, forgetting = 0;

  always_ff @(negedge clk)
    if (t > 28 * 3)
      for (int g = 0; g < 7; g++) begin
        pstate_t expect_p;
        expect_p = core_p[g];
        if (fault && g == 3 && t > 2000)
          expect_p.p12i[0] = !expect_p.p12i[0];
        if (phase[g] == 3'd6 || phase[g] == 3'd0) begin
          compared++;
          if (pipe_p[g] != expect_p) begin
            errors++;
            if (errors <= 5)
              $display("t=%0d group %0d phase %0d: P differs\n  core %h\n  pipe %h", t, g, phase[g],
                       expect_p, pipe_p[g]);
          end
        end
        if (phase[g] == 3'd0) begin
          if (pipe_taps[g] != core_taps[g] || pipe_spectrum[g] != core_spectrum[g]) begin
            errors++;
            if (errors <= 5)
              $display("t=%0d group %0d: taps or sums differ\n  core %h %h\n  pipe %h %h", t, g,
                       core_taps[g], core_spectrum[g], pipe_taps[g], pipe_spectrum[g]);
          end
        end
      end

  always_ff @(posedge clk)
    if (phase[0] == 3'd6) begin
      if (slot[0].kind == SLOT_RUN)
        runs_seen <= runs_seen + 1;
    end

  always_ff @(posedge clk)
    if (phase[0] == 3'd2 && g_core[0].core.sc[0].forget && g_core[0].core.sc[0].kind == SLOT_RUN)
      forgetting <= forgetting + 1;

  initial begin
    wait (t == cycles);
    for (int g = 0; g < 7; g++)
      $display("group %0d: lambda_shift %0d, p_bound_log2 %0d", g, lambda_shift[g], $signed(p_bound_log2[g]));
    $display("%0d comparisons, %0d group 0 updates (%0d forgetting), %0d errors",
             compared, runs_seen, forgetting, errors);
    if (errors == 0 && compared > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
