// Four-state smoke test of the top level: every output known after reset.
`timescale 1ns / 1ps
module tb_jc_top_smoke;

  // BOARD
  logic ref_clk = 1'b0;
  logic xtal = 1'b0;
  logic link_clk_in = 1'b0;
  logic board_reset_n = 1'b0;
  logic spi_cs_n = 1'b1;

  always #4.069 ref_clk = !ref_clk;
  always #20.0 xtal = !xtal;
  always #1.667 link_clk_in = !link_clk_in;

  wire       cor_clk_out;
  wire [1:0] cor_data;
  wire       rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire       mdc, mdio, phy_reset_n, spi_miso, irq_n;

  pullup (mdio);
  pullup (irq_n);

  jc_top dut (
    .link_clk_in, .link_frame(1'b0), .link_data(10'h333),
    .ref_clk, .radio_frame(1'b0), .cor_clk_out, .cor_data,
    .xtal_25m(xtal), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1),
    .spi_sck(1'b0), .spi_cs_n, .spi_mosi(1'b0), .spi_miso, .irq_n, .board_reset_n
  );

  // CHECK
  // spi_miso may float while spi_cs_n is high. irq_n and mdio are pulled up
  // on the board, so they must read 0 or 1.
  int errors = 0;
  int samples = 0;

  task automatic check_outputs();
    logic [12:0] control;
    control = {cor_clk_out, cor_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n,
               irq_n};
    samples++;
    if ($isunknown(control)) begin
      if (errors < 10) $display("FAIL unknown output at %0t: %b", $time, control);
      errors++;
    end
    if (spi_cs_n && spi_miso !== 1'bz) begin
      if (errors < 10) $display("FAIL spi_miso driven while deselected: %b", spi_miso);
      errors++;
    end
  endtask

  initial begin
    #500 board_reset_n = 1'b1;
    wait (dut.clocks.ref_locked && dut.clocks.eth_locked);
    wait (dut.est_rst_n && dut.ctl_rst_n && dut.cor_rst_n && dut.eth_rst_n);
    repeat (2000) begin
      #3.7;
      check_outputs();
    end
    $display("%0d samples of the control outputs after reset", samples);
    if (errors == 0) $display("PASS tb_jc_top_smoke");
    else $fatal(1, "tb_jc_top_smoke failed, %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "tb_jc_top_smoke timed out");
  end

endmodule
