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
     - ``spi_sck`` rising
     - SPI data out. It changes 44 to 60 ns after each ``spi_sck`` rising
       edge and is high impedance while ``spi_cs_n`` is high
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

Outputs in reset
~~~~~~~~~~~~~~~~

Every output comes from a register or an output cell of its own domain, so it
holds a defined level in reset and in the first cycle after. The board
controller can rely on the levels below.

.. list-table::
   :header-rows: 1

   * - Output
     - Held by
     - Level
   * - ``cor_clk_out``
     - ``cor_rst_n`` has no effect
     - Keeps running, because its ``ODDRX1F`` has constant inputs and no reset
   * - ``cor_data[1:0]``
     - ``cor_rst_n``
     - Low from the first ``cor_clk`` edge of the reset, so a frame in flight
       is cut
   * - ``rgmii_txc``
     - ``eth_rst_n`` has no effect
     - Keeps running
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - ``eth_rst_n``, and ``est_rst_n`` through the sender's flush
     - Low, so a frame on the line is cut
   * - ``mdc``, ``mdio``
     - ``ctl_rst_n`` and the ctl software reset (``SOFT_RESET`` bit 2)
     - ``mdc`` low and ``mdio`` released, so a transaction in progress is cut
   * - ``phy_reset_n``
     - ``eth_rst_n``, ``ctl_rst_n``, the ctl software reset and
       ``PHY_CONTROL`` bit 0
     - Low. It rises one ``ctl_clk`` cycle after the control unit sees the
       Ethernet domain out of reset (two synchronizer flops)
   * - ``spi_miso``
     - ``ctl_rst_n``, and ``spi_cs_n`` high
     - High impedance. The ctl software reset leaves the SPI target working
   * - ``irq_n``
     - ``ctl_rst_n``
     - Released. ``IRQ_ENABLE`` and ``IRQ_STATUS`` are global registers, so
       the ctl software reset does not release it

The correction transmitter and the UDP streamer take ``cor_rst_n`` and
``eth_rst_n`` through their own leaf flops, so they leave reset one clock
cycle after the domain reset's synchronizer and in the same cycle as the
control unit's side of that domain (clock and reset plan, reset tree). Their
estimator sides take ``est_rst_n`` from its synchronizer.
``phy_reset_n`` takes ``eth_rst_n`` from the synchronizer itself, and the
control unit's pins take ``ctl_rst_n``, which has no leaves.

The four-state run ``tb_xcheck`` checks each of these levels in every reset
that holds the output, and that no output is unknown in the first cycle after
the reset ends (verification plan, Four-state run). The design has no LED or
other status pin. Status is read over SPI and signalled on ``irq_n``.

Estimate record flags
---------------------

Byte 1 of each record in the estimate stream and bits 7:0 of history word 2
carry the flags of ``est_flags_t``. The estimator chapter (Corrections and
records) gives their meaning.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
   * - 7
     - ``reacq``
   * - 6
     - ``lag_moved``
   * - 5
     - ``held``
   * - 4
     - ``no_window``
   * - 3
     - ``frozen``
   * - 2
     - ``updated``
   * - 1:0
     - Zero

Where traffic meets
-------------------

