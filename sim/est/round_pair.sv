// jc_rls_round with its hold input driven as the core drives it.
module round_pair #(
  parameter int W = 19
) (
  input  logic [W:0]   value,
  input  logic         step,
  output logic [W-1:0] rounded
);

  jc_rls_round #(.W(W)) u_round (.value(value), .step(step), .hold(!step), .rounded(rounded));

endmodule
