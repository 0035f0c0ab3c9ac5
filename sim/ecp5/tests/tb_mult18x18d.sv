// Product test of the MULT18X18D model, unregistered and with input registers.
`timescale 1ns / 1ps
module tb_mult18x18d;

  logic        clk = 1'b0;
  logic [17:0] a, b;
  logic        signed_a, signed_b;
  logic [35:0] p_comb, p_reg;

  always #5 clk = ~clk;

  MULT18X18D direct (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]),
    .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]), .B9(b[9]),
    .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P35(p_comb[35]), .P34(p_comb[34]), .P33(p_comb[33]), .P32(p_comb[32]), .P31(p_comb[31]), .P30(p_comb[30]),
    .P29(p_comb[29]), .P28(p_comb[28]), .P27(p_comb[27]), .P26(p_comb[26]), .P25(p_comb[25]), .P24(p_comb[24]),
    .P23(p_comb[23]), .P22(p_comb[22]), .P21(p_comb[21]), .P20(p_comb[20]), .P19(p_comb[19]), .P18(p_comb[18]),
    .P17(p_comb[17]), .P16(p_comb[16]), .P15(p_comb[15]), .P14(p_comb[14]), .P13(p_comb[13]), .P12(p_comb[12]),
    .P11(p_comb[11]), .P10(p_comb[10]), .P9(p_comb[9]), .P8(p_comb[8]), .P7(p_comb[7]), .P6(p_comb[6]),
    .P5(p_comb[5]), .P4(p_comb[4]), .P3(p_comb[3]), .P2(p_comb[2]), .P1(p_comb[1]), .P0(p_comb[0])
  );

  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0")) registered (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]),
    .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]), .B9(b[9]),
    .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P35(p_reg[35]), .P34(p_reg[34]), .P33(p_reg[33]), .P32(p_reg[32]), .P31(p_reg[31]), .P30(p_reg[30]),
    .P29(p_reg[29]), .P28(p_reg[28]), .P27(p_reg[27]), .P26(p_reg[26]), .P25(p_reg[25]), .P24(p_reg[24]),
    .P23(p_reg[23]), .P22(p_reg[22]), .P21(p_reg[21]), .P20(p_reg[20]), .P19(p_reg[19]), .P18(p_reg[18]),
    .P17(p_reg[17]), .P16(p_reg[16]), .P15(p_reg[15]), .P14(p_reg[14]), .P13(p_reg[13]), .P12(p_reg[12]),
    .P11(p_reg[11]), .P10(p_reg[10]), .P9(p_reg[9]), .P8(p_reg[8]), .P7(p_reg[7]), .P6(p_reg[6]),
    .P5(p_reg[5]), .P4(p_reg[4]), .P3(p_reg[3]), .P2(p_reg[2]), .P1(p_reg[1]), .P0(p_reg[0])
  );

  function automatic logic [35:0] expected(input logic [17:0] x, input logic [17:0] y,
                                           input logic sx, input logic sy);
    logic signed [37:0] xe, ye, full;
    xe   = sx ? 38'(signed'(x)) : 38'(x);
    ye   = sy ? 38'(signed'(y)) : 38'(y);
    full = xe * ye;
    return full[35:0];
  endfunction

  int errors = 0;
  logic [35:0] want_reg;

  initial begin
    a = '0; b = '0; signed_a = 1'b1; signed_b = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 20000; n++) begin
      a        = $urandom;
      b        = $urandom;
      signed_a = (n % 4) != 3;
      signed_b = (n % 4) != 2;
      if (n < 4) begin
        a = (n & 1) ? 18'h20000 : 18'h1FFFF;
        b = (n & 2) ? 18'h20000 : 18'h3FFFF;
      end
      want_reg = expected(a, b, signed_a, signed_b);
      #1;
      if (p_comb !== want_reg) begin
        if (errors < 5) $display("FAIL direct %h x %h (%b%b) gave %h", a, b, signed_a, signed_b, p_comb);
        errors++;
      end
      @(negedge clk);
      if (p_reg !== want_reg) begin
        if (errors < 5) $display("FAIL registered %h x %h (%b%b) gave %h", a, b, signed_a, signed_b, p_reg);
        errors++;
      end
    end
    if (errors == 0) $display("PASS tb_mult18x18d, 20000 products each way");
    else $display("FAIL tb_mult18x18d, %0d wrong products", errors);
    $finish;
  end

endmodule