Several units serve more than one requester. The outcome in each case is
given below, and where the order is free the table says so. Register accesses
are covered in the register section (Where requests meet).

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Groups p and p + 4 both have a window to correlate
     - The shared correlator is granted to the side that did not start the
       last window, one window at a time. Every window is correlated, and the
       eight windows of a pair take at most 10,680 ``est_clk`` cycles an
       event. Which group's window goes first is free and is not visible at
       the ports, because each group keeps its own queue and results
   * - Groups 0 to 6 all run chains on the shared RLS pipeline
     - No arbitration. Each group owns one pipeline slot in every seven
       cycles, set by its phase offset, and a chain's next slot enters
       exactly 28 cycles after its last. Nothing waits and the order is
       fixed. Group 7 has its own core
   * - The estimator and the correlator read one group's buffers in the same
       cycle
     - The estimator gets the port. The correlator's read is refused
       (``corr_rd_grant`` low) and repeated in the next cycle, so the
       correlation ends later with the same result
   * - A window arrives for a chain whose two halves both still hold
       earlier events
     - It is dropped and counted in ``GROUP_DROP_BUSY``. The halves already
       held are kept. A half that the estimator releases (``job_done``) in
       the window's arrival cycle counts as free, and the window takes it
   * - A second window of one chain arrives for an event that already holds
       one of that chain
     - It is dropped and counted in ``GROUP_DROP_DUPLICATE``
   * - A window joins its group's open event with another carrier
     - It is dropped and counted in ``GROUP_DROP_CARRIER``
   * - A window of an event other than the open one that is not newer than
       the newest event its group has opened
     - It is dropped as stale and counted in ``GROUP_DROP_STALE``. The
       arrival rules and the outcome of every pair of them in one cycle
       (timeout, frame end, job end) are in the buffers chapter (Frame
       arrival, Cycle rules)
   * - Several estimators offer an updated chain to the extraction unit
     - The request queue takes one offer at a time, picked round robin from
       the group served last among offers in their first cycle. An offer
       made within five cycles of a taken one is not acknowledged, and its
       group offers it again in its next settle round. The queue holds 32
       entries and a group has at most four in it, so it never fills. The
       unit serves the queue in order, so each group's results come back in
       the order it offered them. The order between groups is free and shows
       only in the time of the records
   * - Several groups offer a record to the collector
     - The streams are polled in turn, one a cycle. A record leaves at most
       10 ``est_clk`` cycles after it is offered, and a job's four records
       within 34 cycles. Records of one group leave in chain order. The order
       between groups is free, and every record carries its chain and event
   * - A fresh correction and a repeat are both due
     - The fresh correction goes first. The choice is made at the end of each
       gap, and a repeat frame on the lanes is never cut
   * - Two corrections for one chain in the queue
     - Both are sent in order, and repeats then carry the later one
   * - A correction arrives while the correction queue is full
     - It is dropped and counted in ``COR_DROPS``
   * - An estimate packet and a raw packet are both ready
     - The sender alternates between the streams at packet boundaries. A raw
       window's four parts can therefore have estimate packets between them.
       Within a stream, packets leave in counter order
   * - A record arrives in the cycle its estimate packet times out
     - It goes into the next packet
   * - An estimate packet opens while all four estimate slots are taken
     - Its records are taken from the queue and discarded, its counter value
       is used, and it is counted in ``UDP_EST_DROPPED`` when it closes,
       even if a slot frees before then
   * - A raw window starts while both raw slots are taken
     - The window is dropped and counted in ``UDP_RAW_DROPPED``, even if a
       slot frees before it ends. A window that starts in the cycle in which
       the previous raw window is released is dropped too, but the link
       format keeps frames further apart
   * - A record arrives while the streamer's record queue is full
     - It is dropped and counted in ``UDP_REC_DROPPED``. It still reaches the
       correction transmitter and the history
   * - The capture time of a new event while the previous one still crosses
       to ``cor_clk``
     - Frame starts of two events are at least a whole frame apart, which is
       longer than the handshake, so this does not happen in operation. A
       capture time that found the handshake busy would be dropped, and the
       event's corrections counted in ``COR_UNTIMED``
   * - A fresh correction whose event's capture time is written, or
       overwritten by the event sixteen numbers later, before it is judged
     - The capture times sit in 16 entries indexed by the low event bits. A
       correction judged in the ``cor_clk`` cycle in which its entry is
       written, or after the capture time of the event sixteen numbers
       later has replaced it, is counted in ``COR_UNTIMED``. Corrections
       leave within 0.5 ms and sixteen events span more than 3 ms, so
       neither happens in operation
   * - A record of a chain whose history is frozen for a read
     - It reaches the correction transmitter and the UDP streamer, and is
       dropped from the history only (register section)

.. include:: interface/registers.rst
