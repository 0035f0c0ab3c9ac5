// Behavioural model of the ECP5 DCCA global clock buffer for simulation.
`timescale 1ns / 1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // The output follows the input while CE is high and is held low otherwise.
  assign CLKO = CLKI & CE;

endmodule
