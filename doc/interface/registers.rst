Registers
---------

Every register is 32 bits and has a 16-bit word address. Bits not listed read
as zero and ignore writes. The SPI frame, the status byte and the refusal rules
are in the specification's control chapter. This section gives what each
address does.

Access types are RO (read only), RW (read and write), W1C (write 1 to clear)
and WO (write only, reads as zero). The domain column names what must be ready
for an access to be accepted.

.. list-table::
   :header-rows: 1

   * - Domain
     - Accepted when
   * - global
     - always
   * - ctl
     - status byte bit 2 clear
   * - est
     - bits 1 and 2 clear, and for RW registers no handshake to est in flight
   * - cor
     - bits 2 and 3 clear, and for RW registers no handshake to cor in flight
   * - eth
     - bits 2 and 4 clear, and for RW registers no handshake to eth in flight
   * - table
     - bits 1, 2 and 5 clear
   * - history
     - bits 1 and 2 clear
   * - mdio
     - bit 2 clear, and for a write ``phy_reset_n`` high (else "not ready")
       and no transaction running (else "busy")

A write to an address with no register, or to a read-only register, is
refused with cause "unmapped". So is a read of an address with no register.

Reset values of global registers come back only with ``ctl_rst_n``. All
other registers also come back with the ctl software reset. A reset of the
est, cor or eth domain alone keeps every RW register and every 32-bit counter,
and the control unit sends the values of that domain's RW registers to the
unit again when its reset ends. No hardware source changes an RW register, so
it reads back the last accepted write. The W1C bits of ``IRQ_STATUS`` and
``STATUS`` are set by events.

The registers below restart with a reset of their unit's domain alone. An
event in the last 3 µs before an est or cor reset can be missing from the
32-bit counters, because the reset clears the sums that are still on their
way to ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers that restart
   * - est
     - ``TABLE_SHADOW`` and ``TABLE_ACTIVE`` read 0 after the clearing, every
       ``HISTORY`` ring is empty and ``HIST_STATE`` reads 0,
       ``GROUP_STATEg`` shows eight free halves and no queued event, and
       ``COR_DROPS``, ``UDP_EST_DROPPED``, ``UDP_RAW_DROPPED`` and
       ``UDP_REC_DROPPED`` count from 0
   * - cor
     - ``COR_SENT`` and ``COR_REPEATS`` count from 0, ``COR_KNOWN`` reads 0
       until chains are corrected again, and ``TDD_STATUS`` bit 0 stays clear
       until the second radio frame pulse after the reset
   * - eth
     - ``UDP_EST_SENT`` and ``UDP_RAW_SENT`` count from 0

Only these accesses have a side effect beyond the register's own value:

- a write to ``SOFT_RESET`` holds or releases domains,
- a write to ``MDIO_COMMAND`` starts an MDIO transaction,
- a write of 1 to ``TABLE_COMMIT`` bit 0 starts a commit,
- a write to ``STATUS`` bit 7 or to ``IRQ_STATUS`` clears sticky bits,
- a write to ``PHY_CONTROL`` bit 0 drives ``phy_reset_n``,
- a read of ``HISTORY`` freezes that chain's ring until the frame ends or
  another chain is read,
