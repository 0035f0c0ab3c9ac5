// Reset synchronizer that takes another clock's reset into its first stage only.
module jc_reset_cross #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,       // this clock's own, clears every stage
  input  logic far_arst_n,   // another clock's, clears the first stage
  output logic rst_n
);

  logic first_clear_n;

  // Starts in reset like jc_reset_sync.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic              first = 1'b0;
  (* async_reg = "true" *) logic [STAGES-2:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  assign first_clear_n = arst_n & far_arst_n;

  always_ff @(posedge clk or negedge first_clear_n)
    if (!first_clear_n) first <= 1'b0;
    else                first <= 1'b1;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= (STAGES-1)'({chain, first});

  assign rst_n = chain[STAGES-2];

endmodule
