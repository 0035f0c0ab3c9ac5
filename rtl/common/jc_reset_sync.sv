// Asynchronous assertion, synchronous release of a domain reset.
module jc_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst_n,    // asynchronous, active low
  output logic [COPIES-1:0] rst_n      // every copy released in the same cycle
);

  // The chain starts in reset, as the device's flops do after configuration.
  // Without it a simulation with random initial values releases the domain
  // for one cycle before the first clock edge clears the chain.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-2:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-3:0], 1'b1};

  // LAST STAGE
  // Each copy drives one unit's reset, so that no reset net spans the die.
  // The copies are kept apart from each other, or synthesis merges them.
  // jc_rls also reads its copy as data, which is why the lint rule is off.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic last = 1'b0;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk or negedge arst_n)
      if (!arst_n) last <= 1'b0;
      else         last <= chain[STAGES-2];

    assign rst_n[c] = last;
  end

endmodule
