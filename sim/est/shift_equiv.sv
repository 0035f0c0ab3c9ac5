// Miter of the shifter against an earlier version of itself.
module shift_equiv
  import jc_rls_pkg::*;
(
  input logic              clk,
  input step_t             value,
  input logic signed [7:0] amount
);

  shifted_t expected, actual;

  jc_rls_shift_reference u_reference (.clk, .value, .amount, .result(expected));
  jc_rls_shift           u_candidate (.clk, .value, .amount, .result(actual));

  // Both start from any register contents, so the results are compared
  // once two cycles have filled the pipelines from the inputs.
  logic [1:0] filled = 2'd0;

  always_ff @(posedge clk)
    if (filled != 2'd2)
      filled <= filled + 2'd1;

  always_comb
    if (filled == 2'd2)
      assert (actual == expected);

endmodule
