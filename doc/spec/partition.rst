Design partition
================

The top level ``jc_top`` holds the clock and reset unit, one link receiver, eight
groups of four chains, four lag correlators each shared by two groups, the
record collector, the correction transmitter, the UDP streamer and the control
unit. Each unit works in one clock domain, or owns the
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
     - Window buffers of four chains, half ownership and event scheduling
   * - ``jc_group_share``
     - 4
     - ``rtl/group``
     - est
     - Lag correlator and excitation check shared by groups p and p + 4,
       with its grant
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
     - est, eth (with ``eth_clk90`` for ``TXC``)
     - Estimate and raw window packet buffers, UDP/IPv4/Ethernet framing,
       RGMII transmit
   * - ``jc_ctl``
     - 1
     - ``rtl/ctl``
     - ctl, est, cor, eth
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
     - ``jc_group``, ``jc_group_share``
     - ``job_done`` to the group, ``lag[3:0]`` (signed 8 bits each) to the
       share unit
     - ``lag`` is the lag in use for each chain, and centres the
       correlator's search.
   * - ``jc_group``
     - ``jc_group_share``
     - ``corr_pending``, ``corr_take``, ``corr_index[2:0]``,
       ``corr_rd_grant``, with ``rd_ref`` and the feedback signs of ``rd_fb``
     - The correlator chapter gives the grant rule. Read data comes two
       cycles after ``corr_rd_grant``.
   * - ``jc_group_share``
     - ``jc_group``
     - ``corr_free``, ``corr_finish``, ``corr_result``,
       ``corr_rd_request``, ``corr_rd_chain``, ``corr_rd_ref_addr``,
       ``corr_rd_fb_addr``
     - ``corr_free`` is a register. Only the owner of the running window
       sees a read request or a finish.
   * - ``jc_rls``
     - ``jc_ctl``
     - ``cfg_req``, ``cfg_chain[4:0]``, then ``cfg_ack``, ``cfg_row``
       (``cfg_row_t``)
     - One outstanding request per group. The row comes from the active
       bank of that group.
   * - ``jc_rls``
     - ``jc_collect``
     - ``rec`` (``est_rec_t``), ``rec_valid``, ``rec_ready``
     - One record per chain per job. A record is taken in a cycle with
       ``rec_valid`` and ``rec_ready`` high and is on ``rec`` in the next
       cycle only (Record path, below).
   * - ``jc_collect``
     - ``jc_cor_tx``
     - ``cor`` (``correction_t``), ``cor_valid``
     - No back-pressure. The transmitter's FIFO holds 64 corrections,
       twice an event.
   * - ``jc_collect``
     - ``jc_udp_tx``, ``jc_ctl``
     - ``rec`` (``est_rec_t``), ``rec_valid``
     - No back-pressure. A sink that is full drops and counts.

Record path
-----------

Each wrapper sends its four records a job, and the collector merges the eight
streams into one. Records are rare (32 an event, at most one event every
150 µs), so the collector does not select a record. Instead, each wrapper
drives its ``rec`` port from a register that holds zero except in the cycle
after one of its records was taken, and the collector takes the OR of the
eight ports. The wrapper's register needs no logic in front of it, since the
record is its load value and the clearing is the flip-flops' own synchronous
reset.

The handshake is unchanged from a plain valid and ready pair, with the data
one cycle behind:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Wrapper ``g``
     - Collector
   * - ``t - 1``
     - ``rec_valid`` high
     - The poll pointer is at ``g``
   * - ``t``
     - ``rec_valid`` high, the record is taken
     - ``rec_ready[g]`` high from the grant register, every other ready low
   * - ``t + 1``
     - ``rec`` holds the record, the next record may raise ``rec_valid``
     - ORs the eight ``rec`` ports into its output register
   * - ``t + 2``
     - ``rec`` is zero unless a record was taken in ``t + 1``
     - ``rec_valid`` high with the record, ``cor_valid`` with it unless the
       record has ``no_window``

The rules below are what a testbench of the record path must check.

