// Two-input adder or subtractor built on one carry chain.
module jc_rls_add #(
  parameter int W = 34
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         sub,    // a - b when set
  output logic [W-1:0] sum
);

  // Synthesis merges chained additions into carry-save trees, which on this
  // device take about twice the cells of plain carry chains. The chain is
  // therefore placed by hand, with the LUT of every bit forming a xor b or
  // a xnor b from the sub input.
`ifdef VERILATOR
  // The testbenches take the behavioural sum, because the public symbols of
  // several hundred carry cells slow their build by tens of minutes. The
  // chain itself is checked against this sum by the adder test.
  assign sum = sub ? a - b : a + b;
`else
  localparam int W2 = (W + 1) / 2 * 2;

  logic [W2-1:0] a_wide, b_wide, s_wide;
  logic [W2/2:0] carry;

  assign a_wide   = W2'(a);
  assign b_wide   = W2'(b);
  assign carry[0] = sub;

  for (genvar i = 0; i < W2; i += 2) begin : g_slice
    CCU2C #(
      .INIT0     (16'h96AA),
      .INIT1     (16'h96AA),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (a_wide[i]),
      .B0   (b_wide[i]),
      .C0   (sub),
      .D0   (1'b1),
      .A1   (a_wide[i+1]),
      .B1   (b_wide[i+1]),
      .C1   (sub),
      .D1   (1'b1),
      .S0   (s_wide[i]),
      .S1   (s_wide[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign sum = s_wide[W-1:0];
`endif

endmodule

`ifndef VERILATOR
// Carry cell of the device, declared for elaboration only
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`endif

