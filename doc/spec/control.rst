Control unit
============

The control unit ``jc_ctl`` gives the board controller its view of the tracker.
It runs in ``ctl_clk`` (61.44 MHz) and owns every crossing between its
registers and the estimator, correction and Ethernet domains. It holds:

- the SPI target and the register file,
- the per-chain configuration table, read by the eight groups in ``est_clk``,
- health monitoring and the interrupt,
- the TDD slot counters in ``cor_clk`` and the late-correction check,
- the estimate history of every chain,
- the MDIO master for the Ethernet PHY.

The registers themselves are listed in the interface note (Registers). This
chapter gives the frame, the crossings and the reset rules behind them.

SPI frame
---------

The target works in SPI mode 0 at up to 10 MHz. SCK, CS and MOSI are
oversampled in ``ctl_clk`` through two-flop synchronizers, and MISO is driven
from a ``ctl_clk`` register. Every byte and word is sent most significant bit
first. A frame starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - Bits of the frame
     - MOSI
     - MISO
   * - 0 to 7
     - Command: ``0x02`` write, ``0x03`` read, ``0x00`` status only
     - Status byte
   * - 8 to 23
     - Register address
     - Zero
   * - 24 to 31, read only
     - Turnaround byte, ignored
     - Zero
   * - Then 32 per word
     - Write data
     - Read data

A burst moves one 32-bit word per register, and the address increments by one
after each word. A write takes effect when the last bit of its word has been
received. A frame that ends inside a write word drops that word and sets the
sticky error. A frame that ends inside a read word is normal. Any other command
byte sets the sticky error and the rest of the frame is ignored. A status-only
frame (command ``0x00``, or a frame cut after the status byte) changes nothing.
A read or write frame that ends inside its address, or any frame that ends
inside its command byte, changes nothing and sets no error.

The status byte is sampled when the target sees CS fall, and it heads every
response.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning when set
   * - 0
     - Link domain in reset, or held in restart by ``SOFT_RESET`` bit 0
   * - 1
     - Estimator domain in reset, or its configuration not yet re-sent
   * - 2
     - Control unit logic held by the ctl software reset
   * - 3
     - Correction domain in reset, or its configuration not yet re-sent
   * - 4
     - Ethernet domain in reset, or its configuration not yet re-sent
   * - 5
     - Configuration table busy (clearing, switching or copying)
   * - 6
     - Interrupt output asserted
   * - 7
     - Sticky error

Read prefetch
~~~~~~~~~~~~~

Read data must be ready before its first bit is due, so each word is fetched
one word ahead. Word 0 is fetched after the last address bit and has the eight
turnaround bits to arrive. Word ``j`` (``j`` from 1) is fetched when word
``j-1`` is loaded for sending, so its value is the register's value about 32
bits before it is sent. The fetch after the last word of a burst is read and
thrown away. That read has no effect, except that a history read at the end of
a chain's window freezes the next chain until the frame ends.

A word that is not back in time is sent as zero and sets the sticky error with
cause "late". At 10 MHz every fetch has at least 49 ``ctl_clk`` cycles. The
slowest, a history read that must first release one chain and freeze another,
took 16 cycles in the smoke testbench (``sim-ctl``).

Register storage
~~~~~~~~~~~~~~~~

A register read takes the selected value one cycle after the decode stage. The
16 widest writable registers are also kept in a 16-word distributed RAM, which
serves their reads in place of the flip-flops:

- ``SCRATCH``, ``IRQ_ENABLE`` and ``MDIO_COMMAND``
- ``GROUP_TIMEOUT``, ``CORR_ENERGY``, ``EST_LAG`` and ``COR_CONTROL``
- the four UDP MAC address words, both IP addresses and the three UDP ports

A word is written in the same cycle as its register, with the bits that the
register keeps. The RAM has no reset, so each word has a flag, cleared by the
register's own reset, and reads as the register's reset value until it is
written. ``SCRATCH`` and ``MDIO_COMMAND`` are kept only in this RAM.

Reset during a frame
~~~~~~~~~~~~~~~~~~~~

