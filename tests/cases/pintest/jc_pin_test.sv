// Every tracker pin driven through the I/O primitives of its unit, for placement and routing of the pin plan.
module jc_pin_test (
  input  logic       link_clk_in,
  input  logic       link_frame,
  input  logic [9:0] link_data,
  input  logic       ref_clk,
  input  logic       radio_frame,
  output logic       cor_clk_out,
  output logic [1:0] cor_data,
  input  logic       xtal_25m,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       phy_int_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  input  logic       board_reset_n
);

  import jc_clocks_pkg::*;

  // CLOCKS
  logic est_clk, ctl_clk, cor_clk, eth_clk, eth_clk90;
  logic est_rst_n, ctl_rst_n, cor_rst_n, eth_rst_n;
  clocks_stat_t clocks_stat;

  jc_clocks clocks (
    .ref_clk, .xtal_25m, .board_reset_n,
    .est_clk, .ctl_clk, .cor_clk, .eth_clk, .eth_clk90,
    .link_arst_n(), .ref_locked(), .eth_locked(), .est_rst_n, .est_rst_level_n(), .ctl_rst_n, .cor_rst_n, .eth_rst_n,
    .ctl_est_rst_n(), .ctl_cor_rst_n(), .ctl_eth_rst_n(),
    .est_cor_rst_n(), .cor_est_rst_n(), .est_eth_rst_n(), .eth_est_rst_n(),
    .cfg(CLOCKS_CFG_DEFAULT), .stat(clocks_stat)
  );

  // LINK INPUT
  logic eclk;
  logic link_clk;
  logic [10:0] pad;
  logic [10:0] delayed;
  logic [10:0][3:0] nibble;
  logic [43:0] word;

  assign pad = {link_frame, link_data};

  ECLKSYNCB eclk_sync (.ECLKI(link_clk_in), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clk));

  for (genvar l = 0; l < 11; l++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pad[l]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[l]), .CFLAG()
    );

    IDDRX2F gearing (
      .D(delayed[l]), .SCLK(link_clk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(nibble[l][0]), .Q1(nibble[l][1]), .Q2(nibble[l][2]), .Q3(nibble[l][3])
    );
  end

  always_ff @(posedge link_clk) word <= nibble;

  // ESTIMATOR DOMAIN
  // Only the pins matter here, so the link word enters est_clk through plain
  // flops and the routed crossing is not checked.
  logic [43:0] link_est;
  logic [43:0] folded;

  always_ff @(posedge est_clk) begin
    link_est <= word;
    folded   <= link_est ^ {folded[42:0], folded[43]};
  end

  // CORRECTION OUTPUT
  logic [1:0] lane;
  logic       frame_seen;

  always_ff @(posedge cor_clk) begin
    frame_seen <= radio_frame;
    lane       <= {folded[1] ^ frame_seen, folded[0]};
  end

  ODDRX1F cor_clock (.SCLK(cor_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(cor_clk_out));
  ODDRX1F cor_lane0 (.SCLK(cor_clk), .RST(1'b0), .D0(lane[0]), .D1(lane[0]), .Q(cor_data[0]));
  ODDRX1F cor_lane1 (.SCLK(cor_clk), .RST(1'b0), .D0(lane[1]), .D1(lane[1]), .Q(cor_data[1]));

  // RGMII TRANSMIT
  logic [4:0] tx;
  logic [4:0] tx_pin;

  always_ff @(posedge eth_clk) tx <= {rgmii_rx_ctl, rgmii_rxd} ^ folded[8:4] ^ {4'b0, rgmii_rxc};

  ODDRX1F tx_clock (.SCLK(eth_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F tx_bit (.SCLK(eth_clk), .RST(1'b0), .D0(tx[i]), .D1(~tx[i]), .Q(tx_pin[i]));
  end

  assign {rgmii_tx_ctl, rgmii_txd} = tx_pin;

  // CONTROL PINS
  logic [5:0] control;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) control <= '0;
    else            control <= {spi_sck, spi_cs_n, spi_mosi, phy_int_n, mdio, ^clocks_stat};

  assign spi_miso    = control[4] ? 1'bz : control[0];
  assign irq_n       = control[2] ? 1'b0 : 1'bz;
  assign mdio        = control[5] ? control[3] : 1'bz;
  assign mdc         = control[3] ^ eth_rst_n ^ cor_rst_n;
  assign phy_reset_n = eth_rst_n;

endmodule
