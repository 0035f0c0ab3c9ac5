// One leaf of a domain's reset tree, asserted with its input and released one clock after it.
module jc_reset_leaf (
  input  logic clk,
  input  logic rst_n_in,   // synchronized, active low
  output logic rst_n
);

  // Starts in reset like jc_reset_sync.
  /* verilator lint_off PROCASSINIT */
  logic q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Kept: the leaves are equal, and merging them would rebuild the one net
  // across the die that they replace.
  (* keep *) always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in) q <= 1'b0;
    else           q <= 1'b1;

  assign rst_n = q;

endmodule
