// Reset synchronizer, asserted at once and released on the local clock.
module jc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,    // asynchronous, active low
  output logic rst_n
);

  // The chain starts in reset, as the device's flops do after configuration.
  // Without it a simulation with random initial values releases the domain
  // for one cycle before the first clock edge clears the chain.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
