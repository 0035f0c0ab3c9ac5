// Unit test of the DELAYF model: tap steps, load, limits and flag.
`timescale 1ns / 1ps
module tb_delayf;

  integer errors = 0;
  reg  a         = 1'b0;
  reg  loadn     = 1'b1;
  reg  move      = 1'b0;
  reg  direction = 1'b0;
  wire z, cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4)) dut (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

  task automatic measure(input string what, input real expected);
    realtime start;
    #5 a = !a;
    start = $realtime;
    @(z);
    if ($realtime - start < expected - 0.0015 || $realtime - start > expected + 0.0015) begin
      $display("FAIL %s: delay %0.4f ns, expected %0.4f", what, $realtime - start, expected);
      errors = errors + 1;
    end else begin
      $display("ok   %s: %0.4f ns", what, $realtime - start);
    end
  endtask

  task automatic step(input reg down, input integer count);
    integer i;
    direction = down;
    for (i = 0; i < count; i = i + 1) begin
      #2 move = 1'b1;
      #2 move = 1'b0;
    end
  endtask

  initial begin
    measure("initial DEL_VALUE 4", 0.100);
    step(1'b0, 10);
    measure("after 10 steps up", 0.350);
    step(1'b1, 3);
    measure("after 3 steps down", 0.275);
    #2 loadn = 1'b0;
    #2 loadn = 1'b1;
    measure("after load", 0.100);
    step(1'b0, 200);
    measure("stopped at 127", 3.175);
    if (!cflag) begin
      $display("FAIL CFLAG low at tap 127 moving up");
      errors = errors + 1;
    end
    step(1'b1, 200);
    measure("stopped at 0", 0.0);
    if (!cflag) begin
      $display("FAIL CFLAG low at tap 0 moving down");
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_delayf");
    else $fatal(1, "tb_delayf failed, %0d errors", errors);
    $finish;
  end

endmodule
