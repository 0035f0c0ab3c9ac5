Overview
========

The tracker fits every transmit chain's gain, phase and fractional delay on live
downlink traffic and returns corrections to the front-end ASIC within one slot.
It runs on an LFE5U-85F-8BG756.

During downlink symbols the ASIC captures 512-sample windows of each chain's
baseband reference and its coupler feedback at 122.88 Msps, with 12-bit I and Q.
All 32 chains are captured at once in a capture event. The frames of an event
arrive over ten LVDS lanes in ascending chain order. We buffer each window,
find its integer lag by sign cross-correlation, check that it excites the model,
and run the chain's RLS estimator over every sample. The estimator fits three
complex taps, from which we extract gain, phase and delay, and we send the
target minus the estimate back as an absolute correction.

Data path
---------

- The link receiver deserializes the lanes with 4:1 gearing, trains on idle
  words, aligns words and passes frame words through a dual-clock FIFO into the
  estimator clock, where the deframer checks each frame and writes its samples
  into the chain's window buffer.
- Chains are grouped in fours. Each of the eight groups has its own window
  buffers and estimator. Groups p and p + 4 share a lag correlator with
  excitation check, which they take one window at a time.
- The estimator runs one RLS update every 7 cycles at 92.16 MHz, four chains
  interleaved sample by sample, and extracts gain, phase and delay once per
  window and chain.
- The record collector merges the groups' records and feeds the correction
  transmitter, the UDP streamer and the estimate history.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ``link_clk``
     - 150 MHz
     - Forwarded 300 MHz link clock, divided by 2
     - Lane gearing, training, link FIFO write
   * - ``est_clk``
     - 92.16 MHz
     - Reference PLL
     - Deframer, window buffers, correlators, estimators
   * - ``ctl_clk``
     - 61.44 MHz
     - Reference PLL
     - SPI target, registers, health, MDIO
   * - ``cor_clk``
     - 122.88 MHz
     - Reference PLL
     - Correction framer and output, TDD slot counters
   * - ``eth_clk``
     - 125 MHz
     - Crystal PLL
     - UDP streamer and RGMII transmit

Every crossing between two domains is built as asynchronous, because the place
and route tool neither constrains nor excludes paths between clocks. Crossings
use only dual-clock FIFOs with Gray-coded pointers, two-flop synchronizers on
single bits and request/acknowledge handshakes on quasi-static buses. The
routed delay of every crossing is checked against the shorter of the two clock
periods.

Resources
---------

The estimates below are the plan's. Measured figures are in the run records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - EBRs each
     - Multipliers each
   * - Link receiver and deframer
     - 1
     - 3,600
     - 4
     - 0
   * - Window buffers, four chains
     - 8
     - 500
     - 16
     - 0
   * - Lag correlator and excitation check
     - 8
     - 1,800
     - 0
     - 0
   * - RLS estimator, four chains
     - 8
     - 2,700
     - 1
     - 14
   * - Correction framer and LVDS transmitter
     - 1
     - 900
     - 1
     - 0
   * - UDP streamer with RGMII MAC
     - 1
     - 4,300
     - 8
     - 0
   * - SPI registers, TDD timing, health
     - 1
     - 2,300
     - 2
     - 0
   * - Estimate history
     - 1
     - 700
     - 4
     - 0
   * - Total
     -
     - 51,800
     - 155
     - 112