``ctl_rst_n`` resets the target but not its pin synchronizers, so at the
release the target knows whether CS is already low. It starts a frame only on
a CS fall that its synchronizer shows after the release. A CS that is already
low belongs to a frame that the reset cut, or to one that the host began
during the reset. The target ignores SCK and MOSI and keeps MISO at high
impedance until CS rises, and the next fall starts a frame as usual. A board
reset and a reference PLL unlock act the same way. The interface note gives
the outcome at the pins (Registers, where requests meet).

On a reference PLL unlock ``ctl_clk`` can stop while ``ctl_rst_n`` is
asserted, and the synchronizers then hold the levels they had when it
stopped. ``jc_reset_sync`` releases ``ctl_rst_n`` on the third ``ctl_clk``
edge after ``ctl_arst_n`` rises, and the synchronizers take the pins on the
two edges before that one, so no level from before the stop reaches the
decoder. The MISO enable and ``frame_active`` are gated by a flop that is
reset (CS seen high since the release), because the synchronizers are
unknown at power-up and can hold a stale CS low through the stop.

Refusals and the sticky error
-----------------------------

Every register belongs to a domain, and an access is refused when that domain
is not ready or when the handshake, table or MDIO master behind it is busy. A
refused write changes nothing. A refused read returns zero. Either sets the
sticky error (status byte bit 7, cleared by writing 1 to it), and the first
refusal after a clear is kept in ``ERROR_INFO`` with its address, direction and
cause. A read refusal counts only once the first bit of the word has been
clocked out, so the discarded prefetch never sets the error.

The decision is taken in one ``ctl_clk`` cycle, which we call the decision
point. For a write it is three to four cycles after the rising SCK edge of the
word's last bit. For a read it is the cycle after the fetch is issued. The
status byte bits and the decision use the same synchronized states, so a
software that sees a domain ready in the status byte and accesses it in the
same frame is refused only if the domain's reset arrives in between.

Crossings
---------

Every crossing between two domains is built as asynchronous. Nothing relies on
a false path. Each crossing is reset from both ends through a reset pair and
is released in each clock on its own (pair resets below), so no request,
toggle or acknowledge is left on one side.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Primitive
     - Bound on routed delay
   * - SCK, CS, MOSI, MDIO in, PHY interrupt, PLL locks, domain resets
     - pins or other domains, ctl
     - ``jc_sync_bits``
     - none, single bits
   * - Group (with correlator) and estimator configuration (99 bits)
     - ctl, est
     - ``jc_hs_bus`` loaded on every accepted write and after a reset
     - two ``est_clk`` periods
   * - Correction configuration (18 bits)
     - ctl, cor
     - ``jc_hs_bus``, as above
     - two ``cor_clk`` periods
   * - UDP configuration (215 bits)
     - ctl, eth
     - ``jc_hs_bus``, as above
     - two ``eth_clk`` periods
   * - Event deltas (23 of 8 bits) and group state (64 bits)
     - est, ctl
     - ``jc_hs_bus`` loaded every 128 ``est_clk`` cycles
     - two ``ctl_clk`` periods
   * - TDD state, correction counts and known chains (90 bits), event deltas
       (4 of 8 bits)
     - cor, ctl
     - ``jc_hs_bus`` loaded every 160 ``cor_clk`` cycles
     - two ``ctl_clk`` periods
   * - UDP counts and activity (81 bits)
     - eth, ctl
     - ``jc_hs_bus`` reloaded whenever free
     - two ``ctl_clk`` periods
   * - Capture time of each event (37 bits)
     - est, cor
     - ``jc_hs_bus``
     - two ``cor_clk`` periods
   * - Table bank and ready levels
     - ctl, est
     - ``jc_sync_bits``, 2 independent bits
     - none
   * - Table bank acknowledge
     - est, ctl
     - ``jc_sync_bits``
     - none
   * - Table data
     - ctl, est
     - dual-clock EBR, ordered by the bank handshake
     - none, see below
   * - History freeze request and acknowledge
     - ctl, est and back
     - ``jc_sync_bits`` each way
     - none
   * - History freeze chain (5 bits)
     - ctl, est
     - held while the request is up
     - two ``est_clk`` periods
   * - History pointer and fill (11 bits)
     - est, ctl
     - held while the acknowledge is up
     - two ``ctl_clk`` periods
   * - History records
     - est, ctl
     - dual-clock EBR, ordered by the freeze handshake
     - none, see below

