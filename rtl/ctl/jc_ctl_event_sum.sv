// Eight-bit event sum in carry cells that restarts from the increment when it is taken.
module jc_ctl_event_sum (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic [7:0] increment,
  output logic [7:0] sum
);

  // Each cell adds (sum & !take) + increment. The propagate term is
  // (A & !C) ^ B and the generate term is B. While take is set a cell only
  // propagates with its increment bit set, so B is then also right as the
  // generate term, and the sum restarts from the increment without a load
  // multiplexer in front of the chain.
  localparam logic [15:0] INIT = 16'hC60C;

  logic [7:0] next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] carry;                   // the last carry out is not used
  /* verilator lint_on UNUSEDSIGNAL */

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 8; i += 2) begin : g_cell
    CCU2C #(
      .INIT0     (INIT),
      .INIT1     (INIT),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry_cell (
      .CIN  (carry[i/2]),
      .A0   (sum[i]),
      .B0   (increment[i]),
      .C0   (take),
      .D0   (1'b1),
      .A1   (sum[i+1]),
      .B1   (increment[i+1]),
      .C1   (take),
      .D1   (1'b1),
      .S0   (next[i]),
      .S1   (next[i+1]),
      .COUT (carry[i/2+1])
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sum <= '0;
    else        sum <= next;

endmodule
