// Test of the hand-placed carry chain against the plain sum.
module tb_add;

  localparam int W = 34;

  logic [W-1:0] a, b, sum, expect_sum;
  logic         sub;
  integer       errors, checked, fault;

  jc_rls_add dut (.a(a), .b(b), .sub(sub), .sum(sum));

  task automatic check;
    #1;
    expect_sum = sub ? a - b : a + b;
    if (fault != 0)
      expect_sum = expect_sum ^ W'(sub);
    if (sum !== expect_sum) begin
      if (errors < 10)
        $display("MISMATCH a %h b %h sub %b: chain %h sum %h", a, b, sub, sum, expect_sum);
      errors = errors + 1;
    end
    checked = checked + 1;
  endtask

  // FAULT=1 flips the reference's lowest bit on subtraction, which must fail.
  initial begin
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    // Edges: zero, all ones, the sign bit, alternating bits
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++)
        for (int s = 0; s < 2; s++) begin
          a   = (i == 0) ? '0 : (i == 1) ? '1 : (i == 2) ? {1'b1, {(W-1){1'b0}}} :
                (i == 3) ? {1'b0, {(W-1){1'b1}}} : (i == 4) ? {(W/2){2'b10}} : W'(1);
          b   = (j == 0) ? '0 : (j == 1) ? '1 : (j == 2) ? {1'b1, {(W-1){1'b0}}} :
                (j == 3) ? {1'b0, {(W-1){1'b1}}} : (j == 4) ? {(W/2){2'b01}} : W'(1);
          sub = s[0];
          check();
        end

    // Random operands
    for (int n = 0; n < 40000; n++) begin
      a   = {$random, $random};
      b   = {$random, $random};
      sub = $random;
      check();
    end

    if (errors == 0)
      $display("PASS %0d sums", checked);
    else
      $display("FAIL %0d of %0d sums", errors, checked);
    $finish;
  end

endmodule