- A wrapper's ``rec`` is nonzero only in the cycle after one of its records
  was taken, and it then equals that record. A stream can be taken in
  consecutive cycles (the estimator testbench does so), and the rule holds
  cycle by cycle.
- The collector raises at most one ``rec_ready`` in a cycle, only for a
  stream whose ``rec_valid`` was high in the cycle before, and never for the
  stream it granted in the cycle before. So at most one ``rec`` port is
  nonzero in any cycle, and the OR never mixes records of two groups.
  A record stays offered until it is taken, so ``rec_valid`` is still high
  when its ``rec_ready`` comes.
- The output ``rec`` is the OR of the ``rec`` ports of the cycle after the
  take, with ``chain[4:2]`` replaced by the number of the granted stream.
  The wrappers drive the same bits, so a record is delivered exactly as the
  wrapper formed it. ``rec`` holds its value between records.
- ``cor`` is the correction part of the output ``rec`` (chain, carrier,
  ``flags.held`` as ``held``, event number, ``cor_gain``, ``cor_phase`` and
  ``cor_delay``). ``cor_valid`` is high with ``rec_valid`` for every record
  without ``flags.no_window``. A record with ``no_window`` carries no fresh
  estimate, so it goes to the UDP streamer and the history only, and the
  correction transmitter keeps repeating the chain's held value.
- Every record taken reaches ``rec_valid`` exactly once, two cycles after it
  was taken, and the records of one stream leave in the order they were
  taken, which is chain order within a job.
- The collector polls the streams in turn, one a cycle, from stream 0 after
  reset, and grants the polled stream in the next cycle if its ``rec_valid``
  is high. A stream whose ``rec_valid`` rises in cycle ``v`` is therefore
  taken by cycle ``v + 8`` and its record leaves by cycle ``v + 10``
  (109 ns). Every stream gets the same share, one record in eight cycles
  when all are busy.
- A group's four records of a job are taken within 4 × 8 = 32 cycles of its
  first ``rec_valid``, however the other groups load the collector, and the
  last leaves two cycles later (34 cycles, 369 ns). The group takes no new
  job before its last record is taken, so the record phase adds at most
  32 cycles to a job. Over a burst of twelve events that is 12 × 32 cycles
  (4.2 µs) of backlog at most, against the 109 µs of margin in the latency
  budget (budgets chapter).

A reset of ``est_clk`` resets the wrappers and the collector together.
``rec_ready`` is low while ``est_rst_n`` is low, and the collector's output
valids and its record of the cycle after a take are cleared. A record taken in
the cycle before the reset is therefore lost with the rest of the job, whose
estimator state is lost anyway. A wrapper's ``rec`` register has no
asynchronous reset and is cleared at the first clock edge in reset, because a
take needs ``rec_ready``. A grant can come at the first clock edge after
release, and the wrappers send no record before their power-up round ends, so
no record from before the reset can appear after it.

Configuration and status
------------------------

Each unit takes a quasi-static configuration struct in its own clock
(``<unit>_cfg_t``) and returns a status struct in its own clock
(``<unit>_stat_t``). Both are defined in the unit's package
``rtl/<unit>/jc_<unit>_pkg.sv``, and the control unit's ports use those types
directly. The control unit moves configuration across with ``jc_hs_bus`` and
status with ``jc_sync_bits`` for levels and ``jc_pulse_sync`` for events. An
event pulse in a status struct is at most one cycle in sixteen of its source
clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Configuration
     - Status
   * - ``jc_clocks``
     - ``clocks_cfg_t``, ``ctl_clk``, driven by ``est_soft_reset``,
       ``cor_soft_reset`` and ``eth_soft_reset``
     - ``clocks_stat_t``, ``ctl_clk``. ``ref_locked`` and ``eth_locked`` also
       go to the control unit as asynchronous levels.
   * - ``jc_link_rx``
     - ``link_cfg_t``, ``ctl_clk``
     - ``link_stat_t``, levels and loss events in ``ctl_clk``, frame events in
       ``est_clk``
   * - ``jc_group``
     - ``group_cfg_t``, ``est_clk``, one copy for all eight
     - ``group_stat_t``, ``est_clk``, one per group
   * - ``jc_rls``
     - ``est_cfg_t``, ``est_clk``, one copy per group, held through a job
     - ``est_stat_t``, ``est_clk``, one per group
   * - ``jc_cor_tx``
     - ``cor_cfg_t``, ``cor_clk``
     - ``cor_stat_t``, ``cor_clk``
   * - ``jc_udp_tx``
     - ``udp_cfg_t``, ``eth_clk``
     - ``udp_stat_t``, ``eth_clk``

