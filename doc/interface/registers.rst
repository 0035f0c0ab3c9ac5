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
   * - link
     - bits 0, 1 and 2 clear, and for RW registers no handshake to est in flight
   * - udp
     - bits 1, 2 and 4 clear, and for RW registers no handshake to est in flight
   * - cor
     - bits 2 and 3 clear, and for RW registers no handshake to cor in flight
   * - table
     - bits 1, 2 and 5 clear
   * - history
     - bits 1 and 2 clear

A write to an address with no register, or to a read-only register, is
refused with cause "unmapped". So is a read of an address with no register.

Reset values of global registers come back only with ``ctl_rst_n``. All
other registers also come back with the ctl software reset.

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
     - ``0x00000000``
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
     - ``0x00000000``
     - link
   * - ``0x0101``
     - ``LINK_LOSS_LIMIT``
     - RW
     - ``0x00000408``
     - link
   * - ``0x0102``
     - ``LINK_STATUS``
     - RO
     - live
     - link
   * - ``0x0108`` to ``0x0111``
     - ``LINK_DELAY0`` to ``LINK_DELAY9``
     - RW
     - ``0x00000000``
     - link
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
     - ``LINK_LOSSES``
     - RO
     - 0
     - ctl
   * - ``0x0200``
     - ``GROUP_TIMEOUT``
     - RW
     - ``0x00000E67`` (3687)
     - est
   * - ``0x0201``
     - ``EXCITE_ENERGY``
     - RW
     - ``0x00000100``
     - est
   * - ``0x0202``
     - ``EXCITE_PEAK``
     - RW
     - ``0x00000080``
     - est
   * - ``0x0203``
     - ``EXCITE_SPREAD``
     - RW
     - ``0x0000C000``
     - est
   * - ``0x0210``
     - ``GROUP_DROPPED``
     - RO
     - 0
     - ctl
   * - ``0x0280``
     - ``EST_FORGET``
     - RW
     - ``0x0000000E`` (14)
     - est
   * - ``0x0281``
     - ``EST_PDIAG_BOUND``
     - RW
     - ``0x40000000``
     - est
   * - ``0x0282``
     - ``EST_HOLD_COUNT``
     - RW
     - ``0x00000004``
     - est
   * - ``0x0290``
     - ``EST_REACQS``
     - RO
     - 0
     - ctl
   * - ``0x0291``
     - ``EST_LAG_MOVES``
     - RO
     - 0
     - ctl
   * - ``0x0300``
     - ``COR_CONTROL``
     - RW
     - ``0x07800001``
     - cor
   * - ``0x0302``
     - ``TDD_STATUS``
     - RO
     - live
     - cor
   * - ``0x0310``
     - ``COR_SENT``
     - RO
     - 0
     - ctl
   * - ``0x0311``
     - ``COR_REPEATS``
     - RO
     - 0
     - ctl
   * - ``0x0312``
     - ``COR_LATE``
     - RO
     - 0
     - ctl
   * - ``0x0313``
     - ``COR_OVERFLOWS``
     - RO
     - 0
     - ctl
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
     - udp
   * - ``0x0401``
     - ``UDP_SRC_MAC_HI``
     - RW
     - ``0x00000200``
     - udp
   * - ``0x0402``
     - ``UDP_SRC_MAC_LO``
     - RW
     - ``0x00000001``
     - udp
   * - ``0x0403``
     - ``UDP_DST_MAC_HI``
     - RW
     - ``0x0000FFFF``
     - udp
   * - ``0x0404``
     - ``UDP_DST_MAC_LO``
     - RW
     - ``0xFFFFFFFF``
     - udp
   * - ``0x0405``
     - ``UDP_SRC_IP``
     - RW
     - ``0xC0A80102``
     - udp
   * - ``0x0406``
     - ``UDP_DST_IP``
     - RW
     - ``0xC0A80101``
     - udp
   * - ``0x0407``
     - ``UDP_SRC_PORT``
     - RW
     - ``0x00001388`` (5000)
     - udp
   * - ``0x0408``
     - ``UDP_EST_PORT``
     - RW
     - ``0x00001389`` (5001)
     - udp
   * - ``0x0409``
     - ``UDP_RAW_PORT``
     - RW
     - ``0x0000138A`` (5002)
     - udp
   * - ``0x0410``
     - ``UDP_EST_PACKETS``
     - RO
     - 0
     - ctl
   * - ``0x0411``
     - ``UDP_EST_DROPS``
     - RO
     - 0
     - ctl
   * - ``0x0412``
     - ``UDP_RAW_PACKETS``
     - RO
     - 0
     - ctl
   * - ``0x0413``
     - ``UDP_RAW_DROPS``
     - RO
     - 0
     - ctl
   * - ``0x0500``
     - ``MDIO_COMMAND``
     - RW
     - ``0x00000000``
     - ctl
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
     - see fields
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
     - ``HISTORY``, chain ``c`` record ``k`` word ``w`` at
       ``0x4000 + 128c + 4k + w``
     - RO
     - empty
     - history

