Interface
=========

This note gives everything seen at the tracker's ports and registers. Formats
carried on the ports are in the specification's link and output chapters.

Top-level ports
---------------

Differential ports are named by their true pin. The complement pin, bank and
package pin of each are in the pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Clock
     - Function
   * - ``link_clk_in``
     - in
     - LVDS25
     - 
     - Forwarded 300 MHz link clock
   * - ``link_frame``
     - in
     - LVDS25
     - ``link_clk_in``, both edges
     - Frame lane
   * - ``link_data[9:0]``
     - in
     - LVDS25
     - ``link_clk_in``, both edges
     - Data lanes
   * - ``ref_clk``
     - in
     - LVDS25
     - 
     - 122.88 MHz board reference
   * - ``radio_frame``
     - in
     - LVCMOS25
     - ``ref_clk``
     - 10 ms radio frame pulse, one reference period wide
   * - ``cor_clk_out``
     - out
     - LVDS25
     - 
     - Forwarded 122.88 MHz correction clock
   * - ``cor_data[1:0]``
     - out
     - LVDS25
     - ``cor_clk_out``
     - Correction frames
   * - ``xtal_25m``
     - in
     - LVCMOS33
     - 
     - 25 MHz oscillator for the Ethernet clock
   * - ``rgmii_txc``
     - out
     - LVCMOS33
     - 
     - RGMII transmit clock, 125 MHz, 90 degrees after data
   * - ``rgmii_tx_ctl``
     - out
     - LVCMOS33
     - ``rgmii_txc``, both edges
     - TX_EN and TX_ER
   * - ``rgmii_txd[3:0]``
     - out
     - LVCMOS33
     - ``rgmii_txc``, both edges
     - Transmit data
   * - ``rgmii_rxc``
     - in
     - LVCMOS33
     - 
     - Receive clock, placed and unused
   * - ``rgmii_rx_ctl``
     - in
     - LVCMOS33
     - 
     - Placed and unused
   * - ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - 
     - Placed and unused
   * - ``mdc``
     - out
     - LVCMOS33
     - 
     - MDIO clock, 2.46 MHz
   * - ``mdio``
     - inout
     - LVCMOS33
     - ``mdc``
     - MDIO data
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - 
     - PHY reset, low while the Ethernet domain is in reset or by register
   * - ``phy_int_n``
     - in
     - LVCMOS33
     - 
     - PHY interrupt
   * - ``spi_sck``
     - in
     - LVCMOS33
     - 
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - LVCMOS33
     - 
     - SPI select
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - LVCMOS33
     - ``spi_sck`` falling
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - LVCMOS33
     - 
     - Interrupt, open drain, low while any enabled status bit is set
   * - ``board_reset_n``
     - in
     - LVCMOS33
     - 
     - Board reset, asynchronous, resets every domain


.. include:: interface/registers.rst
