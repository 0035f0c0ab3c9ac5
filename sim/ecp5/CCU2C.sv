// Behavioural model of the ECP5 CCU2C two-bit carry cell for simulation.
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

  // Each half has a LUT4 that gives the propagate term and a LUT2, the low
  // quarter of the same table, that gives the generate term. With INJECT1
  // set the half's sum ignores the carry in and its generate term is zero.
  wire propagate_0 = INIT0[{D0, C0, B0, A0}];
  wire generate_0  = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{B0, A0}];
  wire carry_0     = propagate_0 ? CIN : generate_0;

  wire propagate_1 = INIT1[{D1, C1, B1, A1}];
  wire generate_1  = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{B1, A1}];

  assign S0   = propagate_0 ^ ((INJECT1_0 == "YES") ? 1'b0 : CIN);
  assign S1   = propagate_1 ^ ((INJECT1_1 == "YES") ? 1'b0 : carry_0);
  assign COUT = propagate_1 ? carry_0 : generate_1;

endmodule
