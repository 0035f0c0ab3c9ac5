UDP streamer
============

``jc_udp_tx`` sends two UDP streams to the O&M processor over RGMII at
1000 Mb/s. The estimate stream carries every estimate record. The raw stream
carries every good window of one chain chosen by register. Packets are formed
in ``est_clk``, buffered in dual-clock block RAM and framed in ``eth_clk``. The
formats are in the output formats chapter. The unit only transmits; the
receive pins are placed and unused, and the MDIO master is in the control unit.

Design
------

In ``est_clk``:

- The estimate packer takes records into a 16-record input queue in
  distributed RAM. It drains one record every four cycles into the current
  packet slot. There are four slots of 32 records in two EBRs (512 words of 64
  bits, a record in three words).
- The raw copy takes the deframer rows of the chosen chain into one of two
  window slots in three EBRs (512 words of 96 bits, one row of two pairs a
  word).
- A finished packet is announced to ``eth_clk`` by a descriptor in a
  dual-clock queue (``jc_afifo``), four deep for estimates and two deep for raw
  windows. A descriptor holds the slot, the record count or window header, and
  the packet counter. A slot is free again when the sender pops its
  descriptor, so the queue's full flag is the buffer-full test.
- The stream enables and the raw chain cross from ``eth_clk`` through
  ``jc_settings_bus``, a four-phase handshake that reloads continuously and
  whose ends are reset each by its own domain (Settings crossing, below).

In ``eth_clk``:

- The sender takes one packet at a time and produces one byte a cycle:
  preamble and SFD, the Ethernet, IPv4 and UDP headers, the DROP word, the
  window header for raw packets, the data from the slot and the FCS. It then
  keeps the line idle for the gap. The header fields are registers set at the
  packet choice, except the IPv4 checksum, which is final by preamble byte 4.
  The whole header (58 bytes) is loaded into a shift register in the last
  preamble cycle and leaves it a byte a cycle, so no byte select lies on an
  ``eth_clk`` path.
- Six ODDRX1F cells drive the RGMII pads. ``rgmii_txd`` and ``rgmii_tx_ctl``
  are clocked by ``eth_clk``, with the low nibble in the first half of the
  cycle. ``rgmii_txc`` is clocked by ``eth_clk90`` with 1 in the first half,
  so it rises 2 ns after each data change.

