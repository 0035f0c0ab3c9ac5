// Adder or subtractor with a gated second operand, on one carry chain.
module jc_rls_pipe_add #(
  parameter int W = 40
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         enable,   // b is taken, else zero
  input  logic         sub,      // a - b when set
  output logic [W-1:0] sum
);

  // Same chain as jc_rls_add, with the gate folded into each bit's LUT,
  // which forms a xor ((b and enable) xor sub). The carry cells take their
  // generate term from the LUT's low quarter (enable and sub clear), which
  // is a, and a is the right generate whenever the propagate term is clear.
`ifdef VERILATOR
  logic [W-1:0] taken;

  assign taken = enable ? b : '0;
  assign sum   = sub ? a - taken : a + taken;
`else
  localparam int W2 = (W + 1) / 2 * 2;

  logic [W2-1:0] a_wide, b_wide, s_wide;
  logic [W2/2:0] carry;

  assign a_wide   = W2'(a);
  assign b_wide   = W2'(b);
  assign carry[0] = sub;

  for (genvar i = 0; i < W2; i += 2) begin : g_slice
    CCU2C #(
      .INIT0     (16'h965A),
      .INIT1     (16'h965A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (a_wide[i]),
      .B0   (b_wide[i]),
      .C0   (sub),
      .D0   (enable),
      .A1   (a_wide[i+1]),
      .B1   (b_wide[i+1]),
      .C1   (sub),
      .D1   (enable),
      .S0   (s_wide[i]),
      .S1   (s_wide[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign sum = s_wide[W-1:0];
`endif

endmodule
