// Unit test of the DCCA model: the output follows the input while CE is high
// and stays low while CE is low.
`timescale 1ns / 1ps
module tb_dcca;

  integer errors = 0;
  reg  in = 1'b0;
  reg  ce = 1'b1;
  wire out;

  DCCA dut (.CLKI(in), .CE(ce), .CLKO(out));

  task check(input expected);
    #1;
    if (out !== expected) begin
      $display("FAIL CLKI %b CE %b: CLKO %b, expected %b", in, ce, out, expected);
      errors = errors + 1;
    end
  endtask

  initial begin
    in = 1'b0; ce = 1'b1; check(1'b0);
    in = 1'b1; ce = 1'b1; check(1'b1);
    in = 1'b0; ce = 1'b1; check(1'b0);
    in = 1'b1; ce = 1'b0; check(1'b0);
    in = 1'b0; ce = 1'b0; check(1'b0);
    in = 1'b1; ce = 1'b1; check(1'b1);

    if (errors == 0) $display("PASS tb_dcca");
    else $fatal(1, "tb_dcca failed, %0d errors", errors);
    $finish;
  end

endmodule
