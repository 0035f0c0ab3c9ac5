// Behavioural ODDRX1F for simulation and lint, D0 after the rising edge and D1 after the falling edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic d0_reg;
  logic d1_reg;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      d0_reg <= 1'b0;
      d1_reg <= 1'b0;
    end else begin
      d0_reg <= D0;
      d1_reg <= D1;
    end

  assign Q = SCLK ? d0_reg : d1_reg;

endmodule
