// Calibration tracker top level on the LFE5U-85F.
module jc_top (
  // LINK INPUT
  input  logic       link_clk_in,
  input  logic       link_frame,
  input  logic [9:0] link_data,

  // REFERENCE AND CORRECTION OUTPUT
  input  logic       ref_clk,
  input  logic       radio_frame,
  output logic       cor_clk_out,
  output logic [1:0] cor_data,

  // ETHERNET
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

  // CONTROL
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  input  logic       board_reset_n
);

endmodule
