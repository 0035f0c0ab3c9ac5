// Sum of a word and one of two others, with a carry in, on one carry chain.
module jc_rls_pipe_pick_add #(
  parameter int W = 40
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] near,
  input  logic [W-1:0] far,
  input  logic         pick,       // far is taken, else near
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  // The pick is the last step of a shifter, folded into each bit's LUT as
  // a xor (pick ? far : near). Near sits on D and the pick on C, so the
  // LUT's low quarter is a and gives the right generate term. The carry in
  // is added as an extra lowest bit (propagate !a, generate a), so the
  // chain starts from a constant and needs no feed-in cell.
`ifdef VERILATOR
  assign sum = a + (pick ? far : near) + W'(carry_in);
`else
  localparam int W2 = (W + 2) / 2 * 2;

  logic [W2-1:0] a_wide, near_wide, far_wide, s_wide;
  logic [W2/2:0] carry;

  assign a_wide    = W2'({a, carry_in});
  assign near_wide = W2'({near, 1'b0});
  assign far_wide  = W2'({far, 1'b0});
  assign carry[0]  = 1'b0;

  for (genvar i = 0; i < W2; i += 2) begin : g_slice
    localparam logic [15:0] INIT0 = (i == 0) ? 16'h55AA : 16'h656A;

    CCU2C #(
      .INIT0     (INIT0),
      .INIT1     (16'h656A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[i/2]),
      .A0   (a_wide[i]),
      .B0   (far_wide[i]),
      .C0   ((i == 0) ? 1'b0 : pick),
      .D0   ((i == 0) ? 1'b1 : near_wide[i]),
      .A1   (a_wide[i+1]),
      .B1   (far_wide[i+1]),
      .C1   (pick),
      .D1   (near_wide[i+1]),
      .S0   (s_wide[i]),
      .S1   (s_wide[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  assign sum = s_wide[W:1];
`endif

endmodule
