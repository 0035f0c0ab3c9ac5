// Double-data-rate output register, D0 in the high half of the clock and D1 in the low half.
module jc_out_ddr #(
  parameter bit FABRIC = 1'b0   // flops instead of ODDRX1F, for out-of-context timing only
) (
  input  logic clk,
  input  logic rst,
  input  logic d0,
  input  logic d1,
  output logic q
);

  if (FABRIC) begin : g_fabric
    logic d0_reg;
    logic d1_reg;

    always_ff @(posedge clk) begin
      d0_reg <= d0;
      d1_reg <= d1;
    end

    assign q = d0_reg | d1_reg;
  end else begin : g_oddr
    ODDRX1F oddr (.SCLK(clk), .RST(rst), .D0(d0), .D1(d1), .Q(q));
  end

endmodule