The link unit takes its configuration and gives its levels and loss events in
``ctl_clk``, so they need no crossing here. Its frame events are in
``est_clk`` and travel with the other event deltas.

Events are summed in their own clock, and the sums cross as deltas. An
accumulator restarts from the current cycle's events in the cycle its value is
taken, so no event is lost or counted twice. At most 160 cycles pass between
two loads, every source gives at most one event a cycle, and the group and
estimator sums take at most one event in sixteen cycles from each unit, so
eight bits never wrap.

In ``ctl_clk`` a counter memory holds the 32-bit counts in two copies. The
pass reads its copy, an EBR, one cycle ahead at the next counter, and register
reads take the other copy, in distributed RAM. A pass visits every counter in
32 cycles and adds the deltas that had arrived when it started. A new delta
set comes at most every 80 ``ctl_clk`` cycles, later than the end of the pass
that takes the previous one (at most 64 cycles after its arrival), so a delta
set never changes under its pass. An event shows in its counter at most 3 µs
after it happens (1.7 µs to the next load, 50 ns to cross, 1.04 µs to the end
of the pass). The snapshots of the group
state and of the units' own counts are at most 2 µs old.

The two memories are written and read in different clocks without a
synchronizer on their data. The table's ``est_clk`` port only reads the bank
that every group has acknowledged, and the ``ctl_clk`` port only writes the
other one. The history's ``ctl_clk`` port only reads a chain whose ring has
acknowledged its freeze, and ``est_clk`` writes no record of that chain until
the freeze is released.

Pair resets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pair
     - Asserted by
     - Resets
   * - ctl and est
     - ctl reset, ctl software reset, est reset
     - configuration handshake to est, est deltas and group state, the table
       (both sides), the history (both sides)
   * - ctl and cor
     - ctl reset, ctl software reset, cor reset
     - configuration handshake to cor, cor state and deltas
   * - ctl and eth
     - ctl reset, ctl software reset, eth reset
     - configuration handshake to eth, UDP state
   * - est and cor
     - est reset, cor reset
     - capture time handshake and the capture table

Each pair is a ``jc_reset_pair`` (clocks chapter). The ctl end takes the ctl
reset and the software reset at once, and the other domain's reset at its own
clock edges, two or three cycles later. The other end does the same the other
way round. An end that was reset is released only after it has seen the other
end in reset.

The unit configuration outputs in other domains (``group_cfg``, ``est_cfg``,
``cor_cfg``) are reset only by their own domain's reset, to the values in the
register map. A ctl reset alone therefore never makes a unit see its reset
values for a moment. The ctl copy is sent again when the pair comes out of
reset, and that re-send delivers whatever the ctl copy then holds.

``udp_cfg`` is reset only by ``ctl_rst_n``, taken into ``eth_clk`` through its
own reset synchronizer, and keeps its values through a reset of the Ethernet
domain alone. The UDP streamer reloads its settings crossing from ``udp_cfg``
after its own reset, so with the register's reset values there the estimate
and raw streams would stop between the release and the re-send, and the
est side would briefly take the defaults. ``ctl_rst_n`` also resets the
Ethernet domain, so the copy is never cleared while the streamer runs.