- every refused access sets the sticky error.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4A43414C``
     - global
   * - ``0x0001``
     - ``VERSION``
     - RO
     - ``0x00010000``
     - global
   * - ``0x0002``
     - ``STATUS``
     - RO, bit 7 W1C
     - see fields
     - global
   * - ``0x0003``
     - ``SOFT_RESET``
     - RW
     - ``0x00000000``
     - global
   * - ``0x0004``
     - ``IRQ_ENABLE``
     - RW
     - ``0x00000000``
     - global
   * - ``0x0005``
     - ``IRQ_STATUS``
     - W1C
     - ``0x00000000``, set in the first cycles after (see bits)
     - global
   * - ``0x0006``
     - ``HEALTH``
     - RO
     - live
     - global
   * - ``0x0007``
     - ``SCRATCH``
     - RW
     - ``0x00000000``
     - global
   * - ``0x0008``
     - ``ERROR_INFO``
     - RO
     - ``0x00000000``
     - global
   * - ``0x0100``
     - ``LINK_CONTROL``
     - RW
     - ``0x00000005``
     - ctl
   * - ``0x0101``
     - ``LINK_LOSS_LIMIT``
     - RW
     - ``0x00000208``
     - ctl
   * - ``0x0102``
     - ``LINK_STATUS``
     - RO
     - live
     - ctl
   * - ``0x0103``
     - ``LINK_SLIPS``
     - RO
     - live
     - ctl
   * - ``0x0108`` to ``0x0112``
     - ``LINK_DELAY0`` to ``LINK_DELAY10``
     - RW
     - ``0x00000000``
     - ctl
   * - ``0x0120``
     - ``LINK_CRC_ERRORS``
     - RO
     - 0
     - ctl
   * - ``0x0121``
     - ``LINK_HEADER_ERRORS``
     - RO
     - 0
     - ctl
   * - ``0x0122``
     - ``LINK_CUT_FRAMES``
     - RO
     - 0
     - ctl
   * - ``0x0123``
     - ``LINK_FRAMES_OK``
     - RO
     - 0
     - ctl
   * - ``0x0124``
     - ``LINK_LOSS_CLOCK``
     - RO
     - 0
     - ctl
   * - ``0x0125``
     - ``LINK_LOSS_LANE``
     - RO
     - 0
     - ctl
   * - ``0x0126``
     - ``LINK_LOSS_HEADER``
     - RO
     - 0
     - ctl
   * - ``0x0200``
     - ``GROUP_TIMEOUT``
     - RW
     - ``0x00000E67`` (3687)
     - est
   * - ``0x0201``
     - ``CORR_ENERGY``
     - RW
     - ``0x00004000``
     - est
   * - ``0x0202``
     - ``CORR_PEAK``
     - RW
     - ``0x00030080``
     - est
   * - ``0x0203``
     - ``CORR_SPREAD``
     - RW
     - ``0x00000D3A``
     - est
   * - ``0x0210``
     - ``GROUP_ACCEPTED``
     - RO
     - 0
     - ctl
   * - ``0x0211``
     - ``GROUP_DROP_BUSY``
     - RO
     - 0
     - ctl
   * - ``0x0212``
     - ``GROUP_DROP_STALE``
     - RO
     - 0
     - ctl
   * - ``0x0213``
     - ``GROUP_DROP_DUPLICATE``
     - RO
     - 0
     - ctl
   * - ``0x0214``
     - ``GROUP_DROP_CARRIER``
     - RO
     - 0
     - ctl
   * - ``0x0215``
     - ``GROUP_FAILED``
     - RO
     - 0
     - ctl
   * - ``0x0216``
     - ``GROUP_CLOSED_TIMEOUT``
     - RO
     - 0
     - ctl
   * - ``0x0217``
     - ``GROUP_CLOSED_EMPTY``
     - RO
     - 0
     - ctl
   * - ``0x0218``
     - ``GROUP_PARTIAL``
     - RO
     - 0
     - ctl
   * - ``0x0220`` to ``0x0227``
     - ``GROUP_STATE0`` to ``GROUP_STATE7``
     - RO
     - live
     - est
   * - ``0x0280``
     - ``EST_LAMBDA``
     - RW
     - ``0x0000000E`` (14)
     - est
   * - ``0x0281``
     - ``EST_P_LOG2``
     - RW
     - ``0x00003F00``
     - est
   * - ``0x0282``
     - ``EST_HOLD``
     - RW
     - ``0x00000010`` (16)
     - est
   * - ``0x0283``
     - ``EST_LAG``
     - RW
     - ``0x03020266``
     - est
   * - ``0x0290``
     - ``REC_UPDATED``
     - RO
     - 0
     - ctl
   * - ``0x0291``
     - ``REC_FROZEN``
     - RO
     - 0
     - ctl
   * - ``0x0292``
     - ``REC_NO_WINDOW``
     - RO
     - 0
     - ctl
   * - ``0x0293``
     - ``REC_HELD``
     - RO
     - 0
     - ctl
   * - ``0x0294``
     - ``REC_LAG_MOVED``
     - RO
     - 0
     - ctl
   * - ``0x0295``
     - ``REC_REACQ``
     - RO
     - 0
     - ctl
   * - ``0x0296``
     - ``REC_RECORDS``
     - RO
     - 0
     - ctl
   * - ``0x0298``
     - ``EST_REACQS``
     - RO
     - 0
     - ctl
   * - ``0x0299``
     - ``EST_LAG_MOVES``
     - RO
     - 0
     - ctl
   * - ``0x0300``
     - ``COR_CONTROL``
     - RW
     - ``0x01000003``
     - cor
   * - ``0x0302``
     - ``TDD_STATUS``
     - RO
     - live
     - cor
   * - ``0x0303``
     - ``COR_KNOWN``
     - RO
     - live
     - cor
   * - ``0x0310``
     - ``COR_SENT``
     - RO
     - live
     - cor
   * - ``0x0311``
     - ``COR_REPEATS``
     - RO
     - live
     - cor
   * - ``0x0312``
     - ``COR_LATE``
     - RO
     - 0
     - ctl
   * - ``0x0313``
     - ``COR_DROPS``
     - RO
     - live
     - cor
   * - ``0x0314``
     - ``TDD_MISALIGNED``
     - RO
     - 0
     - ctl
   * - ``0x0315``
     - ``TDD_MISSING``
     - RO
     - 0
     - ctl
   * - ``0x0316``
     - ``COR_UNTIMED``
     - RO
     - 0
     - ctl
   * - ``0x0400``
     - ``UDP_CONTROL``
     - RW
     - ``0x00000000``
     - eth
   * - ``0x0401``
     - ``UDP_SRC_MAC_HI``
     - RW
     - ``0x00000200``
     - eth
   * - ``0x0402``
     - ``UDP_SRC_MAC_LO``
     - RW
     - ``0x00000001``
     - eth
   * - ``0x0403``
     - ``UDP_DST_MAC_HI``
     - RW
     - ``0x0000FFFF``
     - eth
   * - ``0x0404``
     - ``UDP_DST_MAC_LO``
     - RW
     - ``0xFFFFFFFF``
     - eth
   * - ``0x0405``
     - ``UDP_SRC_IP``
     - RW
     - ``0xC0A8010A``
     - eth
   * - ``0x0406``
     - ``UDP_DST_IP``
     - RW
     - ``0xC0A80101``
     - eth
   * - ``0x0407``
     - ``UDP_SRC_PORT``
     - RW
     - ``0x0000C000`` (49152)
     - eth
   * - ``0x0408``
     - ``UDP_EST_PORT``
     - RW
     - ``0x0000C001`` (49153)
     - eth
   * - ``0x0409``
     - ``UDP_RAW_PORT``
     - RW
     - ``0x0000C002`` (49154)
     - eth
   * - ``0x040A``
     - ``UDP_STATUS``
     - RO
     - live
     - eth
   * - ``0x0410``
     - ``UDP_EST_SENT``
     - RO
     - live
     - eth
   * - ``0x0411``
     - ``UDP_EST_DROPPED``
     - RO
     - live
     - eth
   * - ``0x0412``
     - ``UDP_RAW_SENT``
     - RO
     - live
     - eth
   * - ``0x0413``
     - ``UDP_RAW_DROPPED``
     - RO
     - live
     - eth
   * - ``0x0414``
     - ``UDP_REC_DROPPED``
     - RO
     - live
     - eth
   * - ``0x0500``
     - ``MDIO_COMMAND``
     - RW
     - ``0x00000000``
     - mdio
   * - ``0x0501``
     - ``MDIO_STATUS``
     - RO
     - ``0x00000000``
     - ctl
   * - ``0x0502``
     - ``PHY_CONTROL``
     - RW
     - ``0x00000000``
     - ctl
   * - ``0x0600``
     - ``TABLE_COMMIT``
     - WO
     - 0
     - table
   * - ``0x0601``
     - ``TABLE_STATUS``
     - RO
     - ``0x00000003`` (clearing) for 128 ``ctl_clk`` cycles after a ctl,
       ctl software or est reset, then ``0x00000000``
     - ctl
   * - ``0x0700``
     - ``HIST_MISSED``
     - RO
     - 0
     - ctl
   * - ``0x0701``
     - ``HIST_STATE``
     - RO
     - ``0x00000000``
     - ctl
   * - ``0x2000`` to ``0x203F``
     - ``TABLE_SHADOW``, chain ``c`` word ``w`` at ``0x2000 + 2c + w``
     - RW
     - 0 after clearing
     - table
   * - ``0x2100`` to ``0x213F``
     - ``TABLE_ACTIVE``, same layout
     - RO
     - 0 after clearing
     - table
   * - ``0x4000`` to ``0x4FFF``
     - ``HISTORY``, chain ``c`` record ``k`` word ``w`` at ``0x4000 + 128c + 4k + w``
     - RO
     - empty
     - history

