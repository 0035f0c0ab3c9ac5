// Unit test of the ODDRX1F model: D0 in the high half, D1 in the low half.
`timescale 1ns / 1ps
module tb_oddrx1f;

  integer errors = 0;
  reg  clk = 1'b0;
  reg  rst = 1'b1;
  reg  d0  = 1'b0;
  reg  d1  = 1'b0;
  wire q;

  always #4 clk = !clk;

  ODDRX1F dut (.SCLK(clk), .RST(rst), .D0(d0), .D1(d1), .Q(q));

  // STIMULUS
  // Inputs change just after each rising edge, as from a register.
  integer cycle = 0;

  always @(posedge clk) begin
    #0.5;
    d0    = cycle[0];
    d1    = cycle[1];
    cycle = cycle + 1;
  end

  // CHECK
  // In the cycle after the inputs were set for cycle c, Q is c[0] in the high
  // half and c[1] in the low half.
  integer c;

  initial begin
    repeat (3) @(posedge clk);
    if (q) begin
      $display("FAIL Q high in reset");
      errors = errors + 1;
    end
    @(negedge clk) rst = 1'b0;
    repeat (20) begin
      @(posedge clk);
      c = cycle - 1;
      #2;
      if (q !== c[0]) begin
        $display("FAIL high half of cycle %0d: Q %b, expected %b", c, q, c[0]);
        errors = errors + 1;
      end
      @(negedge clk);
      #2;
      if (q !== c[1]) begin
        $display("FAIL low half of cycle %0d: Q %b, expected %b", c, q, c[1]);
        errors = errors + 1;
      end
    end

    if (errors == 0) $display("PASS tb_oddrx1f");
    else $fatal(1, "tb_oddrx1f failed, %0d errors", errors);
    $finish;
  end

endmodule
