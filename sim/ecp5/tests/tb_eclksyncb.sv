// Unit test of the ECLKSYNCB model: gating on the low phase and no short pulse.
`timescale 1ns / 1ps
module tb_eclksyncb;

  integer errors = 0;
  reg  clk  = 1'b0;
  reg  stop = 1'b0;
  wire eclk;

  always #1.667 clk = !clk;

  ECLKSYNCB dut (.ECLKI(clk), .STOP(stop), .ECLKO(eclk));

  // PULSE WIDTHS
  realtime rise_at;
  integer  pulses = 0;

  always @(posedge eclk) rise_at = $realtime;

  always @(negedge eclk) begin
    pulses = pulses + 1;
    if ($realtime - rise_at < 1.660) begin
      $display("FAIL short pulse of %0.3f ns at %0.3f", $realtime - rise_at, $realtime);
      errors = errors + 1;
    end
  end

  // SEQUENCE
  integer pulses_before;

  initial begin
    repeat (10) @(posedge clk);
    if (pulses < 9) begin
      $display("FAIL %0d pulses while running", pulses);
      errors = errors + 1;
    end

    // stop in the high phase, then in the low phase
    #0.5 stop = 1'b1;
    repeat (2) @(posedge clk);
    pulses_before = pulses;
    repeat (10) @(posedge clk);
    if (pulses != pulses_before || eclk) begin
      $display("FAIL clock not stopped: %0d pulses", pulses - pulses_before);
      errors = errors + 1;
    end
    @(negedge clk);
    #0.5 stop = 1'b0;
    repeat (10) @(posedge clk);
    if (pulses - pulses_before < 8) begin
      $display("FAIL clock not restarted: %0d pulses", pulses - pulses_before);
      errors = errors + 1;
    end

    if (errors == 0) $display("PASS tb_eclksyncb, %0d pulses", pulses);
    else $fatal(1, "tb_eclksyncb failed, %0d errors", errors);
    $finish;
  end

endmodule