Every counter with reset 0 is 32 bits in the counter memory, counts one per
event and wraps. The group counters count the events of all eight groups
together, and the record counters count records by their flags. A counter
shows an event at most 3 µs after it happens. The registers marked live in
the est, cor and eth domains are snapshots of the units' own levels and 16-bit
counts, which wrap in the units, and are at most 2 µs old.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``STATUS``
     - 7:0
     - The status byte, as it stands in the ``ctl_clk`` cycle after the
       read's decision point. Writing 1 to bit 7 clears the sticky error.
       Other bits ignore writes.
   * - ``SOFT_RESET``
     - 0
     - Hold the link domain in reset
   * - ``SOFT_RESET``
     - 1
     - Hold the estimator domain in reset
   * - ``SOFT_RESET``
     - 2
     - Hold the control unit logic in reset (all but the SPI target and the
       global registers)
   * - ``SOFT_RESET``
     - 3
     - Hold the correction domain in reset
   * - ``SOFT_RESET``
     - 4
     - Hold the Ethernet domain in reset
   * - ``IRQ_ENABLE``
     - 15:0
     - One enable per ``IRQ_STATUS`` bit
   * - ``SCRATCH``
     - 31:0
     - Free for software. No effect
   * - ``ERROR_INFO``
     - 15:0
     - Address of the first refusal since the sticky error was last cleared
   * - ``ERROR_INFO``
     - 16
     - 1 for a write
   * - ``ERROR_INFO``
     - 19:17
     - Cause: 1 not ready, 2 busy, 3 unmapped, 4 read data late, 5 frame ended
       inside a write word, 6 unknown command (address 0)