Reset of each domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - What the control unit does
   * - ctl (``ctl_rst_n``)
     - Everything in the unit is reset. MISO goes to high impedance and a frame
       in progress is lost. Every register returns to its reset value, the
       table is cleared, every history ring is emptied, and the reset values
       are sent to the est, cor and eth units once the pairs are released.
       ``link_cfg`` is in ``ctl_clk`` and takes its reset values at once. The
       TDD counters in ``cor_clk`` keep running.
   * - ctl software reset (``SOFT_RESET`` bit 2)
     - As a ctl reset, except that the SPI target and the global registers
       (``0x0000`` to ``0x0008``) keep working, so the bit can be cleared
       again. Other registers are refused while it is set.
   * - est (``est_rst_n``)
     - The est ends of the table, the history and every est crossing are reset,
       and the est-bound outputs take their reset values. Requests pending in
       the table arbiter and the record of jobs in progress are dropped. The
       ctl copies of the est-bound registers are kept and re-sent when est
       comes back. The table is cleared, the history is emptied and the capture
       table is emptied. Counters keep their values. Group, correlator,
       estimator, table and history registers are refused until status bit 1
       clears.
   * - cor (``cor_rst_n``)
     - The TDD counters restart and are not locked until the next two radio
       frame pulses. ``cor_cfg`` takes its reset value and the ctl copy is
       re-sent. The capture table is emptied. Correction and TDD registers are
       refused until status bit 3 clears.
   * - link (``link_rst_n``)
     - Nothing in the unit is reset. The link unit's registers are in
       ``ctl_clk`` and stay accessible, since no handshake to the link domain
       is involved. ``SOFT_RESET`` bit 0 reaches the link unit as
       ``link_cfg.hold`` and sets status byte bit 0 while it is set.
   * - eth (``eth_rst_n``)
     - The eth ends of the UDP crossings are reset. ``udp_cfg`` keeps its
       values, and the ctl copy is re-sent when eth comes back.
       ``phy_reset_n`` is held low. UDP registers and MDIO commands are
       refused until status bit 4 clears. An MDIO transaction in progress
       completes on the wire, and a read then returns the pull-up value
       ``0xFFFF``.

