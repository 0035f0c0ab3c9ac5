// Unit test of the CLKDIVF model: divide by two, reset and one-cycle slip.
`timescale 1ns / 1ps
module tb_clkdivf;

  integer errors = 0;
  reg  eclk  = 1'b0;
  reg  rst   = 1'b1;
  reg  align = 1'b0;
  wire sclk;

  always #1.667 eclk = !eclk;

  CLKDIVF #(.DIV("2.0")) dut (.CLKI(eclk), .RST(rst), .ALIGNWD(align), .CDIVX(sclk));

  // EDGE COUNTS
  integer  eclk_rises = 0;
  integer  parity_at_sclk;
  realtime sclk_rise, sclk_period;

  always @(posedge eclk) eclk_rises = eclk_rises + 1;

  always @(posedge sclk) begin
    sclk_period    = $realtime - sclk_rise;
    sclk_rise      = $realtime;
    parity_at_sclk = eclk_rises % 2;
  end

  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors = errors + 1;
  endtask

  // SEQUENCE
  integer parity;

  initial begin
    repeat (5) @(posedge eclk);
    if (sclk) fail("CDIVX high in reset");

    // release, first ECLK rising edge raises CDIVX
    @(negedge eclk) rst = 1'b0;
    @(posedge eclk);
    #0.1;
    if (!sclk) fail("CDIVX did not rise on the first ECLK edge after reset");

    repeat (20) @(posedge eclk);
    #0.1;
    if (sclk_period < 6.666 || sclk_period > 6.670) fail("CDIVX period is not two ECLK periods");
    parity = parity_at_sclk;

    // slip by one ECLK cycle
    @(negedge eclk) align = 1'b1;
    @(negedge eclk) align = 1'b0;
    repeat (10) @(posedge eclk);
    #0.1;
    if (parity_at_sclk == parity) fail("ALIGNWD did not move CDIVX by one ECLK cycle");
    if (sclk_period < 6.666 || sclk_period > 6.670) fail("CDIVX period wrong after ALIGNWD");

    if (errors == 0) $display("PASS tb_clkdivf");
    else $fatal(1, "tb_clkdivf failed, %0d errors", errors);
    $finish;
  end

endmodule
