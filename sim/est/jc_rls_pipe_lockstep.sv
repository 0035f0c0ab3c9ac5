// Reference copy of the shared pipeline run beside the bound instance, every output compared.
module jc_rls_pipe_lockstep
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input logic                     clk,
  input logic [2:0]               phase0,
  input slot_t     [6:0]          slot,
  input csample_t  [6:0][2:0]     u,
  input csample_t  [6:0]          y,
  input logic [6:0][4:0]          lambda_shift,
  input logic signed [6:0][5:0]   p_bound_log2,
  input pstate_t   [6:0]          tail_p,
  input taps_t     [6:0]          tail_taps,
  input spectrum_t [6:0]          tail_spectrum
);

  pstate_t   [6:0] tail_p_ref;
  taps_t     [6:0] tail_taps_ref;
  spectrum_t [6:0] tail_spectrum_ref;

  jc_rls_pipe_ref #(.SEED_FILE(SEED_FILE)) reference (
    .clk, .phase0, .slot, .u, .y, .lambda_shift, .p_bound_log2,
    .tail_p        (tail_p_ref),
    .tail_taps     (tail_taps_ref),
    .tail_spectrum (tail_spectrum_ref)
  );

  // COMPARISON
  // Both copies start from the same power-up values, so every output must
  // agree from the first edge on, whether a group reads it or not.
  longint unsigned cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int g = 0; g < 7; g++) begin
      if (tail_p[g] != tail_p_ref[g])
        $error("lockstep: tail_p of group %0d differs in cycle %0d: %0h, reference %0h",
               g, cycle, tail_p[g], tail_p_ref[g]);
      if (tail_taps[g] != tail_taps_ref[g])
        $error("lockstep: tail_taps of group %0d differs in cycle %0d: %0h, reference %0h",
               g, cycle, tail_taps[g], tail_taps_ref[g]);
      if (tail_spectrum[g] != tail_spectrum_ref[g])
        $error("lockstep: tail_spectrum of group %0d differs in cycle %0d: %0h, reference %0h",
               g, cycle, tail_spectrum[g], tail_spectrum_ref[g]);
    end
  end

  initial
    $display("lockstep: reference pipeline bound beside the pipeline");

  final
    $display("lockstep: %0d cycles compared", cycle);

endmodule

bind jc_rls_pipe jc_rls_pipe_lockstep lockstep (.*);