The readiness bits are derived in ``ctl_clk`` from two-flop synchronized reset
levels, so a bit is set at most three ``ctl_clk`` cycles after its reset is
asserted. For est, cor and eth the bit stays set after release until the
configuration has been sent again. That takes the pair release (the other
end's release through two flops, then the three-flop chain), the held bus
reopening, one load cycle and a full four-phase handshake, which is at most
22 ``ctl_clk`` cycles (358 ns) from the end of the reset. The smoke testbench
(``sim-ctl``) saw 16 cycles for est and for cor at 96d1e45. For link the bit
clears two or three cycles after release. In every case an access whose
decision point falls in the first ``ctl_clk`` cycle after a reset ends is
refused, and one decided in the first cycle in which the bit reads clear is
taken. An access that meets the assertion of a reset may be accepted or
refused, and an accepted write then stays in its ctl copy and is delivered when
the domain comes back.

After the ctl and est pair is released the table clears both banks, 128
``ctl_clk`` cycles (2.1 µs), and stays busy meanwhile.

Configuration table
-------------------

The table holds a ``cfg_row_t`` for each of the 32 chains in two banks, in two
EBRs used as 128 words of 32 bits. Port A is in ``ctl_clk`` and reads or writes,
port B is in ``est_clk`` and only reads. A row is two words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31
     - ``enable``
   * - 0
     - 23:16
     - ``base_lag``, signed samples
   * - 0
     - 15:0
     - ``gain_target``, dB, LSB 2^-10
   * - 1
     - 31:16
     - ``phase_target``, binary angle
   * - 1
     - 15:0
     - ``delay_target``, samples, LSB 2^-10

Commit
~~~~~~

SPI writes go to the shadow bank. A commit toggles the bank that the groups are
told to use. Each group changes to it at its next window boundary, and when all
eight have changed the ctl side copies the new active bank into the new shadow
bank. Without the copy a second commit would bring back old rows: after chain 0
is written and bank B committed, bank A still holds chain 0's old targets, and
a later write of chain 1 into A followed by a commit would restore them.

The rule is:

- From a commit until the copy is complete the table is busy (status byte
  bit 5, ``TABLE_STATUS`` bit 0).
- Table writes, table reads and commits are refused while it is busy, with
  the sticky error and cause "busy".
- The copy starts once every group has acknowledged the new bank, and takes 128
  ``ctl_clk`` cycles.

A commit waits for every group, so a group that never reaches a boundary keeps
the table busy. An est reset ends that state.

Group interface
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cfg_req[g]``, ``cfg_chain[g]``
     - in
     - One-cycle request for a chain's row. At most one outstanding per group.
   * - ``cfg_ack[g]``
     - out
     - One cycle. ``cfg_row`` is valid in that cycle.
   * - ``cfg_row``
     - out
     - Shared by all groups, held until the next acknowledge.
   * - ``job_start[g]``
     - in
     - One cycle when group ``g``'s estimator takes a job
       (``job_valid && job_ready``).
   * - ``job_done[g]``
     - in
     - One cycle when group ``g``'s estimator releases the job.

A group is at a window boundary when it has no job in progress (or is ending
one in that cycle) and no request outstanding. A group's requests for a job
must lie between its ``job_start`` and ``job_done``, so all rows of one job
come from one bank. The arbiter scans the groups and serves one row every three
cycles. A request is answered at most 27 ``est_clk`` cycles after it is made
while the table is ready (26 in the smoke testbench with all eight groups
asking at once), and waits while the table is clearing.

Estimate history
----------------

Four EBRs hold 1,024 records of 72 bits, 32 per chain, written from
``est_clk`` on every ``rec_valid`` (no back-pressure) and read over SPI.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 71:56
     - Event number
   * - 55:40
     - Gain estimate
   * - 39:24
     - Phase estimate
   * - 23:8
     - Delay estimate
   * - 7:0
     - Flags (``est_flags_t``)

Each chain has a write pointer and a fill count in ``est_clk``. A read of a
chain's history first freezes that chain:

1. ``ctl_clk`` raises the request with the chain number held beside it.
2. ``est_clk`` sees the request, stops writing that chain from the next cycle,
   and one cycle later raises the acknowledge with the chain's pointer and
   fill count. A record taken in the cycle the request is seen is written.
3. ``ctl_clk`` sees the acknowledge, takes the pointer and reads.
4. The freeze is released when the frame ends, or before a history read of
   another chain. Only one chain is frozen at a time.

Records of the frozen chain that arrive while it is frozen are dropped from the
history only and counted in ``HIST_MISSED``. They still reach the correction
transmitter and the UDP streamer, which take the record stream directly.

TDD slot counters
-----------------

The counters run in ``cor_clk``, one cycle per 122.88 Msps sample, with the
numerology of the 0.5 ms slot: 20 slots of 61,440 cycles per 10 ms frame, and 14
symbols per slot, the first of 4,448 cycles and the others of 4,384.

The ``radio_frame`` pulse is synchronized by two flops, and its rising edge sets
the counters to slot 0, symbol 0, cycle 2, which is where the frame stands when
the edge has passed the synchronizer. A pulse within one cycle of the expected
boundary keeps the counters and sets ``locked``. A pulse elsewhere realigns them,
clears ``locked`` and counts in ``TDD_MISALIGNED``. No pulse by three cycles
after the expected boundary counts in ``TDD_MISSING`` and clears ``locked``,
while the counters run on. The first pulse after a reset aligns the counters and
only the second can lock them.

The pulse is one reference period wide and ``cor_clk`` runs at the same
frequency with a fixed but unknown phase. If that phase puts both sampling
edges on the pulse's edges, the pulse can be missed, and it then counts as
missing while the counters keep the right time. We recommend a pulse of at least
two periods *(board)*.

Late corrections
~~~~~~~~~~~~~~~~

A correction must leave within 0.5 ms of its window's last sample. The header
gives the capture slot and symbol but not where in the symbol the window lies.
The window is 512 samples inside the symbol's useful part, after the cyclic
prefix of 352 samples in symbol 0 and 288 in the others, so it ends no earlier
than

  slot × 61,440 + 864 + symbol × 4,384 cycles

into the radio frame. We take that earliest end as the window's last sample.
A correction is marked late when it leaves more than 61,440 cycles after it,
measured modulo one radio frame, so a late correction is never left unmarked.
For a window at the start of its useful part the mark is exact. A window that
ends later in its symbol makes the check pessimistic by the difference, at
most 4,096 − 512 = 3,584 cycles (29.2 µs), and a correction that leaves up to
that much inside the limit can then be marked late. The bound rests on the
window lying after the cyclic prefix, as the link chapter assumes. A window
that started inside the prefix could end up to 352 cycles (2.9 µs) earlier,
and a correction late by less than that would go unmarked.

The capture time comes from the deframer bus. On every frame start whose event
number differs from the last one, the window end is computed in ``est_clk``
(the sum above, modulo the frame) and sent to ``cor_clk``, where a 16-entry
table indexed by the low event bits keeps it.

Interface with the correction transmitter, all in ``cor_clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``tdd``
     - out
     - ``tdd_time_t``: locked, slot, symbol, cycle within the frame
   * - ``cor_stat.sent``, ``cor_stat.sent_event``
     - in
     - One cycle when the last bit of a fresh correction (not a repeat) has
       been launched, with its event number. At most one cycle in sixteen.
   * - ``cor_late``
     - out
     - One cycle, four cycles after ``sent``, when that correction is late
   * - ``cor_cfg``
     - out
     - Enable, repeat enable and repeat gap
   * - ``cor_stat``
     - in
     - ``sent`` and ``sent_event`` feed the late check. The fresh, repeat and
       drop counts and the known chains are shown in registers.

A correction whose event has no capture time in the table, or that leaves
before the counters have seen a radio frame pulse, is counted in
``COR_UNTIMED`` and not judged.

Protocol models
---------------

The table's commit protocol and the history's freeze handshake order accesses
to a memory shared by two clocks, so both are checked as Murphi models with
Rumur (``make ctl-model``, ``sim/ctl/table.m`` and ``sim/ctl/history.m``). Each
crossing is a level copied to the far side at any time, so a side may miss a
value that the other side has already replaced.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
   * - Table
     - 2 groups, 2 rows, 3 values
     - A group reads only the active bank, each row equals the last commit
       (or the one before while the group has not switched), one job reads
       one bank, the banks are equal after the copy
     - 142,884
   * - History
     - 2 chains, 2 slots, 2 values
     - The acknowledge belongs to the requested chain, the frozen ring and
       its pointer do not change while ctl reads
     - 1,344

Each model also runs with one planted fault and must fail. Without the
copy-back the table model fails with "row differs from the last commit", which
is the second commit restoring old rows. If ctl may request a new freeze before
it has seen the last release, the history model fails with "acknowledge belongs
to another chain", because est never saw the request drop. The smoke testbench
carries both cases (a second commit that must keep chain 5, and a history burst
across a chain boundary).

Writing the models settled three rules that the RTL follows: a group switches
only with no job and no request in flight, ctl starts the copy only on an
acknowledge of the bank it asked for, and ctl waits for the acknowledge to drop
before it freezes another chain. The models leave out resets, the SPI
refusals (a write is simply not possible outside the idle state) and the cycle
timing of the arbiter.

Health and interrupt
--------------------

``HEALTH`` shows the synchronized levels, and ``IRQ_STATUS`` latches every
condition and event. A level condition sets its bit for as long as it holds, so
clearing it while the condition persists has no lasting effect. ``irq_n`` is
driven low (``irq_drive`` high) while any bit of ``IRQ_STATUS`` is set whose
bit in ``IRQ_ENABLE`` is set. The top level drives ``irq_n`` as an open drain.

MDIO master
-----------

The master sends clause 22 frames with a 32-bit preamble. ``mdc`` is
``ctl_clk`` divided by 25 (2.46 MHz), low for 13 cycles and high for 12, and it
runs only during a transaction. The master changes ``mdio`` one cycle after
``mdc`` falls. Read data is taken through two synchronizer flops in the last
low cycle. A transaction takes 64 bit periods (26 µs). The budget at the
pins is in :doc:`io_timing`.

SPI timing budget
-----------------

SCK, CS and MOSI pass two-flop synchronizers, and MISO changes after the
synchronized rising edge of SCK. The budget at 10 MHz is in :doc:`io_timing`.

Unit types
----------

The ports take the units' own structs: ``link_cfg_t`` and ``link_stat_t``
from ``jc_link_pkg``, ``group_cfg_t`` and ``group_stat_t`` from
``jc_group_pkg``, ``est_cfg_t`` and ``est_stat_t`` from ``jc_est_pkg``, and the
output units' structs from ``jc_out_pkg``. The link configuration resets to
``LINK_CFG_DEFAULT`` of the link package. The estimator status holds the
``reacq`` and ``lag_move`` events, and both are counted.
