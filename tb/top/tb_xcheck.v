// Four-state check of the control outputs after reset, for Icarus.
`timescale 1ns / 1ps
module tb_xcheck;

  // PINS
  reg        link_clk_in = 1'b0;
  reg  [9:0] link_data   = 10'd0;
  reg        link_frame  = 1'b0;
  reg        ref_clk     = 1'b0;
  reg        xtal_25m    = 1'b0;
  reg        board_reset_n = 1'b0;
  wire       cor_clk_out;
  wire [1:0] cor_data;
  wire       rgmii_txc;
  wire       rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire       mdc;
  wire       mdio;
  wire       phy_reset_n;
  wire       spi_miso;
  wire       irq_n;

  jc_top dut (
    .link_clk_in(link_clk_in), .link_frame(link_frame), .link_data(link_data),
    .ref_clk(ref_clk), .radio_frame(1'b0), .cor_clk_out(cor_clk_out), .cor_data(cor_data),
    .xtal_25m(xtal_25m), .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .mdc(mdc), .mdio(mdio),
    .phy_reset_n(phy_reset_n), .phy_int_n(1'b1), .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
    .spi_miso(spi_miso), .irq_n(irq_n), .board_reset_n(board_reset_n)
  );

  // CLOCKS
  always #4.069 ref_clk = !ref_clk;
  always #20.0 xtal_25m = !xtal_25m;

  // Idle words on every lane: the nibble 0011 sent bit 0 first.
  integer bit_index = 0;

  initial begin
    #1000.0;
    forever begin
      link_data  = {10{bit_index < 2}};
      link_frame = bit_index < 2;
      #0.833 link_clk_in = !link_clk_in;
      #0.834;
      bit_index = (bit_index + 1) % 4;
    end
  end

  // CHECK
  // From settle_us on, every control output must be 0 or 1, spi_miso must be
  // released and irq_n either low or released.
  real    settle_us;
  real    end_us;
  integer errors = 0;
  integer samples = 0;

  task report(input [8*16-1:0] name, input value);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("FAIL %0s is %b at %0.3f us", name, value, $realtime / 1000.0);
    end
  endtask

  always @(cor_clk_out or cor_data or rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or mdio or
           phy_reset_n or spi_miso or irq_n or posedge ref_clk)
    if ($realtime >= settle_us * 1000.0) begin
      samples = samples + 1;
      if (^cor_clk_out === 1'bx)  report("cor_clk_out", cor_clk_out);
      if (^cor_data === 1'bx)     report("cor_data", ^cor_data);
      if (^rgmii_txc === 1'bx)    report("rgmii_txc", rgmii_txc);
      if (^rgmii_tx_ctl === 1'bx) report("rgmii_tx_ctl", rgmii_tx_ctl);
      if (^rgmii_txd === 1'bx)    report("rgmii_txd", ^rgmii_txd);
      if (^mdc === 1'bx)          report("mdc", mdc);
      if (mdio === 1'bx)          report("mdio", mdio);
      if (^phy_reset_n === 1'bx)  report("phy_reset_n", phy_reset_n);
      if (spi_miso !== 1'bz)      report("spi_miso", spi_miso);
      if (irq_n !== 1'b0 && irq_n !== 1'bz) report("irq_n", irq_n);
    end

  initial begin
    if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 8.0;
    if (!$value$plusargs("end_us=%f", end_us)) end_us = 40.0;
    #200.0 board_reset_n = 1'b1;
    #(end_us * 1000.0 - 200.0);
    if (samples == 0) report("no samples", 1'b0);
    if (errors == 0) $display("PASS no unknown control output from %0.1f to %0.1f us, %0d samples", settle_us, end_us, samples);
    else $display("FAIL %0d unknown control output samples", errors);
    $finish;
  end

endmodule
