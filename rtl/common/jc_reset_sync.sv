// Reset synchronizer, asserted at once and released on the local clock.
module jc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,    // asynchronous, active low
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
