Clocks and resets
=================

The tracker has five clock domains. Three come from one PLL on the 122.88 MHz
board reference, one from a second PLL on the 25 MHz oscillator, and the link
clock is divided from the forwarded link clock. ``jc_clocks`` holds both PLLs
and every domain reset except the link domain's own restart, which is inside
``jc_link_rx``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ``link_clk``
     - 150 MHz
     - ``link_clk_in`` through ``ECLKSYNCB`` and ``CLKDIVF`` (``DIV "2.0"``)
     - IDDRX2F gearing, lane training, word alignment, link FIFO write
   * - ``est_clk``
     - 92.16 MHz
     - Reference PLL ``CLKOS``
     - Deframer, groups, estimators, collector, history write
   * - ``ctl_clk``
     - 61.44 MHz
     - Reference PLL ``CLKOS2``
     - SPI target, registers, health, MDIO
   * - ``cor_clk``
     - 122.88 MHz
     - Reference PLL ``CLKOP``
     - Correction framer and output, TDD slot counters
   * - ``eth_clk``
     - 125 MHz
     - Ethernet PLL ``CLKOP``
     - UDP streamer, MAC, RGMII data
   * - ``eth_clk90``
     - 125 MHz, 2 ns after ``eth_clk``
     - Ethernet PLL ``CLKOS``
     - RGMII ``TXC`` through ``ODDRX1F``

The three reference clocks are related, but every crossing between domains is
built as asynchronous, because nextpnr can neither time nor exclude those
paths. No path inside a domain is multicycle.

PLL settings
------------

Both PLLs use feedback from ``CLKOP`` and ``CLKI_DIV`` of 1. The VCO frequency
is the input frequency times ``CLKFB_DIV`` times ``CLKOP_DIV``, and each output
is the VCO frequency over its own divider.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Reference PLL (``ref_pll``)
     - Ethernet PLL (``eth_pll``)
   * - Input
     - ``ref_clk``, 122.88 MHz, on ``URC_GPLL0T_IN``
     - ``xtal_25m``, 25 MHz, on ``ULC_GPLL1T_IN``
   * - Site placed by nextpnr
     - ``EHXPLL_UR``
     - ``EHXPLL_UL``
   * - ``CLKI_DIV``, ``CLKFB_DIV``
     - 1, 1
     - 1, 5
   * - ``FEEDBK_PATH``
     - ``CLKOP``
     - ``CLKOP``
   * - PFD and VCO
     - 122.88 MHz, 737.28 MHz
     - 25 MHz, 500 MHz
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 6, 5, 0 (``cor_clk``, 122.88 MHz)
     - 4, 3, 0 (``eth_clk``, 125 MHz)
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 8, 7, 0 (``est_clk``, 92.16 MHz)
     - 4, 4, 0 (``eth_clk90``, 125 MHz, 90 degrees)
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``, ``CLKOS2_FPHASE``
     - 12, 11, 0 (``ctl_clk``, 61.44 MHz)
     - disabled
   * - ``CLKOS3``
     - disabled
     - disabled
   * - Loop filter attributes
     - ``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
       ``MFG_GMCREF_SEL`` 2
     - same
   * - ``RST``, ``STDBY``, dynamic phase
     - tied off, ``PLLRST_ENA``, ``STDBY_ENABLE`` and ``DPHASE_SOURCE``
       disabled
     - same

Notes on these settings:

- ``CPHASE`` is ``DIV - 1`` for zero phase. The phase of an output relative to
  the feedback output is the difference of ``CPHASE + FPHASE/8``, in VCO
  periods. ``eth_clk90`` has one VCO period more than ``eth_clk``, which at
  500 MHz is exactly 2 ns, or 90 degrees of 125 MHz.
- The common period of all three reference outputs is 24 VCO periods, or four
  reference periods (32.55 ns). In the PLL model all three rise together once
  in that period. No logic relies on it.
- Both VCOs are inside the 400 to 800 MHz range of the device data sheet,
  which the Trellis database does not hold. The PLL model flags a VCO outside
  that range.
- The loop filter attributes are the values that the Trellis ``ecppll`` tool
  writes for every configuration. We did not take the dividers from
  ``ecppll``, because for these three outputs it chose a 491.52 MHz VCO and
  gave 98.304 MHz instead of 92.16 MHz.
- ``cor_clk`` closes the feedback loop, so it keeps a fixed phase to the
  reference pad. ``radio_frame`` is still treated as an asynchronous input and
  synchronized into ``cor_clk``, because its board timing is not constrained.
  Its capture can therefore move by one ``cor_clk`` cycle, and the TDD slot
  counters must accept that.

In the ``pintest`` run, nextpnr derived 122.9, 92.2 and 61.4 MHz for
``cor_clk``, ``est_clk`` and ``ctl_clk``, and 125.0 MHz for both Ethernet
clocks, from the ``FREQUENCY`` lines of the LPF and these settings.

Reset sources
-------------

