// Behavioural stand-ins for the ECP5 input cells used by the link receiver.

// The stop request is taken while the clock is low, so the gated clock has no runt pulse.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);
  reg stop_low = 1'b0;

  always @(negedge ECLKI) stop_low <= STOP;

  assign ECLKO = ECLKI & ~stop_low;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);
  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
endmodule

// Delay steps are counted but not applied, the testbench reads the count.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);
  integer value = DEL_VALUE;

  always @(negedge LOADN) value = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && value < 127) value = value + 1;
      else if (DIRECTION && value > 0) value = value - 1;
    end

  assign Z     = A;
  assign CFLAG = DIRECTION ? value == 0 : value == 127;
endmodule

// Bits are taken on both edges of ECLK, and Q0 is the oldest of the four.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);
  reg [3:0] shift = 4'b0;

  always @(posedge ECLK or negedge ECLK) shift <= {D, shift[3:1]};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= shift;
endmodule