The unit uses 5 EBRs and 76 distributed-RAM cells. The out-of-context runs
at 88cc6a9 give 2,339 LUT sites and 1,260 flip-flops, and ``eth_clk`` closes
at 169.2 MHz or more on four seeds against the 166 MHz target
(``runs/out-ooc.md``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Function
   * - ``est_clk``, ``est_rst_n``
     - 1
     -
     - Estimator clock and its reset, active low
   * - ``dfr``
     - ``dfr_bus_t``
     - ``est_clk``
     - Deframer output, no back-pressure
   * - ``rec``, ``rec_valid``
     - ``est_rec_t``, 1
     - ``est_clk``
     - Estimate record from the record collector, no back-pressure
   * - ``eth_clk``, ``eth_rst_n``
     - 1
     -
     - Ethernet clock (125 MHz) and its reset, active low
   * - ``eth_clk90``
     - 1
     -
     - ``eth_clk`` delayed by 90 degrees, from the same PLL
   * - ``cfg``
     - ``udp_cfg_t``
     - ``eth_clk``
     - Configuration, quasi-static
   * - ``stat``
     - ``udp_stat_t``
     - ``eth_clk``
     - Status
   * - ``rgmii_txc``
     - 1
     - ``eth_clk90``
     - RGMII transmit clock, to a top-level pad
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - 1, 4
     - ``rgmii_txc``, both edges
     - RGMII TX_CTL and TXD, to top-level pads

The parameter ``FLUSH_CYCLES`` (default 9,216, which is 100 µs of
``est_clk``) sets the estimate packet time-out. The parameter ``FABRIC_DDR``
replaces the ODDRX1F cells by fabric flip-flops for out-of-context timing only
and must stay 0 in the image.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Default
     - Meaning
   * - ``est_enable``
     - 1
     - 0
     - Records are taken and estimate packets formed
   * - ``raw_enable``
     - 1
     - 0
     - Windows of ``raw_chain`` are copied and raw packets formed
   * - ``raw_chain``
     - 5
     - 0
     - Chain of the raw stream
   * - ``src_mac``
     - 48
     - ``02:00:00:00:00:01``
     - Source MAC address
   * - ``dst_mac``
     - 48
     - ``ff:ff:ff:ff:ff:ff``
     - Destination MAC address
   * - ``src_ip``
     - 32
     - 192.168.1.10
     - Source IPv4 address
   * - ``dst_ip``
     - 32
     - 192.168.1.1
     - Destination IPv4 address
   * - ``src_port``
     - 16
     - 49152
     - UDP source port of both streams
   * - ``est_port``
     - 16
     - 49153
     - UDP destination port of the estimate stream
   * - ``raw_port``
     - 16
     - 49154
     - UDP destination port of the raw stream

The defaults are ``UDP_CFG_DEFAULT`` in ``jc_out_pkg``. Both streams are off
after reset, so nothing is sent until the board controller has set the
addresses.

Status
------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Domain for resets
     - Meaning
   * - ``active``
     - 1
     - ``eth_clk``
     - A frame or its gap is on the line
   * - ``est_sent``
     - 16
     - ``eth_clk``
     - Estimate packets sent, wraps
   * - ``raw_sent``
     - 16
     - ``eth_clk``
     - Raw packets sent, wraps
   * - ``est_dropped``
     - 16
     - ``est_clk``
     - Estimate packets dropped because no slot was free, wraps
   * - ``raw_dropped``
     - 16
     - ``est_clk``
     - Raw windows dropped because no slot was free, wraps. Each is four
       packets.
   * - ``rec_dropped``
     - 16
     - ``est_clk``
     - Records lost because the input queue was full, wraps

The last three are counted in ``est_clk`` and read in ``eth_clk`` through
Gray-coded crossings. The control unit takes all counters into ``ctl_clk``
with a ``jc_hs_bus`` snapshot.

Packet formation
----------------

Estimate packets:

- A packet opens when its first record leaves the input queue. It closes when
  it holds 32 records, or 9,216 ``est_clk`` cycles (100 µs) after it opened,
  whichever is first. The packet counter is given at the close.
- If no slot is free when the packet opens, the packet is still formed. Its
  records are taken from the input queue and discarded, its counter value is
  used, and ``est_dropped`` counts it at the close. The host then sees a gap of
  one per dropped packet.
- A record that finds the input queue full is lost and counted in
  ``rec_dropped``. The queue holds 16 records and drains one every four
  cycles, so from empty it takes 20 records offered on consecutive cycles and
  refuses the 21st.
- Records offered while ``est_enable`` is 0 are ignored and not counted.

Raw packets:

- A window is copied from ``start`` to ``done`` of a deframer frame whose
  header chain equals ``raw_chain`` while ``raw_enable`` is 1. The slot is
  taken at ``start``.
- At ``done`` with ``ok`` at 1 the window is formed. It uses four counter
  values, one per part, and is released to the sender. If no slot was free at
  ``start``, the window is dropped at ``done``, its four counter values are
  used and ``raw_dropped`` counts it.
- At ``done`` with ``ok`` at 0 the copy is discarded, the slot is reused and
  no counter value is used, since no packet was formed.

Frames
------

.. list-table::
   :header-rows: 1

   * - Bytes on the line
     - Estimate packet, n records
     - Raw packet
   * - Preamble and SFD
     - 8
     - 8
   * - Ethernet header
     - 14
     - 14
   * - IPv4 header
     - 20
     - 20
   * - UDP header
     - 8
     - 8
   * - DROP word
     - 4
     - 4
   * - Window header
     - 0
     - 12
   * - Data
     - 24n
     - 768
   * - FCS
     - 4
     - 4
   * - IPv4 total length
     - 32 + 24n
     - 812
   * - Gap after the frame
     - 13
     - 13

The frame needs no padding, since even a one-record packet carries 56 bytes
of IPv4 datagram. The gap is 13 idle byte times. TX_ER is never asserted.

A full estimate packet takes 839 byte times (6.7 µs) and a raw packet 851
(6.8 µs). At 4,800 events a second the raw stream is 19,200 packets a second,
131 Mb/s on the line for 118 Mb/s of samples. The estimate stream is 153,600
records a second (29.5 Mb/s). A packet closes at 32 records or after 100 µs,
so there are at most 4,800 full and 10,000 timed-out packets a second, and
with 71 bytes of overhead each the stream needs at most 38 Mb/s of line time.
The line is therefore less than a fifth busy.

Buffer depth follows from the same figures. A raw window is sent within
27.2 µs, or within 54 µs when estimate packets alternate with it. Windows of
one chain are at least 150 µs apart, so two slots hold the one being sent and
the next. Four estimate slots cover 128 records, four events' worth, while the
sender is busy with a raw window.

Order rules
-----------

- The sender alternates between the streams at packet boundaries when both
  have packets waiting. A raw window's four parts therefore may have estimate
  packets between them. Within a stream, packets leave in counter order.
- A raw window that arrives while the previous one is being sent goes into the
  other slot and waits. A window whose ``start`` finds both slots taken is
  dropped, even if a slot frees before its ``done``.
- A ``start`` in the same cycle as the ``done`` of a copied window cannot know
  whether that window took the last slot, and is dropped. The link format
  keeps at least nine words between frames, so this does not occur with a
  working deframer.
- A record that arrives in the cycle its packet times out goes into the next
  packet.
- The address fields of ``cfg`` are taken between frames, so a frame never
  mixes two settings. ``est_enable``, ``raw_enable`` and ``raw_chain`` reach
  ``est_clk`` within about four cycles of each clock. A change of ``raw_chain``
  applies from the next ``start``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``est_clk`` alone
     - The packer, the raw copy and both packet counters are cleared, so
       both streams restart at counter 0. The descriptor queues are flushed
       from both sides. The sender cuts the frame on the line two or three
       ``eth_clk`` cycles after the reset starts, because its slot may be
       refilled once the reset ends. The PHY then ends
       the frame early and the host discards it on its FCS. The stream enables
       read as 0 from the reset until the settings handshake completes after
       it, so records and frames offered in that time are ignored and not
       counted. The ``eth_clk`` end starts no settings transfer while
       ``est_clk`` is in reset. ``est_dropped``, ``raw_dropped`` and
       ``rec_dropped`` read 0 from at most four ``eth_clk`` cycles after the
       reset starts, and count from 0 again after it.
   * - ``eth_clk`` alone
     - The sender stops at once and cuts the frame on the line. The descriptor
       queues are flushed from both sides, so every buffered packet is lost and
       its counter value shows as a gap. The ``est_clk`` side goes on forming
       packets. A packet that closes while ``eth_clk`` is in reset, or before
       the queue has left its flush, at most 15 ``est_clk`` cycles after the
       reset ends, finds its queue closed and is dropped and counted. One
       that closes in the first four ``est_clk`` cycles of the reset may be
       taken and is then lost without being counted. The ``est_clk`` side
       keeps its stream settings through the reset and after it, since
       ``udp_cfg`` keeps its values too (control chapter). A settings transfer whose request was raised before
       the reset may still be taken in the first three ``est_clk`` cycles of
       it, and it then carries the whole word loaded before the reset. After
       the release the ``eth_clk`` end waits 15 cycles before it loads the
       crossing again. ``est_sent`` and ``raw_sent`` restart at 0, and the drop
       counts show the ``est_clk`` totals again after the release.

``rgmii_txc`` keeps running through both resets. ``rgmii_tx_ctl`` is low from
the cycle after an ``eth_clk`` reset starts, and from at most four ``eth_clk``
cycles after an ``est_clk`` reset starts.

Settings crossing
-----------------

``jc_settings_bus`` moves ``est_enable``, ``raw_enable`` and ``raw_chain`` with
a four-phase request and acknowledge. The ``eth_clk`` end loads ``hold`` and
raises the request in the same cycle, only while the request and the
synchronized acknowledge are both low. The ``est_clk`` end takes ``hold`` in
the cycle after it sees the request and raises the acknowledge. A word is
therefore taken only while it is stable, and always whole.

Each end is reset by its own domain alone, and the crossing keeps that rule
through a reset of either end:

- ``hold`` has no reset. A reset of ``eth_clk`` drops the request at once and
  leaves ``hold`` as it was, so a word that the ``est_clk`` end takes while
  the request's fall is still in its synchronizer is the last word loaded
  before the reset.
- The ``est_clk`` end sees the request low within two ``est_clk`` cycles plus
  the routed bound of 8.0 ns, takes at most one word in that time and drops
  its acknowledge a cycle later. It is idle with the acknowledge low at most
  4 × 10.85 + 8.0 = 51.4 ns after the reset starts.
- ``eth_rst_n`` is low for at least two ``eth_clk`` periods (16 ns), and the
  ``eth_clk`` end then waits 15 cycles (120 ns) before its first load while
  its acknowledge synchronizer runs. ``hold`` therefore never changes while
  the ``est_clk`` end may sample it, and no acknowledge from before the reset
  completes a new transfer.
- A flop that the ``est_clk`` reset clears (``dst_live``) reaches the
  ``eth_clk`` end through two flops, and that end loads only while it reads 1.
  A reset of ``est_clk`` clears the acknowledge and the destination's request
  synchronizer, so a request raised before it is taken again after the
  release, from a ``hold`` that has not changed.

The drop counters follow the same rule. ``jc_count_sync`` turns the
synchronized Gray count into binary in two registered steps (parities of
groups of four bits, then each bit from its group and the groups above it),
because the one-step form became a ripple through all 16 bits, the worst
path of both output clocks in the placed image at cde321c. A flop cleared by
the ``est_clk`` reset (``src_live``) reaches the ``eth_clk`` side through two
flops and gates ``dst_count`` one cycle later (``src_up_q``). The reset
clears the Gray count in several bits at once, and a sample can catch that
half done, but each sample is gated by ``src_live`` as synchronized one cycle
after the sample itself, so ``dst_count`` shows the old count and then 0,
never a mixed value. This holds while the routed delay of ``src_live`` is within one
``eth_clk`` period of that of the Gray bits, which the 8.0 ns bound on both
gives.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - From, to
     - Kind
     - Bound on the routed delay
   * - ``est_queue`` and ``raw_queue`` write pointers
     - ``est_clk``, ``eth_clk``
     - Gray pointers, 3 and 2 bits
     - 8.0 ns, and the spread between bits
   * - ``est_queue`` and ``raw_queue`` read pointers
     - ``eth_clk``, ``est_clk``
     - Gray pointers, 3 and 2 bits
     - 8.0 ns, and the spread between bits
   * - Descriptor queue memories to the sender
     - ``est_clk``, ``eth_clk``
     - Distributed RAM read after the pointer has crossed
     - Two ``eth_clk`` periods (16.0 ns)
   * - ``est_ram`` and ``raw_ram``
     - ``est_clk``, ``eth_clk``
     - EBR with independent port clocks. A slot is read only after its
       descriptor has crossed, and written only after its descriptor has been
       popped.
     - None in the fabric
   * - ``settings.hold`` to ``settings.dst_data``
     - ``eth_clk``, ``est_clk``
     - ``jc_settings_bus``, 7 bits
     - Two ``est_clk`` periods (21.7 ns)
   * - ``settings`` request, acknowledge and ``dst_live``
     - both ways
     - Two-flop synchronizers
     - 8.0 ns
   * - ``rec_drops``, ``est_drops``, ``raw_drops``
     - ``est_clk``, ``eth_clk``
     - Gray counters, 16 bits
     - 8.0 ns, and the spread between bits
   * - ``src_live`` of each drop counter
     - ``est_clk``, ``eth_clk``
     - Two-flop synchronizer
     - 8.0 ns
   * - ``est_rst_n`` and ``eth_rst_n`` to the first stages of both queues'
       flush chains, and each queue's release
     - both ways
     - Reset of a synchronizer first stage
     - One period of the destination clock (8.0 ns into ``eth_clk``,
       10.85 ns into ``est_clk``)
   * - Each queue's flush levels (``wr_live``, ``rd_live``)
     - both ways
     - Two-flop synchronizers
     - 8.0 ns
   * - ``est_rst_n`` to the first stage of ``flush_sync``
     - est to eth
     - Reset of a synchronizer first stage (``jc_reset_cross``)
     - One period of ``eth_clk`` (8.0 ns)

External timing
---------------

The RGMII transmit path uses no delay in the PHY (its TXC delay must be off).
Data and TX_CTL change on both edges of ``eth_clk`` and TXC is shifted by
90 degrees by the PLL. The budget at the PHY pins is in :doc:`io_timing`.

Verification
------------

The smoke testbench ``sim/out/tb_udp_tx.sv`` decodes the RGMII pads and checks
the preamble, FCS, every Ethernet, IPv4 and UDP field, the IPv4 checksum, the
DROP word, every record and every raw pair against what was offered, the
counters of both streams, the gap and TX_CTL on both edges. Its cases are three
events with a bad frame of the chosen chain, the 100 µs time-out, six windows
of the chosen chain back to back, a record burst past the input queue and the
slots, an ``eth_clk`` reset in a frame and an ``est_clk`` reset in a frame with
an offer in the first cycle after it. Its last run (``sim-out-udp``) passed
with 38 good and 2 cut frames (one per reset), 364 records, 24 raw packets,
a time-out after 100.07 µs, 433 of the burst's records refused and 8 estimate
packets dropped, and a smallest gap of 13 bytes. In the record burst the input
queue took exactly 20 records before its first refusal.

It also changes the addresses and ports in the preamble of a frame and checks
that the frame carries the old settings and the next frame the new ones, and
it checks at every packet choice where both streams wait that the sender
changes stream (two such choices in the last run). It does not check a packet
closing in the first ``est_clk`` cycles after an ``eth_clk`` reset, which the
tests of record must cover.

Its last part resets the two ends of the settings crossing 48 times, 36 times
``eth_clk`` and 12 times ``est_clk``, after the raw chain has changed. Each
reset starts 1.25 ns later after the crossing's request rises than the one
before, so the resets fall in every ``est_clk`` phase of a transfer. Every
value on the ``est_clk`` side must be one the ``eth_clk`` side offered, or 0
while ``est_clk`` itself is in reset, and the new settings must be there 1 µs
after each release. At 2b11173 (``sim-out-udp``) 6 of the ``eth_clk`` resets
met a request that the ``est_clk`` end was about to take, and no wrong value
was seen. ``planted-out`` clears ``hold`` in reset, as the handshake did
before, and the sweep catches it.

``x-out`` runs the unit in Icarus with four-state values and checks that no
output or status bit is unknown after reset, and ``planted-out`` plants faults
into copies of the RTL and requires the testbenches to fail on each.

``sim-out-count-sync`` tests ``jc_count_sync`` alone, first with the source at
92.16 MHz and the destination at 125 MHz and then with the two swapped. Each
half period of either clock moves by up to 20 ps. Events come at random rates,
and resets of either side start at random points of the cycle and last from
two source cycles to 300, each source reset followed by an event in its first
cycle. The checks are:

- every value read must be one that the source count held in the last six
  destination cycles, and never one older than the value read before it, so
  the count is monotonic between source resets and a reset shows as the old
  count and then 0;
- the count reads 0 from four destination cycles after a source reset starts;
- the count equals the source count once the source has been still for seven
  destination cycles;
- in a stretch with an event on every source cycle and the source the slower
  clock, each of the 65,536 counts passes through the conversion and must be
  read.

Simulation has no skew, so at each source reset the testbench writes a random
mix of old and cleared Gray bits into the first synchronizer flop, and in
three resets of four it holds ``src_live`` back there by one cycle, the most
the routed bounds allow. The four-cycle check then allows a fifth cycle. Three
planted copies of the counter must fail the run: one group parity term dropped
from the conversion (``parity``), the gate taken a cycle early through an extra
flop (``live_early``), and the gate taken from ``src_up`` instead of
``src_up_q`` (``live_late``). The record is in ``runs/count-sync.md``.

A mixed sample is written only where the source reset holds ``src_live`` low
for two destination periods, because the gate cannot see a shorter reset. With
``+skew_all`` the mixed sample is written at every reset, and a reset of two
125 MHz source cycles into the 92.16 MHz destination then lets a mixed value
through. The counter therefore needs its source reset to last two destination
periods plus the routed skew. Every drop counter's source is reset by
``est_rst_n``, which is low for at least three ``est_clk`` cycles (32.6 ns),
so the condition holds in ``jc_top``.
