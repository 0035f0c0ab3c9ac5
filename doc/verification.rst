Verification
============

We verify the tracker against its bit-exact C++ model. The model holds the
traffic generator, the ASIC side of the link, the tracker's algorithm in fixed
point and the decoders of every output. The top-level testbench drives the real
top level through project-written models of the ECP5 I/O cells and PLLs, feeds
it link waveforms from the model, and compares every window's estimate and
correction with the model bit for bit.

``make test`` runs the CI set and closes with a pass and fail count. Long runs
are separate make targets listed under Release runs.

Model tests
-----------

- Unit tests of the link encoder and decoder, the CRCs with their check values,
  the correction and UDP codecs and the host tool's loss counting.
- Unit tests of the fixed-point tracker steps.
- A short sample of the acceptance runs.

Top-level testbench
-------------------

The testbench is self-checking. Every case runs with stalls on the link and a
drifting link clock, and checks each correction's event number, values and
latency against the model.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``tb_smoke``
     - A few events on all 32 chains, every estimate and correction equal to
       the model
   * - ``tb_large_lag``
     - Lag 20 on one chain, skip count and estimates equal to the model
   * - ``tb_crc_mid_group``
     - A corrupted frame mid-group, then every later correction's event number
       and latency
   * - ``tb_idle_1ms``
     - 1 ms of idle traffic, no lag move and no state reset
   * - ``tb_slip_data_lane``, ``tb_slip_frame_lane``, ``tb_clock_gap``
     - A one-bit slip on a data lane and on the frame lane, and a 100 ns clock
       gap, each followed by relock and fresh corrections
   * - ``tb_relock_worst_phase``
     - The forwarded clock returns at the worst phase, relock time reported
   * - ``tb_reset_link``, ``tb_reset_est``, ``tb_reset_cor``,
       ``tb_reset_eth``, ``tb_reset_ctl``
     - Each domain reset alone in mid-traffic, an SPI access during the reset
       and one in the first cycle after it ends
   * - ``tb_cfg_every_window``, ``tb_cfg_double_commit``
     - Target changes under traffic, and two commits of different chains
   * - ``tb_history_dump``
     - A history read in mid-traffic checked against the model

Implementation checks
---------------------

- The pin plan is checked against the device database, and the check is seen
  to fail on a broken plan.
- The whole design is synthesized and packed for the device in CI.
- The crossing check reads every routed run, and its self-test shows it failing
  on a planted long path and on a crossing through logic.

Release runs
------------

- ``make acceptance``: the model's acceptance runs.
- ``make pnr-seeds``: place and route on four seeds, every clock and the
  crossing check reported for each.
- ``make model``: the protocol model checks of the window buffer ownership.
