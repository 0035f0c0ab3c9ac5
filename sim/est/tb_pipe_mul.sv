// Test of the multiplier with registered operands against the plain product.
module tb_pipe_mul;

  logic               clk = 1'b0;
  logic signed [17:0] a, b, a_last, b_last;
  logic signed [35:0] product, expect_product;
  integer             errors, checked, fault;

  jc_rls_pipe_mul dut (.clk(clk), .a(a), .b(b), .product(product));

  always #5 clk = !clk;

  // The operands set before an edge make the product seen after it. fault=1
  // takes the operands of the edge before, which must fail.
  initial begin
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    a = '0;
    b = '0;
    @(negedge clk);
    for (int n = 0; n < 20000; n++) begin
      a_last = a;
      b_last = b;
      case (n % 8)
        0:       begin a = 18'sh20000; b = 18'sh20000; end
        1:       begin a = 18'sh1ffff; b = 18'sh20000; end
        2:       begin a = 18'sh1ffff; b = 18'sh1ffff; end
        default: begin a = $random; b = $random; end
      endcase
      @(negedge clk);
      expect_product = (fault != 0) ? a_last * b_last : a * b;
      if (product !== expect_product) begin
        if (errors < 10)
          $display("MISMATCH %0d x %0d: multiplier %0d product %0d", a, b, product, expect_product);
        errors = errors + 1;
      end
      checked = checked + 1;
    end
    if (errors == 0)
      $display("PASS %0d products", checked);
    else
      $display("FAIL %0d of %0d products", errors, checked);
    $finish;
  end

endmodule
