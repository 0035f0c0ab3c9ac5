Pin and bank plan
=================

The tracker uses four I/O banks of the LFE5U-85F in the CABGA756 package. The
link from the front-end ASIC enters on the left side in bank 6, the reference
clock, radio frame pulse and correction output share bank 2 on the right side,
and the PHY and SPI interfaces sit on the top side in banks 0 and 1. Every port
of ``jc_top`` has one package pin, or one pair of pins if it is differential
(40 ports on 56 pins).

This plan is frozen. The board is laid out from it, and no pin, bank, standard
or termination may change once the plan is committed. A later change of
function must fit the pins below.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 6
     - left
     - 2.5 V
     - Forwarded link clock, frame lane and ten data lanes, 12 LVDS input pairs
   * - 2
     - right
     - 2.5 V
     - 122.88 MHz reference (LVDS input), radio frame pulse (LVCMOS25),
       correction clock and two data lanes (LVDS output)
   * - 0
     - top
     - 3.3 V
     - 25 MHz oscillator, SPI target, interrupt and board reset
   * - 1
     - top
     - 3.3 V
     - RGMII transmit and receive, MDC, MDIO, PHY reset and interrupt
   * - 3, 4, 7, 8
     - 
     - 
     - Not used by the tracker. Bank 8 keeps its configuration pins.

Banks 6 and 2 must be supplied at 2.5 V even though bank 6 holds only inputs.
nextpnr writes no VCCIO setting for a bank with only LVDS inputs, but the
on-chip termination and the requirements both assume 2.5 V.

Every claim of this plan holds in the Trellis database.
``PCLKT6_0`` is the R7 and T7 pair in bank 6, ``URC_GPLL0T_IN`` is C28 in bank 2,
``ULC_GPLL1T_IN`` is B3 in bank 0, and the pin counts (12 input pairs, 3 output
pairs, 16 PHY pins and 6 SPI and board pins) fit their banks. Two details
narrow the plan:

- Only the A pin of a pair has a true LVDS output driver (``OUTPUT_LVDS`` in
  the ``PIOA.BASE_TYPE`` enumeration). The C pin offers ``OUTPUT_LVDS25E`` only.
- The top banks offer no LVDS input, so no differential signal can move there.

Placement choices
-----------------

- The forwarded link clock is on ``PCLKT6_0`` (R7, complement T7), which has a
  dedicated path to the bank 6 edge clocks, so it can drive ``ECLKSYNCB`` and
  ``CLKDIVF`` without general routing.
- The frame lane and the ten data lanes use the pairs in rows 50 to 65 of the
  left edge, next to the clock pair, to keep lane-to-lane skew small. We left
  out the ``PCLKT6_1`` pair (P5, P4) as a spare edge-clock input and the pair
  whose complement is ``VREF1_6`` (V4).
- Every link lane and the reference use on-chip 100 ohm differential
  termination (``DIFFRESISTOR=100``), so the board needs no resistors at the
  receivers.
- The three correction pairs are A/B pairs (rows 14, 20 and 23 of the right
  edge), because only the A pin drives true LVDS.
- The reference is on ``URC_GPLL0T_IN`` (C28), the dedicated input of the
  upper-right PLL. The 25 MHz oscillator is on ``ULC_GPLL1T_IN`` (B3), the
  dedicated input of the upper-left PLL.
- The RGMII receive clock is on ``PCLKT1_0`` (A18), a primary clock input, so
  that a receiver can be added later without moving a pin.
- RGMII transmit pins use 8 mA and fast slew, and ``spi_miso`` 8 mA and slow
  slew. MDC, MDIO, the PHY reset and the interrupt use 4 mA and slow slew.
- MDIO, the PHY interrupt, ``spi_cs_n``, ``irq_n`` and ``board_reset_n`` have
  the weak pull-up, and ``spi_sck``, ``spi_mosi``, ``radio_frame`` and the six
  unused RGMII receive pins the weak pull-down, so that an undriven line reads
  as idle. The LVDS pairs, ``xtal_25m`` and the other outputs have no pull.

