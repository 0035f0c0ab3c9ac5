// Test of the carry chain with a picked operand against the plain sum.
module tb_pipe_pick_add #(
  parameter int W = 41   // as elaborated by the test
);

  logic [W-1:0] a, near, far, sum, expect_sum;
  logic         pick, carry_in;
  integer       errors, checked, fault;

  jc_rls_pipe_pick_add dut (.a(a), .near(near), .far(far), .pick(pick), .carry_in(carry_in), .sum(sum));

  task automatic check;
    #1;
    expect_sum = a + (pick ? far : near) + W'(carry_in);
    if (fault != 0)
      expect_sum = expect_sum ^ W'(carry_in && !pick);
    if (sum !== expect_sum) begin
      if (errors < 10)
        $display("MISMATCH a %h near %h far %h pick %b carry %b: chain %h sum %h", a, near, far, pick, carry_in, sum,
                 expect_sum);
      errors = errors + 1;
    end
    checked = checked + 1;
  endtask

  function automatic logic [W-1:0] edge_word(input int i);
    return (i == 0) ? '0 : (i == 1) ? '1 : (i == 2) ? {1'b1, {(W-1){1'b0}}} :
           (i == 3) ? {1'b0, {(W-1){1'b1}}} : (i == 4) ? W'({(W/2+1){2'b10}}) : W'(1);
  endfunction

  // fault=1 flips the reference's lowest bit when the carry is in and near
  // is picked, which must fail.
  initial begin
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    // Edges: zero, all ones, the sign bit, alternating bits
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++)
        for (int s = 0; s < 4; s++) begin
          a        = edge_word(i);
          near     = edge_word(j);
          far      = edge_word(5 - j);
          pick     = s[0];
          carry_in = s[1];
          check();
          {near, far} = {far, near};
          check();
        end

    // Random operands
    for (int n = 0; n < 40000; n++) begin
      a        = W'({$random, $random});
      near     = W'({$random, $random});
      far      = W'({$random, $random});
      pick     = $random;
      carry_in = $random;
      check();
    end

    if (errors == 0)
      $display("PASS %0d sums", checked);
    else
      $display("FAIL %0d of %0d sums", errors, checked);
    $finish;
  end

endmodule
