// Behavioural model of the ECP5 IDDRX2F 4:1 input gearing for simulation.
`timescale 1ns / 1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // SAMPLES
  // D is sampled on both ECLK edges. history[0] is the newest sample.
  reg [4:0] history = 5'b0;
  realtime  newest  = -1.0;

  always @(posedge ECLK or negedge ECLK) begin
    history = {history[3:0], D};
    newest  = $realtime;
  end

  // WORD
  // At a SCLK rising edge the four samples taken before that instant form the
  // word, the oldest in Q0. A sample taken at the same instant as the SCLK
  // edge belongs to the next word.
  reg [3:0] word;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'b0;
    end else begin
      word = (newest == $realtime) ? history[4:1] : history[3:0];
      {Q0, Q1, Q2, Q3} <= word;
    end

  always @(posedge ALIGNWD) $error("IDDRX2F model: ALIGNWD is not modelled");

endmodule
