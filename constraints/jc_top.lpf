# LINK CLOCK AND LANES, BANK 6
FREQUENCY PORT "link_clk_in" 300 MHz;
LOCATE COMP "link_clk_in" SITE "R7";
IOBUF PORT "link_clk_in" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_frame" SITE "R6";
IOBUF PORT "link_frame" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[0]" SITE "U6";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[1]" SITE "R4";
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[2]" SITE "T4";
IOBUF PORT "link_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[3]" SITE "V6";
IOBUF PORT "link_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[4]" SITE "P2";
IOBUF PORT "link_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[5]" SITE "R3";
IOBUF PORT "link_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[6]" SITE "N1";
IOBUF PORT "link_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[7]" SITE "U2";
IOBUF PORT "link_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[8]" SITE "R1";
IOBUF PORT "link_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "link_data[9]" SITE "W3";
IOBUF PORT "link_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;

# REFERENCE CLOCK AND RADIO FRAME, BANK 2
FREQUENCY PORT "ref_clk" 122.88 MHz;
LOCATE COMP "ref_clk" SITE "C28";
IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
LOCATE COMP "radio_frame" SITE "C29";
IOBUF PORT "radio_frame" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# CORRECTION OUTPUT
LOCATE COMP "cor_clk_out" SITE "D29";
IOBUF PORT "cor_clk_out" IO_TYPE=LVDS;
LOCATE COMP "cor_data[0]" SITE "F30";
IOBUF PORT "cor_data[0]" IO_TYPE=LVDS;
LOCATE COMP "cor_data[1]" SITE "F31";
IOBUF PORT "cor_data[1]" IO_TYPE=LVDS;

# ETHERNET CLOCK, RGMII AND MDIO
FREQUENCY PORT "xtal_25m" 25 MHz;
LOCATE COMP "xtal_25m" SITE "B3";
IOBUF PORT "xtal_25m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_rxc" SITE "A18";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_rx_ctl" SITE "C18";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[0]" SITE "D18";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[1]" SITE "F18";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[2]" SITE "A19";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_rxd[3]" SITE "B19";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "rgmii_txc" SITE "C19";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl" SITE "D19";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[0]" SITE "E19";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[1]" SITE "F19";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[2]" SITE "A20";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[3]" SITE "C20";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "mdc" SITE "D20";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "mdio" SITE "F20";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "A22";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "phy_int_n" SITE "B22";
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# SPI AND BOARD CONTROL
LOCATE COMP "spi_sck" SITE "A4";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_cs_n" SITE "A5";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "D7";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_miso" SITE "C7";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "irq_n" SITE "B7";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "board_reset_n" SITE "A7";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
