// Seven RLS cores behind the pipeline's ports, for bringing up its testbench.
module jc_rls_pipe
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input  logic                     clk,
  input  logic [2:0]               phase0,
  input  slot_t     [6:0]          slot,
  input  csample_t  [6:0][2:0]     u,
  input  csample_t  [6:0]          y,
  input  logic [6:0][4:0]          lambda_shift,
  input  logic signed [6:0][5:0]   p_bound_log2,
  output pstate_t   [6:0]          tail_p,
  output taps_t     [6:0]          tail_taps,
  output spectrum_t [6:0]          tail_spectrum
);

  for (genvar g = 0; g < 7; g++) begin : g_group
    logic [2:0] phase;

    assign phase = 3'((int'(phase0) + 7 - g) % 7);

    jc_rls_core #(.SEED_FILE(SEED_FILE)) u_core (
      .clk           (clk),
      .phase         (phase),
      .slot          (slot[g]),
      .u             (u[g]),
      .y             (y[g]),
      .lambda_shift  (lambda_shift[g]),
      .p_bound_log2  (p_bound_log2[g]),
      .tail_p        (tail_p[g]),
      .tail_taps     (tail_taps[g]),
      .tail_spectrum (tail_spectrum[g])
    );
  end

endmodule
