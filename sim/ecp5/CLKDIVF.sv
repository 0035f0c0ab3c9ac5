// Behavioural model of the ECP5 CLKDIVF edge clock divider for simulation.
`timescale 1ns / 1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  localparam integer HALF = (DIV == "4.0") ? 2 : 1;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0" && DIV != "4.0") $error("CLKDIVF model: DIV %s is not modelled", DIV);
  end

  // COUNTER
  // The first CLKI rising edge after RST falls raises CDIVX. An ALIGNWD
  // request holds the count for one CLKI cycle, which moves the divided clock
  // by one input cycle.
  integer count = 0;
  reg     align_last = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX      <= 1'b0;
      count      <= 0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) begin
        count <= count;
      end else if (count == 0) begin
        CDIVX <= !CDIVX;
        count <= HALF - 1;
      end else begin
        count <= count - 1;
      end
    end

endmodule
