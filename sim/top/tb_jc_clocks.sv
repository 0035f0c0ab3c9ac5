// Self-checking testbench of the clock and reset unit with the PLL models.
`timescale 1ns / 1ps
module tb_jc_clocks;

  import jc_clocks_pkg::*;

  int errors = 0;

  // BOARD
  logic ref_clk = 1'b0;
  logic xtal    = 1'b0;
  logic ref_on  = 1'b1;
  logic xtal_on = 1'b1;
  logic board_reset_n = 1'b0;

  always #4.069 if (ref_on) ref_clk = !ref_clk;
  always #20.0 if (xtal_on) xtal = !xtal;

  // DUT
  logic est_clk, ctl_clk, cor_clk, eth_clk, eth_clk90;
  logic link_arst_n, ref_locked, eth_locked, est_rst_n, est_rst_level_n, ctl_rst_n, cor_rst_n, eth_rst_n;
  logic ctl_est_rst_n, ctl_cor_rst_n, ctl_eth_rst_n;
  logic est_cor_rst_n, cor_est_rst_n, est_eth_rst_n, eth_est_rst_n;
  clocks_cfg_t  cfg = '0;
  clocks_stat_t stat;

  jc_clocks dut (
    .ref_clk, .xtal_25m(xtal), .board_reset_n,
    .est_clk, .ctl_clk, .cor_clk, .eth_clk, .eth_clk90,
    .link_arst_n, .ref_locked, .eth_locked, .est_rst_n, .est_rst_level_n, .ctl_rst_n, .cor_rst_n, .eth_rst_n,
    .ctl_est_rst_n, .ctl_cor_rst_n, .ctl_eth_rst_n,
    .est_cor_rst_n, .cor_est_rst_n, .est_eth_rst_n, .eth_est_rst_n,
    .cfg, .stat
  );

  // The estimator reset on its global line and at its synchronizer are the
  // same level.
  always @(est_rst_n or est_rst_level_n)
    #0.001 if (est_rst_n !== est_rst_level_n) begin
      $display("FAIL est_rst_n %b and est_rst_level_n %b differ at %0.3f", est_rst_n, est_rst_level_n, $realtime);
      errors++;
    end

  // SYNCHRONOUS RELEASE
  // Every synchronized reset may rise only at a rising edge of its own clock.
  realtime edge_est, edge_ctl, edge_cor, edge_eth;

  always @(posedge est_clk) edge_est = $realtime;
  always @(posedge ctl_clk) edge_ctl = $realtime;
  always @(posedge cor_clk) edge_cor = $realtime;
  always @(posedge eth_clk) edge_eth = $realtime;

  task automatic check_release(string name, realtime clock_edge);
    if ($realtime != clock_edge) begin
      $display("FAIL %s released at %0.3f, not at a clock edge (%0.3f)", name, $realtime, clock_edge);
      errors++;
    end
  endtask

  always @(posedge est_rst_n)      check_release("est_rst_n", edge_est);
  always @(posedge ctl_rst_n)      check_release("ctl_rst_n", edge_ctl);
  always @(posedge cor_rst_n)      check_release("cor_rst_n", edge_cor);
  always @(posedge eth_rst_n)      check_release("eth_rst_n", edge_eth);
  always @(posedge ctl_est_rst_n)  check_release("ctl_est_rst_n", edge_ctl);
  always @(posedge ctl_cor_rst_n)  check_release("ctl_cor_rst_n", edge_ctl);
  always @(posedge ctl_eth_rst_n)  check_release("ctl_eth_rst_n", edge_ctl);
  always @(posedge est_cor_rst_n)  check_release("est_cor_rst_n", edge_est);
  always @(posedge cor_est_rst_n)  check_release("cor_est_rst_n", edge_cor);
  always @(posedge est_eth_rst_n)  check_release("est_eth_rst_n", edge_est);
  always @(posedge eth_est_rst_n)  check_release("eth_est_rst_n", edge_eth);

  // EXPECTED STATE
  // Order: link, est, ctl, cor, eth, ctl_est, ctl_cor, ctl_eth, est_cor,
  // cor_est, est_eth, eth_est. A 1 is a reset that is asserted.
  function automatic logic [11:0] asserted();
    return ~{link_arst_n, est_rst_n, ctl_rst_n, cor_rst_n, eth_rst_n, ctl_est_rst_n,
             ctl_cor_rst_n, ctl_eth_rst_n, est_cor_rst_n, cor_est_rst_n, est_eth_rst_n,
             eth_est_rst_n};
  endfunction

  task automatic expect_resets(string when, logic [11:0] expected);
    if (asserted() !== expected) begin
      $display("FAIL %s: resets %b, expected %b", when, asserted(), expected);
      errors++;
    end else begin
      $display("ok   %s: resets %b", when, asserted());
    end
  endtask

  localparam logic [11:0] NONE = 12'b0;
  localparam logic [11:0] ALL  = '1;
  localparam logic [11:0] EST  = 12'b0100_0100_1111;
  localparam logic [11:0] COR  = 12'b0001_0010_1100;
  localparam logic [11:0] ETH  = 12'b0000_1001_0011;

  // Asserted at once, with no clock edge needed, and released within a few
  // cycles of the slowest clock.
  task automatic soft_reset(string name, int bit_index, logic [11:0] expected);
    cfg[bit_index] = 1'b1;
    #1;
    expect_resets({name, " software reset"}, expected);
    #500;
    expect_resets({name, " software reset held"}, expected);
    if ({stat.est_reset, stat.cor_reset, stat.eth_reset} != expected[6:4]) begin
      $display("FAIL status %b during the %s reset", stat, name);
      errors++;
    end
    cfg[bit_index] = 1'b0;
    #200;
    expect_resets({name, " software reset released"}, NONE);
  endtask

  // SEQUENCE
  initial begin
    #1;
    expect_resets("power-up", ALL);

    #300 board_reset_n = 1'b1;
    #10;
    expect_resets("before lock", ALL);
    wait (ref_locked && eth_locked);
    #300;
    expect_resets("locked", NONE);
    if (!stat.ref_locked || !stat.eth_locked || stat.ref_lost) begin
      $display("FAIL status after lock %b", stat);
      errors++;
    end

    // each domain alone
    soft_reset("est",  2, EST);
    soft_reset("cor",  1, COR);
    soft_reset("eth",  0, ETH);

    // board reset
    board_reset_n = 1'b0;
    #1;
    expect_resets("board reset", ALL);
    #100 board_reset_n = 1'b1;
    #300;
    expect_resets("after board reset", NONE);

    // crystal loss: only Ethernet and its crossings
    xtal_on = 1'b0;
    #500;
    expect_resets("crystal stopped", ETH);
    xtal_on = 1'b1;
    wait (eth_locked);
    #300;
    expect_resets("crystal back", NONE);

    // reference loss: every domain, and the loss is remembered
    ref_on = 1'b0;
    #200;
    expect_resets("reference stopped", ALL);
    ref_on = 1'b1;
    wait (ref_locked);
    #400;
    expect_resets("reference back", NONE);
    if (!stat.ref_lost) begin
      $display("FAIL reference loss not reported");
      errors++;
    end

    if (errors == 0) $display("PASS tb_jc_clocks");
    else $fatal(1, "tb_jc_clocks failed, %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "tb_jc_clocks timed out");
  end

endmodule