Every domain has its own reset. It is asserted asynchronously and released on
the domain's own clock through ``jc_reset_sync`` (three flops). Every domain
also resets when the control domain does, so the control side of a crossing
never holds configuration for logic that has reset without it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
   * - ``ctl_rst_n``
     - ``board_reset_n`` low, reference PLL unlocked
     - ``ctl_clk``
   * - ``est_rst_n``
     - the ``ctl_rst_n`` sources, software bit ``est``
     - ``est_clk``
   * - ``cor_rst_n``
     - the ``ctl_rst_n`` sources, software bit ``cor``
     - ``cor_clk``
   * - ``eth_rst_n``
     - the ``ctl_rst_n`` sources, Ethernet PLL unlocked, software bit ``eth``
     - ``eth_clk``
   * - ``link_arst_n``
     - the ``ctl_rst_n`` sources, software bit ``link``
     - ``link_clk`` inside ``jc_link_rx``, which also restarts the link when
       the forwarded clock is lost

The software bits (``clocks_cfg_t``) are register levels in ``ctl_clk``. A set
bit holds its domain in reset until it is cleared. The control unit reads
``clocks_stat_t`` in ``ctl_clk``: both PLL locks, a flag that the reference PLL
lost lock since the board reset, and one bit per domain that is set while the
control side of that domain's crossings is in reset.

The reference loss flag lives in ``eth_clk``, which keeps running while the
reference PLL is unlocked and ``ctl_clk`` is held in reset or stopped. It is
cleared only by the board reset or by loss of the Ethernet PLL.

Crossing resets
---------------

Each end of a handshake or of a synchronized status bus must reset together
with the other end. ``jc_clocks`` gives every pair of domains that has
crossings a reset on each side. Each is asserted when either domain's reset
source is asserted and released on its own side's clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Asserted while
   * - ``ctl_link_rst_n``
     - ``ctl_clk``
     - ctl or link in reset
   * - ``ctl_est_rst_n``
     - ``ctl_clk``
     - ctl or est in reset
   * - ``ctl_cor_rst_n``
     - ``ctl_clk``
     - ctl or cor in reset
   * - ``ctl_eth_rst_n``
     - ``ctl_clk``
     - ctl or eth in reset
   * - ``est_cor_rst_n``, ``cor_est_rst_n``
     - ``est_clk``, ``cor_clk``
     - est or cor in reset
   * - ``est_eth_rst_n``, ``eth_est_rst_n``
     - ``est_clk``, ``eth_clk``
     - est or eth in reset

The far side of a ctl crossing uses its own domain reset, which already
includes the ctl sources. ``jc_afifo`` builds the same pair internally from its
two resets, so a dual-clock FIFO needs no crossing reset.

Rules at the ports
------------------

- A dual-clock FIFO is flushed from both sides while either side is in reset,
  reports full on the write side and empty on the read side, and accepts
  nothing until both sides are released.
- A port with back-pressure accepts nothing while the logic behind it is in
  reset. ``jc_collect`` holds every ``rec_in_ready`` low while ``est_rst_n`` is
  low and grants in the first cycle after release.
- A bus without back-pressure into a domain in reset loses what it carries,
  and the sink counts it where the specification of that unit says so.
- ``jc_hs_bus`` clears its destination to zero in reset, so the control unit
  must send a domain's configuration again after that domain's reset and
  refuse its registers until then.

Effect of each reset alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the domain
     - At the crossings
     - At the pins
   * - link (software bit or restart)
     - Lanes retrain and the word alignment is found again
     - Link FIFO flushed from both sides. The deframer ends a frame it was
       reading with ``done`` and ``ok`` low, as every started frame must end,
       and the group frees that half. Control refuses link registers.
     - Link inputs ignored
   * - est
     - Groups, estimators, collector and history writer return to their
       reset state. Every half is free and the chains' RLS state is lost.
     - Link FIFO, correction FIFO and UDP input FIFOs flushed from both
       sides. Control handshakes to est reset at both ends and are refused
       until the configuration has been sent again.
     - Correction output keeps repeating the held table, which lives in
       ``cor_clk``. Packets already handed to the Ethernet side are finished
       or dropped as the UDP streamer's specification says.
   * - cor
     - Framer, held table state and TDD slot counters reset. The counters
       lock again on the next ``radio_frame`` pulse.
     - Correction FIFO flushed from both sides, so corrections sent to it are
       dropped and counted. Control handshakes to cor reset at both ends.
     - ``cor_data`` low (idle). ``cor_clk_out`` keeps running, since its
       ``ODDRX1F`` has constant inputs and no reset.
   * - eth (software bit or Ethernet PLL unlocked)
     - MAC and packet buffers reset
     - UDP input FIFOs flushed from both sides. Control handshakes to eth
       reset at both ends.
     - ``phy_reset_n`` low, RGMII transmit idle
   * - ctl (board reset or reference PLL unlocked)
     - Every domain resets with it
     - Every crossing resets at both ends
     - ``spi_miso`` high impedance, ``irq_n`` released, ``phy_reset_n`` low,
       ``cor_data`` low

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``tb-clocks``
     - ``tb_jc_clocks`` runs ``jc_clocks`` with the PLL models. It checks all
       13 reset outputs at power-up, after lock, for each software bit alone,
       for the board reset, for loss of the crystal and of the reference, and
       that every synchronized reset rises only at an edge of its own clock.
   * - ``tb-collect``
     - Order, fairness, corrections and a reset in mid-traffic of
       ``jc_collect``, with a grant in the first cycle after the reset
   * - ``ecp5-ehxplll``
     - Both PLL settings in the model: periods, phase to the input, the
       90 degree copy, lock, a 246 ppm step of the input, loss and relock
   * - ``tb-top-bad``
     - Both testbenches fail on planted faults