Every counter (the RO registers with reset 0 in the ctl domain) is 32 bits,
counts one per event and wraps. ``GROUP_DROPPED``, ``EST_REACQS`` and
``EST_LAG_MOVES`` count the events of all eight groups together.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``STATUS``
     - 7:0
     - The status byte, as it stands when the read is decided. Writing 1 to
       bit 7 clears the sticky error. Other bits ignore writes.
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
     - 14:0
     - One enable per ``IRQ_STATUS`` bit
   * - ``ERROR_INFO``
     - 15:0
     - Address of the first refusal since the sticky error was last clear
   * - ``ERROR_INFO``
     - 16
     - 1 for a write
   * - ``ERROR_INFO``
     - 19:17
     - Cause: 1 not ready, 2 busy, 3 unmapped, 4 read data late, 5 frame ended
       inside a write word, 6 unknown command (address 0)

``SOFT_RESET`` bits 0, 1, 3 and 4 leave the unit on ``link_soft_reset``,
``est_soft_reset``, ``cor_soft_reset`` and ``eth_soft_reset``, in ``ctl_clk``.
The clock and reset unit holds the domain's reset while the bit is set.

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
     - Link not up, or a link loss declared
   * - 4
     - Frame lock lost
   * - 5
     - CRC error
   * - 6
     - Header error
   * - 7
     - Cut frame
   * - 8
     - Window dropped in any group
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
     - All ten lanes trained
   * - 4
     - Frame lock
   * - 5
     - Link up
   * - 6
     - PHY interrupt asserted (``phy_int_n`` low)
   * - 7
     - TDD counters locked

Bits 3 to 5 read 0 while the estimator domain is in reset, and bit 7 reads 0
while the correction domain is.

Link registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field, ``link_cfg`` or ``link_stat``
   * - ``LINK_CONTROL``
     - 0
     - ``delay_manual``: use the lane delays below instead of training
   * - ``LINK_LOSS_LIMIT``
     - 7:0
     - ``frame_loss_limit``, frame-lane failures in a row before link loss
   * - ``LINK_LOSS_LIMIT``
     - 15:8
     - ``header_loss_limit``, header failures in a row before link loss
   * - ``LINK_DELAYn``
     - 6:0
     - ``lane_delay[n]``, input delay taps of lane ``n``
   * - ``LINK_STATUS``
     - 9:0
     - ``lane_trained``, one bit per lane
   * - ``LINK_STATUS``
     - 10
     - ``frame_lock``
   * - ``LINK_STATUS``
     - 11
     - ``link_up``
   * - ``LINK_STATUS``
     - 12
     - Forwarded clock present

