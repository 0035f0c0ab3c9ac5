// Unit test of the EHXPLLL model with the tracker's two PLL settings.
`timescale 1ns / 1ps
module tb_ehxplll;

  integer errors = 0;

  // INPUTS
  real ref_half  = 4.069;    // 122.88 MHz, rounded to the 1 ps grid
  real xtal_half = 20.0;     // 25 MHz
  reg  ref_clk   = 1'b0;
  reg  xtal      = 1'b0;
  reg  ref_on    = 1'b1;

  initial forever begin
    #(ref_half);
    if (ref_on) ref_clk = !ref_clk;
  end

  always #(xtal_half) xtal = !xtal;

  // REFERENCE PLL
  wire cor, est, ctl, ref_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11)
  ) ref_pll (
    .CLKI(ref_clk), .CLKFB(cor), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(cor), .CLKOS(est), .CLKOS2(ctl), .CLKOS3(), .LOCK(ref_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ETHERNET PLL
  wire eth, eth90, eth_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4)
  ) eth_pll (
    .CLKI(xtal), .CLKFB(eth), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth), .CLKOS(eth90), .CLKOS2(), .CLKOS3(), .LOCK(eth_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // EDGE TIMES
  realtime t_ref, t_cor, t_est, t_ctl, t_eth, t_eth90;
  realtime p_cor, p_est, p_ctl, p_eth;

  always @(posedge ref_clk) t_ref = $realtime;
  always @(posedge cor)   begin p_cor = $realtime - t_cor; t_cor = $realtime; end
  always @(posedge est)   begin p_est = $realtime - t_est; t_est = $realtime; end
  always @(posedge ctl)   begin p_ctl = $realtime - t_ctl; t_ctl = $realtime; end
  always @(posedge eth)   begin p_eth = $realtime - t_eth; t_eth = $realtime; end
  always @(posedge eth90) t_eth90 = $realtime;

  task automatic expect_near(input string what, input real value, input real target,
                             input real tolerance);
    if (value < target - tolerance || value > target + tolerance) begin
      $display("FAIL %s: %0.4f, expected %0.4f +- %0.4f", what, value, target, tolerance);
      errors = errors + 1;
    end else begin
      $display("ok   %s: %0.4f", what, value);
    end
  endtask

  task automatic check_reference(input string when, input real half);
    @(posedge ref_clk);
    #0.5;
    expect_near({when, " cor_clk period"}, p_cor, 2.0 * half, 0.002);
    expect_near({when, " est_clk period"}, p_est, 2.0 * half * 4.0 / 3.0, 0.002);
    expect_near({when, " ctl_clk period"}, p_ctl, 2.0 * half * 2.0, 0.002);
    expect_near({when, " cor_clk edge to reference edge"}, t_cor - t_ref, 0.0, 0.002);
  endtask

  // SEQUENCE
  realtime start;

  initial begin
    // lock time
    wait (ref_lock);
    expect_near("reference lock time, ns", $realtime, 2000.0, 2.0 * 2.0 * ref_half + 0.01);
    wait (eth_lock);
    repeat (100) @(posedge ref_clk);
    check_reference("locked", ref_half);

    // common rising edge of all three reference outputs
    repeat (3) @(posedge ref_clk);
    wait (t_cor == t_est && t_est == t_ctl);
    expect_near("est, ctl and cor rise together", t_est - t_ctl, 0.0, 0.0005);

    // Ethernet
    @(posedge eth90);
    #0.1;
    expect_near("eth_clk period", p_eth, 8.0, 0.002);
    expect_near("eth_clk90 after eth_clk", t_eth90 - t_eth, 2.0, 0.002);
    expect_near("eth_clk edge to crystal edge", t_eth - 40.0 * $floor(t_eth / 40.0), 20.0, 0.002);

    // reference 2 ps a period slower, 246 ppm, within the lock range
    ref_half = 4.070;
    repeat (100) @(posedge ref_clk);
    check_reference("drifted", ref_half);
    if (!ref_lock) begin
      $display("FAIL lock lost on a 246 ppm step");
      errors = errors + 1;
    end

    // reference loss and return
    ref_on = 1'b0;
    start  = $realtime;
    #200;
    if (ref_lock) begin
      $display("FAIL LOCK still high 200 ns after the reference stopped");
      errors = errors + 1;
    end
    if (!eth_lock) begin
      $display("FAIL Ethernet PLL lost lock with the reference");
      errors = errors + 1;
    end
    #1000;
    ref_on = 1'b1;
    start  = $realtime;
    @(posedge ref_lock);
    expect_near("relock time, ns", $realtime - start, 2000.0, 20.0);
    repeat (50) @(posedge ref_clk);
    check_reference("relocked", ref_half);

    if (errors == 0) $display("PASS tb_ehxplll");
    else $display("FAIL tb_ehxplll, %0d errors", errors);
    if (errors != 0) $fatal(1, "tb_ehxplll failed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_ehxplll timed out");
  end

endmodule