``SOFT_RESET`` bits 1, 3 and 4 leave the unit on ``est_soft_reset``,
``cor_soft_reset`` and ``eth_soft_reset`` in ``ctl_clk``, and the clock and
reset unit holds the domain's reset while the bit is set. Bit 0 reaches the
link unit as ``link_cfg.hold``.

.. list-table::
   :header-rows: 1

   * - ``IRQ_STATUS`` bit
     - Set while or when
   * - 0
     - Reference PLL not locked
   * - 1
     - Ethernet PLL not locked
   * - 2
     - Forwarded link clock absent
   * - 3
     - Link not running (restart state other than 5)
   * - 4
     - Frame lock lost
   * - 5
     - CRC error
   * - 6
     - Header error
   * - 7
     - Cut frame
   * - 8
     - Window dropped or failed in any group
   * - 9
     - Late correction
   * - 10
     - PHY interrupt asserted
   * - 11
     - TDD counters not locked, or a radio frame pulse misaligned or missing
   * - 12
     - MDIO transaction done
   * - 13
     - History record missed
   * - 14
     - Table commit done (copy complete)
   * - 15
     - Reference PLL lost lock since the board reset (``clocks_stat.ref_lost``)

The bits are cleared by ``ctl_rst_n`` and set again from the first cycle
after it by every condition that holds. A reset sets no bit of its own: the
control unit's synchronizer of the levels (``sync_levels`` in ``jc_ctl``)
starts with both PLLs locked and no PHY interrupt, so a PLL that is not
locked or a PHY that holds ``phy_int_n`` low sets its bit two ``ctl_clk``
cycles after the release (``sim-ctl``).

.. list-table::
   :header-rows: 1

   * - ``HEALTH`` bit
     - Level
   * - 0
     - Reference PLL locked
   * - 1
     - Ethernet PLL locked
   * - 2
     - Forwarded link clock present
   * - 3
     - Lanes trained
   * - 4
     - Frame lock
   * - 5
     - Link running (restart state 5)
   * - 6
     - PHY interrupt asserted (``phy_int_n`` low)
   * - 7
     - TDD counters locked
   * - 8
     - Reference PLL lost lock since the board reset

Bit 7 reads 0 while the correction domain is in reset.

Link registers
~~~~~~~~~~~~~~

The link unit takes ``link_cfg`` and gives the levels below in ``ctl_clk``, so
these registers belong to the ctl domain and stay accessible while the link
domain restarts. ``link_cfg.hold`` follows ``SOFT_RESET`` bit 0.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field of ``link_cfg`` or ``link_stat``
   * - ``LINK_CONTROL``
     - 3:0
     - ``clock_timeout``, ``ctl_clk`` cycles without a link clock edge before
       the clock counts as absent
   * - ``LINK_LOSS_LIMIT``
     - 7:0
     - ``lane_error_limit``, bad lane words in a row before link loss, 0
       disables and 1 acts as 2
   * - ``LINK_LOSS_LIMIT``
     - 11:8
     - ``header_error_limit``, bad headers in a row before link loss, 0 disables
   * - ``LINK_DELAYn``
     - 6:0
     - ``lane_delay[n]``, DELAYF steps of lane ``n``, lane 10 being the frame
       lane
   * - ``LINK_STATUS``
     - 2:0
     - ``state``, restart state (5 is running with the link up)
   * - ``LINK_STATUS``
     - 3
     - ``clock_present``
   * - ``LINK_STATUS``
     - 4
     - ``trained``
   * - ``LINK_STATUS``
     - 5
     - ``locked``
   * - ``LINK_STATUS``
     - 7:6
     - ``frame_slip``
   * - ``LINK_STATUS``
     - 9:8
     - ``skew_range``
   * - ``LINK_STATUS``
     - 10
     - ``skew_unfit``, the last lock tried every skew range and no header
       passed
   * - ``LINK_SLIPS``
     - 19:0
     - ``lane_slip``, two bits per data lane, lane 0 in bits 1:0
   * - ``LINK_SLIPS``
     - 21:20
     - ``frame_slip``, the same as in ``LINK_STATUS``
   * - ``LINK_SLIPS``
     - 23:22
     - ``skew_range``, the same as in ``LINK_STATUS``

