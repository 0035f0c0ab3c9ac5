// Behavioural model of the ECP5 ODDRX1F double data rate output for simulation.
`timescale 1ns / 1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      RST,
  input      D0,
  input      D1,
  output reg Q
);

  // D0 and D1 are taken at the SCLK rising edge. Q shows D0 until the falling
  // edge and D1 until the next rising edge.
  reg d1_held;

  initial begin
    Q       = 1'b0;
    d1_held = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q       <= 1'b0;
      d1_held <= 1'b0;
    end else if (SCLK) begin
      Q       <= D0;
      d1_held <= D1;
    end else begin
      Q       <= d1_held;
    end

endmodule