Group and estimator registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``GROUP_TIMEOUT``
     - 15:0
     - ``group_cfg.timeout``
   * - ``EXCITE_ENERGY``
     - 15:0
     - ``group_cfg.energy_min``, lowest window energy that updates
   * - ``EXCITE_PEAK``
     - 15:0
     - ``group_cfg.peak_min``, lowest correlation peak that updates
   * - ``EXCITE_SPREAD``
     - 15:0
     - ``group_cfg.spread_max``, highest lag-one autocorrelation that updates
   * - ``EST_FORGET``
     - 4:0
     - ``est_cfg.forget_exp``, m in λ = 1 − 2^−m
   * - ``EST_PDIAG_BOUND``
     - 31:0
     - ``est_cfg.p_diag_bound``, P diagonal above which 1/λ is skipped
   * - ``EST_HOLD_COUNT``
     - 7:0
     - ``est_cfg.hold_count``, exciting windows fitted before a reset chain
       sends fresh corrections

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
     - 31:16
     - ``cor_cfg.repeat_gap``, ``cor_clk`` cycles between repeated frames
       (1,920 repeats each chain once a slot)
   * - ``TDD_STATUS``
     - 0
     - Locked
   * - ``TDD_STATUS``
     - 12:8
     - Slot, 0 to 19
   * - ``TDD_STATUS``
     - 19:16
     - Symbol, 0 to 13

``TDD_STATUS`` is a snapshot that crosses continuously and is at most about
20 ``ctl_clk`` cycles old.

UDP registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field of ``udp_cfg``
   * - ``UDP_CONTROL``
     - 0
     - ``est_enable``, estimate stream on
   * - ``UDP_CONTROL``
     - 1
     - ``raw_enable``, raw window stream on
   * - ``UDP_CONTROL``
     - 12:8
     - ``raw_chain``, chain of the raw window stream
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
the last accepted command. ``phy_reset_n`` is low while ``PHY_CONTROL`` bit 0 is
set or the Ethernet domain is in reset, and also during the ctl reset.

Table and history registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``TABLE_COMMIT``
     - 0
     - Writing 1 commits the shadow bank. Writing 0 does nothing.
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
     - Chain of the frozen ring
   * - ``HIST_STATE``
     - 11
     - A ring is frozen

``TABLE_SHADOW`` reads return what the next commit will apply. ``TABLE_ACTIVE``
reads return the bank every group is using. After a reset of the ctl or est
domain both banks read as zero, so every chain is disabled until the table is
written and committed.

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
       ends, the chain's records are dropped from the history and counted in
       ``HIST_MISSED``. A record in the cycle the request is seen is kept.
       Records of other chains are written.
   * - History reads of two chains in one frame
     - The first chain is released before the second is frozen.
   * - Counter read while it increments
     - The read returns the value either before or after the increment, and no
       increment is lost.
   * - Two events for one counter in one ``ctl_clk`` cycle
     - Both count. The grouped counters add up to eight a cycle.
   * - ``IRQ_STATUS`` clear in the same cycle as a set
     - The bit stays set.
   * - Sticky error clear in the same cycle as a refusal
     - The error stays set, and ``ERROR_INFO`` holds the new refusal.
   * - Two writes to est-bound registers closer than the handshake
     - The second is refused with cause "busy". The handshake takes at most 20
       ``ctl_clk`` cycles, and one word at 10 MHz takes 196, so bursts at full
       speed never meet it.
   * - Write of one half of a MAC address
     - Each write is delivered on its own, so a packet formed between the two
       writes uses one old and one new half. Disable the stream first.
   * - ``SOFT_RESET`` write during other accesses
     - The write completes. The domain's bit in the status byte is set within
       three ``ctl_clk`` cycles, and later accesses to it are refused.
   * - Domain reset while a table or history read waits
     - The word is returned as zero and refused with cause "not ready".
   * - ``ctl_rst_n`` during a frame
     - The frame is lost and MISO goes to high impedance. The next frame starts
       at the next CS falling edge.
   * - MDIO command while a transaction runs
     - Refused with cause "busy".
   * - Register write and the est unit's own reset at the same moment
     - The write may be accepted or refused. An accepted value stays in the ctl
       copy and reaches the unit when its reset ends.
   * - Reads of other registers in any order
     - The order is free. Reads have no side effects except the history freeze.
