Design partition
================

The top level ``jc_top`` holds the clock and reset unit, one link receiver, eight
groups of four chains, the record collector, the correction transmitter, the UDP
streamer and the control unit. Each unit works in one clock domain, or owns the
crossings at its own boundary. Shared bus types are in ``jc_pkg``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Folder
     - Domains
     - Function
   * - ``jc_clocks``
     - 1
     - ``rtl/top``
     - all
     - Both PLLs, domain resets, PLL lock status
   * - ``jc_link_rx``
     - 1
     - ``rtl/link``
     - link, est, ctl
     - Lane I/O cells, training, word alignment, link FIFO, deframer,
       clock-presence detector, link-loss restart
   * - ``jc_group``
     - 8
     - ``rtl/group``
     - est
     - Window buffers of four chains, half ownership and event scheduling,
       lag correlator and excitation check
   * - ``jc_rls``
     - 8
     - ``rtl/est``
     - est
     - RLS estimator of four chains with lag tracking, extraction and
       correction
   * - ``jc_collect``
     - 1
     - ``rtl/top``
     - est
     - Merges the eight record streams and feeds the correction
       transmitter, the UDP streamer and the history
   * - ``jc_cor_tx``
     - 1
     - ``rtl/out``
     - est, cor
     - Correction FIFO, held table, repeats, framer and LVDS output
   * - ``jc_udp_tx``
     - 1
     - ``rtl/out``
     - est, eth
     - Estimate and raw window packet buffers, UDP/IPv4/Ethernet framing,
       RGMII transmit
   * - ``jc_ctl``
     - 1
     - ``rtl/ctl``
     - ctl, est, cor
     - SPI target, registers, configuration table, health and interrupt,
       TDD slot counters, estimate history, MDIO master

Buses between units
-------------------

Every bus below is in ``est_clk`` unless noted.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - ``jc_link_rx``
     - ``jc_group``, ``jc_udp_tx``
     - ``dfr`` (``dfr_bus_t``)
     - No back-pressure. ``start`` comes before the first row of a frame,
       rows come in ascending order at most one a cycle, and ``done`` with
       ``ok`` ends every started frame, also a cut one. A frame with a bad
       header never starts.
   * - ``jc_group``
     - ``jc_rls``
     - ``job`` (``est_job_t``), ``job_valid``, ``job_ready``
     - One job per group event. The job's halves stay owned by the
       estimator until it pulses ``job_done``.
   * - ``jc_rls``
     - ``jc_group``
     - ``rd_en``, ``rd_chain[1:0]``, ``rd_ref_addr[8:0]``,
       ``rd_fb_addr[8:0]``, then ``rd_ref[47:0]``, ``rd_fb[47:0]``
     - Address is ``{half, row}``. Data is valid exactly two cycles after
       ``rd_en``. The estimator has priority, so the port never stalls it.
   * - ``jc_rls``
     - ``jc_group``
     - ``lag[3:0]`` (signed 8 bits each), ``job_done``
     - ``lag`` is the lag in use for each chain, and centres the
       correlator's search.
   * - ``jc_rls``
     - ``jc_ctl``
     - ``cfg_req``, ``cfg_chain[4:0]``, then ``cfg_ack``, ``cfg_row``
       (``cfg_row_t``)
     - One outstanding request per group. The row comes from the active
       bank of that group.
   * - ``jc_rls``
     - ``jc_collect``
     - ``rec`` (``est_rec_t``), ``rec_valid``, ``rec_ready``
     - One record per chain per job.
   * - ``jc_collect``
     - ``jc_cor_tx``
     - ``cor`` (``correction_t``), ``cor_valid``
     - No back-pressure. The transmitter's FIFO holds 64 corrections,
       twice an event.
   * - ``jc_collect``
     - ``jc_udp_tx``, ``jc_ctl``
     - ``rec`` (``est_rec_t``), ``rec_valid``
     - No back-pressure. A sink that is full drops and counts.

Configuration and status
------------------------

Each unit takes a quasi-static configuration struct in its own clock
(``<unit>_cfg_t``) and returns a status struct in its own clock
(``<unit>_stat_t``). Both are defined in the unit's package
``rtl/<unit>/jc_<unit>_pkg.sv``. The control unit moves configuration across
with ``jc_hs_bus`` and status with ``jc_sync_bits`` for levels and
``jc_pulse_sync`` for events. An event pulse in a status struct is at most one
cycle in sixteen of its source clock.