A range step in RUN moves ``skew_range``, ``frame_slip`` and every
``lane_slip`` in the same ``ctl_clk`` cycle, and each register is read in one
cycle. ``LINK_SLIPS`` alone therefore gives a consistent set, while a
``LINK_STATUS`` read followed by a ``LINK_SLIPS`` read can straddle a step.

``LINK_LOSS_CLOCK``, ``LINK_LOSS_LANE`` and ``LINK_LOSS_HEADER`` count link
losses by cause, and the other link counters count the deframer's frame events.

Group, correlator and estimator registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``GROUP_TIMEOUT``
     - 15:0
     - ``group_cfg.timeout``, ``est_clk`` cycles from an event's first start
       to its timeout
   * - ``CORR_ENERGY``
     - 21:0
     - ``group_cfg.corr.energy_min``, least reference L1 energy
   * - ``CORR_PEAK``
     - 9:0
     - ``group_cfg.corr.peak_min``, least sign-correlation peak
   * - ``CORR_PEAK``
     - 17:16
     - ``group_cfg.corr.margin_shift``, peak margin against lags two or more away
   * - ``CORR_SPREAD``
     - 5:0
     - ``group_cfg.corr.rho1_max``, largest lag-one measure in 64ths
   * - ``CORR_SPREAD``
     - 13:8
     - ``group_cfg.corr.rho2_tol``, lag-two distance from a single block in 64ths
   * - ``GROUP_STATEg``
     - 3:0
     - ``free_halves`` of group ``g``
   * - ``GROUP_STATEg``
     - 11:8
     - ``queued`` of group ``g``
   * - ``EST_LAMBDA``
     - 4:0
     - ``est_cfg.lambda_shift``, m in λ = 1 − 2^−m
   * - ``EST_P_LOG2``
     - 5:0
     - ``est_cfg.p_bound_log2``, signed, P diagonal bound that stops forgetting
   * - ``EST_P_LOG2``
     - 13:8
     - ``est_cfg.p_init_log2``, signed, P diagonal after a reset
   * - ``EST_HOLD``
     - 5:0
     - ``est_cfg.hold_windows``, exciting windows fitted before a chain that
       was reset or whose lag moved sends fresh corrections
   * - ``EST_LAG``
     - 9:0
     - ``est_cfg.move_threshold``, fractional delay that moves the lag, LSB
       2^-10 sample
   * - ``EST_LAG``
     - 17:16
     - ``est_cfg.move_windows``, windows beyond the threshold to move the lag
   * - ``EST_LAG``
     - 25:24
     - ``est_cfg.reacq_windows``, windows with a far peak to re-acquire

Each group takes the ``EST_`` settings when it accepts a job and keeps them
until its next job, so a write takes effect in every group at that group's
next job. A job that is running when the write arrives finishes with the old
values, and so does a job accepted in the ``est_clk`` cycle in which the new
value is loaded. The legal range of each field is in the estimator chapter
(Registers).

The ``REC_`` counters count records with the ``updated``, ``frozen``,
``no_window``, ``held``, ``lag_moved`` and ``reacq`` flags set, and
``REC_RECORDS`` counts every record. ``EST_REACQS`` and ``EST_LAG_MOVES``
count the ``reacq`` and ``lag_move`` events of the eight estimators' status.

