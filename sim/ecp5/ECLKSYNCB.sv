// Behavioural model of the ECP5 ECLKSYNCB edge clock gate for simulation.
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never carries a
  // shortened pulse.
  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & !stopped;

endmodule