Control unit connections
------------------------

Besides the structs above, the control unit taps these buses of the top
level.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Use in ``jc_ctl``
   * - ``dfr``
     - ``est_clk``
     - Capture slot and symbol of each event number, for the late check
   * - ``job_valid & job_ready`` (as ``job_start``), ``job_done``, one bit per
       group
     - ``est_clk``
     - The configuration table swaps banks only between jobs
   * - ``cfg_req``, ``cfg_chain``, ``cfg_ack``, ``cfg_row``
     - ``est_clk``
     - Configuration rows read by the estimators
   * - ``rec``, ``rec_valid``
     - ``est_clk``
     - Estimate history and record counters
   * - ``cor_stat.sent``, ``cor_stat.sent_event``
     - ``cor_clk``
     - Late check of each fresh correction against its capture time
   * - ``radio_frame``
     - asynchronous
     - TDD slot counters, synchronized into ``cor_clk``
   * - ``link_arst_n``
     - asynchronous
     - Link reset state in the status byte
   * - ``mdio``, ``spi_miso``, ``irq_n``
     - pads
     - Tristate and open-drain drivers are in ``jc_top``

Outputs left open
-----------------

Every unit output that the top level does not connect, and every status field
that no unit reads, is listed here with its reason. ``lint-top`` waives
Verilator's ``PINCONNECTEMPTY`` warning for the whole design, as every unit's
own lint does, so this table and the comments in ``jc_top`` are the record of
the open pins at the top level.

.. list-table::
   :header-rows: 1

   * - Output
     - Reason
   * - ``jc_clocks`` crossing resets (``ctl_est_rst_n``, ``ctl_cor_rst_n``,
       ``ctl_eth_rst_n``, ``est_cor_rst_n``, ``cor_est_rst_n``,
       ``est_eth_rst_n``, ``eth_est_rst_n``)
     - Every unit that owns a crossing resets it itself. ``jc_afifo`` builds
       a flush chain in each clock, reached by the other end's reset only at its
       first stage, and ``jc_ctl`` builds one pair per
       domain. The settings crossing of ``jc_udp_tx`` (``jc_settings_bus``)
       and the drop counters of ``jc_udp_tx`` and ``jc_cor_tx``
       (``jc_count_sync``) reset each end with its own domain reset. A
       synchronized flop cleared by the other end's reset, and a source word
       that keeps its value through the source's reset, keep either end from
       taking a transfer while the other is in reset (UDP streamer chapter,
       Settings crossing). The first three still drive ``clocks_stat``.
   * - ``jc_link_rx.link_up``
     - The control unit takes the same state in ``ctl_clk`` from
       ``link_stat.state`` and ``link_stat.locked``.
   * - ``jc_ctl.tdd``, ``jc_ctl.cor_late``
     - The correction frame has no late bit, so ``jc_cor_tx`` takes neither.
       Late corrections are counted in ``COR_LATE`` inside the control unit.
   * - ``cor_stat.sent_chain``
     - The late check is made per event number, which is the same for every
       chain of an event. The register is kept through synthesis for the
       netlist testbench, which matches each sent correction to its window
       by it.
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - Input pads placed for a later receiver and not read.

Stand-ins
---------

A unit that is not yet in ``rtl/`` is replaced in the top-level builds by its
stand-in in ``sim/stub``, which has the real module's ports and uses the real
unit package, so every package must be present. ``make lint-top
TOP_STANDINS="link est"`` replaces the named units even when they are present.
The ``lint-top-standins`` test lints the top level with each unit replaced in
turn and with all of them replaced.