Correction and TDD registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``COR_CONTROL``
     - 0
     - ``cor_cfg.repeat_enable``
   * - ``COR_CONTROL``
     - 1
     - ``cor_cfg.enable``, send frames. At 0 fresh corrections still update
       the held table and ``COR_KNOWN``, but no frame is sent and
       ``COR_SENT``, ``COR_LATE`` and ``COR_UNTIMED`` do not count them
   * - ``COR_CONTROL``
     - 31:16
     - ``cor_cfg.repeat_gap``, idle ``cor_clk`` cycles before a repeat frame.
       Values below 5 act as 5
   * - ``TDD_STATUS``
     - 0
     - Locked
   * - ``TDD_STATUS``
     - 12:8
     - Slot, 0 to 19
   * - ``TDD_STATUS``
     - 19:16
     - Symbol, 0 to 13
   * - ``COR_KNOWN``
     - 31:0
     - ``cor_stat.known``, chains with a held correction
   * - ``COR_SENT``, ``COR_REPEATS``, ``COR_DROPS``
     - 15:0
     - ``cor_stat.fresh_count``, ``repeat_count`` and ``drop_count``

``COR_LATE`` counts fresh corrections that left more than 0.5 ms (61,440
``cor_clk`` cycles) after the earliest end that their window's capture slot
and symbol allow, slot × 61,440 + 864 + symbol × 4,384 cycles into the radio
frame, as the TDD counters show it. Each count also sets ``IRQ_STATUS`` bit 9.
No late correction goes uncounted, but one that left up to 3,584 cycles
(29.2 µs) inside the limit is counted when its window ended late in its
symbol. ``COR_UNTIMED`` counts fresh corrections that could not be judged,
because their event had no capture time or no radio frame pulse had been seen.

UDP registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``UDP_CONTROL``
     - 0
     - ``udp_cfg.est_enable``, estimate stream on
   * - ``UDP_CONTROL``
     - 1
     - ``udp_cfg.raw_enable``, raw window stream on
   * - ``UDP_CONTROL``
     - 12:8
     - ``udp_cfg.raw_chain``, chain of the raw window stream
   * - ``UDP_SRC_MAC_HI``, ``UDP_DST_MAC_HI``
     - 15:0
     - Address bits 47:32
   * - ``UDP_SRC_MAC_LO``, ``UDP_DST_MAC_LO``
     - 31:0
     - Address bits 31:0
   * - ``UDP_SRC_IP``, ``UDP_DST_IP``
     - 31:0
     - IPv4 address
   * - ``UDP_SRC_PORT``, ``UDP_EST_PORT``, ``UDP_RAW_PORT``
     - 15:0
     - Source port, and destination ports of the two streams
   * - ``UDP_STATUS``
     - 0
     - ``udp_stat.active``, a frame is on the wire
   * - ``UDP_EST_SENT`` to ``UDP_REC_DROPPED``
     - 15:0
     - ``udp_stat.est_sent``, ``est_dropped``, ``raw_sent``, ``raw_dropped``
       and ``rec_dropped`` in address order

A reset of the Ethernet domain alone, by ``SOFT_RESET`` bit 4 or by the
Ethernet PLL losing lock, leaves every UDP setting as written. The streamer's
Ethernet side keeps its copy of these registers, and the estimator side keeps
the stream enables and the raw chain, so the streams go on with the same
settings once the domain is ready again. ``UDP_EST_SENT`` and
``UDP_RAW_SENT`` restart at 0, and the three drop counts restart at 0 only with
the estimator domain's reset.

MDIO registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``MDIO_COMMAND``
     - 15:0
     - Write data
   * - ``MDIO_COMMAND``
     - 20:16
     - PHY register
   * - ``MDIO_COMMAND``
     - 25:21
     - PHY address
   * - ``MDIO_COMMAND``
     - 26
     - 1 read, 0 write
   * - ``MDIO_STATUS``
     - 15:0
     - Data of the last read
   * - ``MDIO_STATUS``
     - 31
     - Busy
   * - ``PHY_CONTROL``
     - 0
     - Hold the PHY in reset

An accepted write to ``MDIO_COMMAND`` starts a transaction, and a read returns
the last accepted command with bits 31:27 zero. A write is refused with cause
"busy" while a transaction runs, and with cause "not ready" while
``phy_reset_n`` is low. ``phy_reset_n`` is low while ``PHY_CONTROL`` bit 0 is
set or the Ethernet domain is in reset, and also during the ctl reset and the
ctl software reset. The end of a transaction sets ``IRQ_STATUS`` bit 12. During
a read transaction the data bits of ``MDIO_STATUS`` shift in as they arrive, so
they are valid only once bit 31 is clear.

