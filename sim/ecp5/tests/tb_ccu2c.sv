// Adder test of the CCU2C model in the configuration synthesis uses for a sum.
`timescale 1ns / 1ps
module tb_ccu2c;

  localparam int CELLS = 8;              // a 16-bit adder

  logic [2*CELLS-1:0] a, b, sum;
  logic               cin;
  logic [CELLS:0]     carry;

  assign carry[0] = cin;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) adder (
      .CIN(carry[i]),
      .A0(a[2*i]),   .B0(b[2*i]),   .C0(1'b0), .D0(1'b1),
      .A1(a[2*i+1]), .B1(b[2*i+1]), .C1(1'b0), .D1(1'b1),
      .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(carry[i+1])
    );
  end

  int errors = 0;

  initial begin
    for (int n = 0; n < 20000; n++) begin
      a   = $urandom;
      b   = $urandom;
      cin = $urandom;
      if (n < 4) begin
        a = (n & 1) ? '1 : '0;
        b = (n & 2) ? '1 : '0;
      end
      #1;
      if ({carry[CELLS], sum} !== a + b + cin) begin
        if (errors < 5) $display("FAIL %h + %h + %b gave %b %h", a, b, cin, carry[CELLS], sum);
        errors++;
      end
    end
    if (errors == 0) $display("PASS tb_ccu2c, 20000 sums");
    else $display("FAIL tb_ccu2c, %0d wrong sums", errors);
    $finish;
  end

endmodule
