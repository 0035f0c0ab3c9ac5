// Test of the gated carry chain against the plain sum.
module tb_pipe_add;

  localparam int W = 41;   // as elaborated by the test

  logic [W-1:0] a, b, sum, expect_sum;
  logic         enable, sub;
  integer       errors, checked, fault;

  jc_rls_pipe_add dut (.a(a), .b(b), .enable(enable), .sub(sub), .sum(sum));

  task automatic check;
    #1;
    expect_sum = sub ? a - (enable ? b : '0) : a + (enable ? b : '0);
    if (fault != 0)
      expect_sum = expect_sum ^ W'(!enable);
    if (sum !== expect_sum) begin
      if (errors < 10)
        $display("MISMATCH a %h b %h enable %b sub %b: chain %h sum %h", a, b, enable, sub, sum, expect_sum);
      errors = errors + 1;
    end
    checked = checked + 1;
  endtask

  // fault=1 flips the reference's lowest bit when the gate is shut, which
  // must fail.
  initial begin
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    // Edges: zero, all ones, the sign bit, alternating bits
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++)
        for (int s = 0; s < 4; s++) begin
          a      = (i == 0) ? '0 : (i == 1) ? '1 : (i == 2) ? {1'b1, {(W-1){1'b0}}} :
                   (i == 3) ? {1'b0, {(W-1){1'b1}}} : (i == 4) ? {(W/2){2'b10}} : W'(1);
          b      = (j == 0) ? '0 : (j == 1) ? '1 : (j == 2) ? {1'b1, {(W-1){1'b0}}} :
                   (j == 3) ? {1'b0, {(W-1){1'b1}}} : (j == 4) ? {(W/2){2'b01}} : W'(1);
          sub    = s[0];
          enable = s[1];
          check();
        end

    // Random operands
    for (int n = 0; n < 40000; n++) begin
      a      = {$random, $random};
      b      = {$random, $random};
      sub    = $random;
      enable = $random;
      check();
    end

    if (errors == 0)
      $display("PASS %0d sums", checked);
    else
      $display("FAIL %0d of %0d sums", errors, checked);
    $finish;
  end

endmodule
