// One leaf of a domain's reset tree: asserted with its input at once and
// released one clock after it. Each unit gets its own leaf, which the placer
// puts among that unit's flip-flops, so the synchronized reset crosses the die
// once, to a few leaves, instead of to every flip-flop of the domain. All
// leaves of a domain hang from the same synchronizer at the same depth, so the
// whole domain still leaves reset in one cycle.
module jc_reset_leaf (
  input  logic clk,
  input  logic rst_n_in,   // synchronized, active low
  output logic rst_n
);

  // Starts in reset like jc_reset_sync. A unit may also sample its reset on
  // the clock, as jc_rls does to hold its history ring.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic q = 1'b0;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  // Kept: the leaves are equal, and merging them would rebuild the one net
  // across the die that they replace.
  (* keep *) always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in) q <= 1'b0;
    else           q <= 1'b1;

  assign rst_n = q;

endmodule
