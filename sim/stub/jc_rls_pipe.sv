// Stand-in shared RLS datapath that returns a zero state.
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

  logic unused;
  assign unused = ^{clk, phase0, slot, u, y, lambda_shift, p_bound_log2, SEED_FILE.len()};

  assign tail_p        = '0;
  assign tail_taps     = '0;
  assign tail_spectrum = '0;

endmodule