Table and history registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``TABLE_COMMIT``
     - 0
     - Writing 1 commits the shadow bank. Writing 0 does nothing. A read
       returns zero and is refused like a table read.
   * - ``TABLE_STATUS``
     - 0
     - Busy
   * - ``TABLE_STATUS``
     - 1
     - Clearing both banks after a reset
   * - ``TABLE_STATUS``
     - 2
     - Waiting for the groups to switch
   * - ``TABLE_STATUS``
     - 3
     - Copying the active bank into the shadow bank
   * - ``TABLE_STATUS``
     - 4
     - Active bank
   * - ``TABLE_SHADOW`` word 0
     - 31, 23:16, 15:0
     - ``enable``, ``base_lag``, ``gain_target``
   * - ``TABLE_SHADOW`` word 1
     - 31:16, 15:0
     - ``phase_target``, ``delay_target``
   * - ``HIST_STATE``
     - 5:0
     - Valid records in the frozen ring, 0 to 32
   * - ``HIST_STATE``
     - 10:6
     - Chain of the frozen ring, or of the last ring frozen while bit 11 is
       clear
   * - ``HIST_STATE``
     - 11
     - A ring is frozen

``TABLE_SHADOW`` reads return what the next commit will apply. ``TABLE_ACTIVE``
reads return the bank every group is using. After a reset of the ctl or est
domain both banks read as zero, so every chain is disabled until the table is
written and committed. The same resets empty every history ring.

