// Behavioural model of the ECP5 DELAYF input delay for simulation.
`timescale 1ns / 1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  // MODEL SETTINGS
  // The step is 25 ps unless the plusarg sets another.
  integer step_ps = 25;
  integer tap;

  initial begin
    Z   = 1'b0;
    tap = DEL_VALUE;
    if ($value$plusargs("ecp5_delay_step_ps=%d", step_ps)) ;
    if (DEL_MODE != "USER_DEFINED")
      $error("DELAYF model: DEL_MODE %s is not modelled", DEL_MODE);
  end

  // TAP COUNTER
  // LOADN low restores DEL_VALUE. Each MOVE rising edge adds one tap with
  // DIRECTION low and removes one with DIRECTION high, and stops at 0 and 127.
  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap = DEL_VALUE;
    else if (DIRECTION && tap > 0)
      tap = tap - 1;
    else if (!DIRECTION && tap < 127)
      tap = tap + 1;

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // DELAY LINE
  // Icarus runs this as a transport delay. Verilator samples A when the delay
  // ends, so it loses every pulse shorter than the delay.
  always @(A) Z <= #(tap * step_ps / 1000.0) A;

endmodule
