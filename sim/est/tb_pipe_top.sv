// Pipelined RLS datapath beside seven reference cores on the same inputs.
module tb_pipe_top
  import jc_rls_pkg::*;
#(
  parameter string SEED_FILE = "rtl/est/jc_rls_seed.hex"
) (
  input  logic                     clk,
  input  logic [2:0]               phase0,
  input  slot_t     [6:0]          slot,
  input  csample_t  [6:0][2:0]     u,
  input  csample_t  [6:0]          y,
  input  logic [6:0][4:0]          lambda_shift,   // per group
  input  logic signed [6:0][5:0]   p_bound_log2,
  input  logic [1:0]               plant,          // planted fault, 0 for none

  output pstate_t   [6:0]          ref_p,
  output taps_t     [6:0]          ref_taps,
  output spectrum_t [6:0]          ref_spectrum,
  output pstate_t   [6:0]          dut_p,
  output taps_t     [6:0]          dut_taps,
  output spectrum_t [6:0]          dut_spectrum,
  output logic [6:0][3:0]          ref_npi,        // n_pi of each core's update, phase 5
  output logic [6:0]               ref_run         // that update is a RUN slot
);

  // REFERENCE CORES
  for (genvar g = 0; g < 7; g++) begin : g_ref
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
      .tail_p        (ref_p[g]),
      .tail_taps     (ref_taps[g]),
      .tail_spectrum (ref_spectrum[g])
    );

    // Coverage only, the pipeline's own values are not looked at.
    assign ref_npi[g] = u_core.npi_now;
    assign ref_run[g] = u_core.sc[0].kind == SLOT_RUN;
  end

  // PLANTED FAULTS
  // Fault 1 flips the lowest bit of group 3's real feedback. Fault 2 gives
  // the pipeline group 5's inputs a cycle late, which only shows because the
  // inputs change in every cycle. Fault 3 shows group 0's pipeline outputs a
  // cycle late.
  slot_t          late_slot;
  csample_t [2:0] late_u;
  csample_t       late_y;

  always_ff @(posedge clk) begin
    late_slot <= slot[5];
    late_u    <= u[5];
    late_y    <= y[5];
  end

  slot_t     [6:0]      dut_slot;
  csample_t  [6:0][2:0] dut_u;
  csample_t  [6:0]      dut_y;

  always_comb begin
    dut_slot = slot;
    dut_u    = u;
    dut_y    = y;
    if (plant == 2'd1)
      dut_y[3].re[0] = !y[3].re[0];
    if (plant == 2'd2) begin
      dut_slot[5] = late_slot;
      dut_u[5]    = late_u;
      dut_y[5]    = late_y;
    end
  end

  // PIPELINE
  pstate_t   [6:0] pipe_p;
  taps_t     [6:0] pipe_taps;
  spectrum_t [6:0] pipe_spectrum;

  // The synthesized netlist has its seed table built in and no parameter.
`ifdef PIPE_NETLIST
  jc_rls_pipe u_pipe (
`else
  jc_rls_pipe #(.SEED_FILE(SEED_FILE)) u_pipe (
`endif
    .clk           (clk),
    .phase0        (phase0),
    .slot          (dut_slot),
    .u             (dut_u),
    .y             (dut_y),
    .lambda_shift  (lambda_shift),
    .p_bound_log2  (p_bound_log2),
    .tail_p        (pipe_p),
    .tail_taps     (pipe_taps),
    .tail_spectrum (pipe_spectrum)
  );

  pstate_t   late_p;
  taps_t     late_taps;
  spectrum_t late_spectrum;

  always_ff @(posedge clk) begin
    late_p        <= pipe_p[0];
    late_taps     <= pipe_taps[0];
    late_spectrum <= pipe_spectrum[0];
  end

  always_comb begin
    dut_p        = pipe_p;
    dut_taps     = pipe_taps;
    dut_spectrum = pipe_spectrum;
    if (plant == 2'd3) begin
      dut_p[0]        = late_p;
      dut_taps[0]     = late_taps;
      dut_spectrum[0] = late_spectrum;
    end
  end

endmodule