The LPF names the standard ``LVDS``, which is the device's name for the
2.5 V LVDS standard called LVDS25 in the interface.

Pin table
---------

The table below is generated from ``constraints/pinplan.csv`` together with
``constraints/jc_top.lpf``. It has no direction column. The direction of each
port is the ``direction`` column of the plan, which the checks below hold
equal to ``jc_top`` and to the port table of the interface. The last column
gives the Trellis database entries that show each claim: the package pin in ``iodb.json``, its ``pio_metadata``
site (bank and pin function), the tile whose ``BASE_TYPE`` enumeration offers
the standard in the required direction, the tile that offers
``DIFFRESISTOR=100``, and for LVDS outputs the bank reference tile that offers
``BANK.LVDSO``.

.. include:: pinout_table.inc

Checks
------

``scripts/pinplan.py`` reads the plan, the port table of the interface and the
port list of ``rtl/top/jc_top.sv``, and checks every row against
``iodb.json`` (package ``CABGA756``), ``tilegrid.json`` and the tile
enumerations of the LFE5U-85F. A plan fails when any of these is broken:

- the pin exists in the package and is used once, complement included
- the bank and side in the plan match the database, and meet the requirement
  for that interface
- the clock inputs sit on the pin functions named above
- an LVDS port is on the true pin (A or C) of a pair, and its complement is the
  B or D pin of the same site
- the PIO offers the standard in the port's direction, and the termination
- all ports in one bank need the same VCCIO
- the ports and directions equal those of the interface and of ``jc_top``
- the three input clocks carry their frequency (300 MHz, 122.88 MHz, 25 MHz)

The same script writes the LPF and the pin table, and in CI compares both
with the committed files.

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
   * - ``pinplan``
     - The committed plan must pass, and the committed LPF and table must
       equal what it generates.
   * - ``pinplan-bad``
     - Twelve broken plans in ``tests/cases/pinplan`` and one hand-edited LPF.
       Each must fail with its own expected message.
   * - ``pintest``
     - A small design that drives every pin through the primitives the units
       use is placed and routed with the LPF, and its log is checked.
   * - ``pintest-bad``
     - The log check is run on a log with one expected line removed and must
       fail.

Pin test
--------

The pin test design (``tests/cases/pintest/jc_pin_test.sv``) uses
``jc_clocks`` and places an ``IDDRX2F`` on every link lane behind
``ECLKSYNCB`` and ``CLKDIVF``, ``ODDRX1F`` on the correction and RGMII
outputs, and tristate buffers on ``spi_miso``, ``irq_n`` and ``mdio``. It
shows that nextpnr accepts every LPF line and that the clock pins reach their
resources. The ``pintest`` test runs nextpnr 0.11.1 on it in every CI run and
requires these results in its log and bitstream text:

- ``Promoted 'eclk' to bank 6 ECLK0`` and ``trying dedicated routing for edge
  clock source``, so the forwarded clock reaches the edge clock without
  general routing
- the 11 ``IDDRX2F`` and 3 correction ``ODDRX1F`` were packed into the side
  I/O logic (``IOLOGIC`` 14) and the 6 RGMII ``ODDRX1F`` into the top I/O
  logic (``SIOLOGIC`` 6), so every geared pin has its I/O cell
- the reference PLL was placed at ``EHXPLL_UR`` and the Ethernet PLL at
  ``EHXPLL_UL``, the PLLs that the two dedicated input pins feed
- nextpnr derived 150.0 MHz for ``link_clk`` and 122.9, 92.2, 61.4, 125.0 and
  125.0 MHz for the PLL outputs from the three ``FREQUENCY`` lines, which
  confirms the PLL settings of the clock plan
- the bitstream text sets ``DIFFRESISTOR 100`` on all 13 terminated pairs (the
  twelve link pairs and the reference) and ``BANK.LVDSO ON`` in bank 2

``scripts/check_pintest.py`` fails the test when any of these lines is
missing, when a clock fails or an LPF line is ignored. The ``pintest-bad`` test
removes the reference PLL placement from the log and expects the check to
fail.