History word ``w`` of record ``k`` (``k`` = 0 is the newest record at the
freeze):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16, 15:0
     - Event number, gain estimate
   * - 1
     - 31:16, 15:0
     - Phase estimate, delay estimate
   * - 2
     - 31
     - Valid: ``k`` is below the ring's fill count
   * - 2
     - 7:0
     - Flags (``est_flags_t``)
   * - 3
     - 31:0
     - Zero

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table write, table read or commit while a commit is in progress
     - Refused with cause "busy". The table stays busy from the commit until the
       copy ends.
   * - Group row request during a commit
     - Served from the group's active bank. The group switches only when it has
       no job and no request in flight, so the rows of one job come from one
       bank.
   * - Commit while a group keeps a job open
     - The table waits in the switching state for that group. Other groups
       switch at their own boundaries.
   * - History read while records of that chain arrive
     - From the cycle after ``est_clk`` sees the freeze request until the frame
       ends, or until a history read of another chain, the chain's records are
       dropped from the history and counted in ``HIST_MISSED``. A record in the
       cycle the request is seen is kept. Records of other chains are written.
   * - History reads of two chains in one frame
     - The first chain is released before the second is frozen.
   * - Counter read while events arrive
     - The read returns the count as the counter memory holds it in the
       ``ctl_clk`` cycle after the decision point, like every read outside
       the table and history windows. Every event older than 3 µs is in it,
       and no event is lost or counted twice.
   * - Several events for one counter in one cycle
     - All count. The group counters take up to eight a cycle.
   * - ``IRQ_STATUS`` clear in the same cycle as a set
     - The bit stays set.
   * - Sticky error clear in the same cycle as a refusal
     - The error stays set, and ``ERROR_INFO`` holds the new refusal.
   * - Write refused in the same cycle as an SPI frame error (late read
       word, frame ended inside a write word, unknown command)
     - The error is set. If it was clear, ``ERROR_INFO`` holds the write's
       refusal and the frame error is not recorded.
   * - A write to an RW register of the est, cor or eth domain, and a
       second access to any RW register of that domain closer than the
       handshake
     - The second access is refused with cause "busy", a read as well as a
       write. The handshake takes at most 20 ``ctl_clk`` cycles, and one
       word at 10 MHz takes 196, so bursts at full speed never meet it.
   * - Write of one half of a MAC address
     - Each write is delivered on its own, and the sender takes the addresses
       when a frame starts, so a frame that starts between the two writes
       carries one old and one new half. This includes packets buffered
       before the writes. Disable both streams and let ``UDP_EST_SENT`` and
       ``UDP_RAW_SENT`` settle before changing an address.
   * - ``SOFT_RESET`` write during other accesses
     - The write completes. The domain's bit in the status byte is set within
       three ``ctl_clk`` cycles of the clock and reset unit asserting the
       domain's reset (at once for bit 2), and later accesses to the domain are
       refused.
   * - Est reset or ctl software reset while a commit is in progress
     - The commit is abandoned. Both banks are cleared (``TABLE_STATUS``
       bit 1 for 128 ``ctl_clk`` cycles), ``IRQ_STATUS`` bit 14 is not set,
       and every chain stays disabled until the table is written and
       committed again.
   * - Domain reset while a table or history read waits
     - The word is returned as zero and refused with cause "not ready".
   * - ``ctl_rst_n`` during a frame
     - The frame is lost and MISO goes to high impedance. If CS is still low
       when the reset ends, the target starts a new frame two ``ctl_clk``
       cycles later and decodes the SCK rises from then, as it must for a
       frame whose CS fell during a board reset. A host whose frame was cut
       must raise CS before it goes on, or the rest of the cut frame is
       decoded as a frame of its own. Otherwise the next frame starts at the
       next CS falling edge.
   * - MDIO command while a transaction runs
     - Refused with cause "busy".
   * - Other SPI accesses while an MDIO transaction runs
     - Served as usual, because the MDIO master runs on its own.
       ``MDIO_STATUS`` reads show bit 31 set and, in a read transaction, the
       data bits shifting in.
   * - ``PHY_CONTROL`` bit 0 set, or an Ethernet reset, during an MDIO
       transaction
     - The transaction completes on the wire and sets ``IRQ_STATUS`` bit 12.
       A read then returns the level of the line, ``0xFFFF`` with the board
       pull-up while the PHY is in reset.
   * - Ctl software reset during an MDIO transaction
     - The transaction is cut at once. ``mdc`` goes low, ``mdio`` is released,
       no completion is signalled and ``MDIO_STATUS`` reads zero afterwards.
   * - Table shadow write while groups fetch rows
     - No conflict. SPI writes go to the shadow bank and the groups read the
       active bank. A ``TABLE_ACTIVE`` read of the row a group is fetching
       returns the same value the group gets.
   * - Row requests of several groups at once
     - Served one row every three ``est_clk`` cycles, scanning the groups in
       turn. A request is answered at most 27 ``est_clk`` cycles after it is
       made while the table is ready, and waits while the table clears. The
       order between groups is free.
   * - ``EST_`` register write while a group runs a job
     - The job finishes with the values it took at its accept. The new value
       applies from that group's next accept (estimator registers above).
   * - ``GROUP_TIMEOUT`` write while a group has an event open
     - A group loads the timeout when it opens an event, so the new value
       applies from the next event it opens.
   * - ``CORR_`` register write while a window is correlated
     - A window is judged on the values in ``est_clk`` at its check step, at
       the end of its correlation. The three registers are separate writes,
       so a window that meets a series of them can be judged on a mix of old
       and new fields. Change them between bursts if that matters.
   * - ``COR_CONTROL`` write while a frame is sent or the lanes are idle
     - The frame is never altered. With ``enable`` cleared the frame in flight
       is finished. A new ``repeat_gap`` also applies to a gap in progress,
       which then ends at the new length or, if it is already that long,
       after five more idle cycles.
   * - ``UDP_`` address or port write while a frame is sent
     - Taken between frames, so one frame never mixes two settings.
   * - ``UDP_CONTROL`` write while a raw window is copied or records arrive
     - The new value reaches the streamer's estimator side within 2 µs of the
       decision point. A window whose copy has started is finished and sent
       whatever the new ``raw_enable`` and ``raw_chain``, which apply from the
       next window start. With ``est_enable`` cleared, later records are not
       taken and not counted, and the records already queued still leave in
       their packets.
   * - ``LINK_DELAYn`` write while the link runs
     - Takes effect at the next restart of the link, which ``SOFT_RESET``
       bit 0 can force. A write during the delay load of a restart
       (``LINK_STATUS`` state 2) can leave that lane at a delay between the
       old and the new value until the restart after. Delays written while
       ``SOFT_RESET`` bit 0 is set are all loaded when it is cleared.
       ``LINK_CONTROL`` and the header limit apply from the next ``ctl_clk``
       cycle. The lane error limit crosses to ``link_clk`` on a handshake
       that reloads whenever it is free, so it applies a few cycles later.
   * - Register write and the est unit's own reset at the same moment
     - The write may be accepted or refused. An accepted value stays in the ctl
       copy and reaches the unit when its reset ends.
   * - ``UDP_CONTROL`` write and an Ethernet reset while the write crosses
       to the streamer
     - The write was accepted before the reset. The estimator side holds the
       old settings or the new ones, each whole, through the reset, and has
       the new ones within 1 µs of status bit 4 clearing. No other value is
       seen on either side of the streamer.
   * - UDP register write decided in the first ``ctl_clk`` cycle in which
       status bit 4 reads clear after an Ethernet reset
     - Taken. The value reaches the streamer's estimator side within 2 µs.
   * - Reads of other registers in any order
     - The order is free. Reads have no side effects except the history freeze.
