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
     - Reset
     - Users
   * - ``link_clk``
     - 150 MHz
     - ``link_clk_in`` through ``ECLKSYNCB`` and ``CLKDIVF`` (``DIV "2.0"``)
     - ``link_arst_n`` and the link unit's own restart
     - IDDRX2F gearing, lane training, word alignment, link FIFO write
   * - ``eclk`` (in ``jc_link_io``)
     - 300 MHz
     - ``link_clk_in`` through ``ECLKSYNCB`` on the bank 6 edge clock
     - none. The restart controller stops it through ``ECLKSYNCB`` ``STOP``
       in its SYNC step while the divider and gearing resets are released
       (receiver chapter)
     - ``IDDRX2F`` ``ECLK`` of every lane, ``CLKDIVF`` input
   * - ``est_clk``
     - 92.16 MHz
     - Reference PLL ``CLKOS``
     - ``est_rst_n``
     - Deframer, groups, estimators, collector, history write
   * - ``ctl_clk``
     - 61.44 MHz
     - Reference PLL ``CLKOS2``
     - ``ctl_rst_n``, and the ctl software reset for all but the SPI target
       and the global registers
     - SPI target, registers, health, MDIO
   * - ``cor_clk``
     - 122.88 MHz
     - Reference PLL ``CLKOP``
     - ``cor_rst_n``, through two leaves
     - Correction framer and output, TDD slot counters
   * - ``eth_clk``
     - 125 MHz
     - Ethernet PLL ``CLKOP``
     - ``eth_rst_n``, through two leaves
     - UDP streamer, MAC, RGMII data, reference loss flag
   * - ``eth_clk90``
     - 125 MHz, 2 ns after ``eth_clk``
     - Ethernet PLL ``CLKOS``
     - none, it clocks only the ``rgmii_txc`` output cell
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

The ``pintest`` test requires nextpnr to derive 122.9, 92.2 and 61.4 MHz for
``cor_clk``, ``est_clk`` and ``ctl_clk``, and 125.0 MHz for both Ethernet
clocks, from the ``FREQUENCY`` lines of the LPF and these settings, so every
CI run that passes shows them.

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
     - the ``ctl_rst_n`` sources
     - ``link_clk`` inside ``jc_link_rx``, which also holds the link domain in
       reset on the ``hold`` bit of its configuration and restarts it when
       the forwarded clock is lost
   * - ``xtal_rst_n`` (inside ``jc_clocks``)
     - ``board_reset_n`` low, Ethernet PLL unlocked
     - ``eth_clk``. It resets only the reference loss flag and its
       synchronizer

The software bits (``clocks_cfg_t``, one each for est, cor and eth) are
register levels in ``ctl_clk``. A set bit holds its domain in reset until it is
cleared. The link domain has no bit here, because ``jc_link_rx`` owns its
restart and the crossings to it. ``jc_clocks`` gives ``clocks_stat_t`` in
``ctl_clk``: both PLL locks, a flag that the reference PLL lost lock since the
board reset, and one bit per domain that is set while the control side of that
domain's crossings is in reset. The control unit takes only the loss flag from
it. It synchronizes the PLL locks (given as asynchronous levels
``ref_locked`` and ``eth_locked``) and its own leaves of the domain resets
itself, so the readiness it reports follows the reset that its end of each
crossing actually sees.

Reset tree
~~~~~~~~~~

The synchronized correction and Ethernet resets are not wired to their
flip-flops directly. Each drives one ``jc_reset_leaf`` per unit in
``jc_top``, the output unit at its pins and the control unit, and each leaf
drives only its own unit, whose port keeps the name of the domain reset
(``cor_rst_n``, ``eth_rst_n``). A leaf is one flop, asserted at once with its
input and released one clock cycle after it. Both leaves of a domain hang
from the same synchronizer at the same depth, so both units leave reset in
the same cycle, at the fourth clock edge after the asynchronous reset is
released. Each leaf's process carries ``keep``, because synthesis would
otherwise merge the equal flops into one.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Clock
     - Unit that it resets
   * - ``cor_tx_rst_n``
     - ``cor_clk``
     - Correction transmitter, correction side
   * - ``cor_ctl_rst_n``
     - ``cor_clk``
     - Control unit, correction side (TDD counters, configuration copy,
       state crossing, capture table)
   * - ``eth_udp_rst_n``
     - ``eth_clk``
     - UDP streamer, Ethernet side
   * - ``eth_ctl_rst_n``
     - ``eth_clk``
     - Control unit, Ethernet side (configuration and state crossings)

The correction root reaches only its two leaves, so nothing pulls a leaf
towards the flip-flops that it drives, and the correction leaves are kept at
their pins by a placement region (floorplan chapter). ``phy_reset_n`` takes
``eth_rst_n`` itself, ahead of the leaves, so the PHY is held from the
synchronizer's output, and the pad keeps the Ethernet root near the RGMII
pins.

``est_rst_n`` is one net from its synchronizer to every reset flip-flop of
the estimator domain, carried on a global line: the synchronizer's output,
inverted, drives a DCCA, and synthesis folds the second inversion into the
flip-flops' reset inputs and into the few LUTs that read the reset as data.
Built from fabric wires through one LUT, the net (8,473 reset inputs at
57b1da0) took a tenth of router1's search (``runs/place-57b1da0.md``). Its
release is timed like any ``est_clk`` path, from the synchronizer's last
flop through the buffer. The control unit takes the same reset as
``est_rst_level_n``, on fabric wires from the synchronizer's last flop,
because it also samples the reset as a status level in ``ctl_clk`` and the
crossing check allows no logic, the buffer's two inverters included, before a
first stage (``runs/place-868d687.md``). Both nets leave one flop, so the
control unit's estimator flip-flops leave reset at the same edge as the rest.
The shared RLS pipeline has no reset, and
``ctl_rst_n`` and ``link_arst_n`` have no leaves. Groups 0 to 6 rely on
leaving reset in the same cycle, because each starts its phase counter at a
fixed offset from group 0 and the shared pipeline takes their slots by that
offset, which the single net gives as long as its recovery time is met.

One leaf per estimator unit (28) was built at ce04dfa and taken out again.
On the placement of cde321c the single net had been four of the five worst
``est_clk`` unit pairs of the rough walk (``flow/place_paths.py``, up to
13.31 ns against 10.85 ns), and with the leaves none of the twelve worst
pairs was a reset path. But the two flip-flops of a slice share one reset
input, so flip-flops of different units could no longer share a slice, and
the static placer's legalised placement grew from 800,508 to 886,182 in
half-perimeter wire on the same seed. Routing of that netlist had not
finished after more than an hour on any of four seeds
(``runs/impl-release.md``). An earlier try with 23 copies (8737d4d) was taken
out for the same kind of cost (``runs/impl-route.md``).

The reference loss flag lives in ``eth_clk``, which keeps running while the
reference PLL is unlocked and ``ctl_clk`` is held in reset or stopped. It is
cleared only by the board reset or by loss of the Ethernet PLL.

Crossing resets
---------------

Each end of a handshake or of a synchronized status bus must reset together
with the other end. ``jc_clocks`` gives every pair of domains that has
crossings outside a single unit a reset on each side. The crossings between
ctl, link and est that ``jc_link_rx`` makes are reset inside that unit. Each is asserted when either domain's reset
source is asserted and released on its own side's clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Asserted while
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
includes the ctl sources. ``jc_afifo`` takes each side's own domain reset and
flushes both sides itself (next section), so a dual-clock FIFO needs no
crossing reset.

As built, no unit takes these outputs. ``jc_ctl`` makes its own reset pair
(``jc_reset_pair``, below) for each domain, because its pairs must also reset
on the control unit's software reset, and one more for the capture time
crossing between est and cor (control chapter, pair resets). It also releases ``ctl_rst_n`` in ``eth_clk`` for its
copy of the UDP settings, which keeps its value through an Ethernet reset.
The other crossings are ``jc_afifo`` instances, which flush both sides
themselves, and the settings crossing and drop counters inside ``jc_udp_tx``
and ``jc_cor_tx``, which reset each end with its own domain reset and follow
the last rule of the next section. The three ``ctl_`` resets drive the domain bits of
``clocks_stat``, which the control unit does not take, so synthesis removes
all seven.

Dual-clock FIFO flush
---------------------

Each side of ``jc_afifo`` has a flush chain of three flops in its own clock.
While the chain's output is low, that side's pointers, flag and pointer
synchronizer are held cleared, so the write side shows full and the read side
empty. The other side's reset and release clear only the first flop of the
chain, which is a synchronizer first stage. A side therefore enters and leaves
its flush at its own clock edges, and nothing that the other side's reset
clears reaches its logic between edges.

.. list-table::
   :header-rows: 1

   * - Flop
     - Cleared at once by
     - Set
   * - ``wr_first``, ``rd_first`` (first stage)
     - The other side's reset or a low ``release`` of the other side. The
       write side's own reset also clears ``wr_first``
     - From ``rd_release`` on the read side, and from ``wr_release`` with
       ``wr_peer_run`` on the write side
   * - ``wr_run``, ``rd_ok_n`` (chain output)
     - The read side's own reset clears ``rd_ok_n``. ``wr_run`` has no reset
     - Two cycles after the first stage
   * - ``wr_release``, ``rd_release``
     - The side's own reset
     - Once the side's chain is low and the other side's chain has been seen
       low through two flops
   * - ``wr_peer_run``, ``rd_peer_run``
     - The side's own reset, to 1
     - The other side's chain output through two flops

The read side takes its own reset at once, because its reader is in the same
reset. The write side takes even its own reset through its chain, so the
write address and enable of the storage change only at clock edges while the
read side may still be showing a word. Its port still shows full at once,
because ``wr_full`` includes the reset.

The order in which the sides leave their flush follows from the release flops:

- A side leaves its flush with its pointers at zero and its copy of the other
  side's pointer cleared.
- A side that was reset keeps its release low until its own chain is low and
  it has seen the other side's chain low after its reset. The other side
  therefore flushes after the pointers of the side that was reset have been
  cleared, and cannot leave its flush before that side lets it.
- The write side leaves its flush only after it has seen the read side out of
  its flush, so it accepts nothing until both sides run. The read side pops
  only words that it sees through the write pointer. Neither pointer moves
  from zero until both sides run, so neither side can see a pointer or a word
  from before the flush.

The read side needs one more margin. The write side's own reset can disturb a
push at the first write edge after it, and clears the write pointer two or
three write cycles later, while the read side still runs. The read side
therefore passes the write pointer through three flops (two synchronizer
stages and one register) before its empty flag, and the crossing check
requires the write side's reset to reach ``rd_first`` within one read period.
The read side's chain is then low by the fourth read edge after the reset.
That is the earliest edge at which a pointer change caused by the reset can
reach the empty flag, and ``rd_empty`` includes the chain. Until then the
reader can still take words that were written before the reset, whole. The write side needs no such margin, because everything that it
takes before its own flush is flushed with it.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - Own reset to full or empty
     - At once
   * - Other side's reset to full or empty
     - Four cycles of the side's own clock
   * - Later reset ends to the write side accepting
     - 10 write and 6 read cycles. 157 ns for the correction queue and the
       UDP queues (15 ``est_clk`` cycles), 132 ns for the link FIFO
   * - Push to the word shown on the read side
     - Four read cycles after the write edge

These bounds are by counting stages. A flush completes only while both clocks
run, so while the forwarded link clock is stopped the link FIFO's read side
stays flushed.

Under simulation ``jc_afifo`` checks the order itself. Each side must leave
its flush with both pointers at zero. Every push is tagged with the number of
write side flushes so far, or as made in the write side's own reset, and the
read side fails on any word whose tag differs from the count it took when it
last left its flush.

Reset pairs
-----------

A handshake between two domains is reset through ``jc_reset_pair``, which
gives each end a reset of its own built like a ``jc_afifo`` flush chain. Each
end takes its own domain's reset at once on all three flops of its chain, and
the other end's reset only into the first flop. An end that was reset keeps
its release low until it has seen the other end's chain low, and until then
holds the other end's first flop clear. Both ends have therefore been in reset
before either runs again, and the end that was not reset enters and leaves
its reset at its own clock edges.

.. list-table::
   :header-rows: 1

   * - Flop
     - Cleared at once by
     - Set
   * - ``a_first``, ``b_first`` (first stage)
     - The end's own reset, the other end's reset, or a low ``release`` of
       the other end
     - From the end's own ``release``
   * - ``a_second``, ``a_run`` and the ``b`` copies (``a_run`` is the reset
       output)
     - The end's own reset
     - One and two cycles after the first stage
   * - ``a_release``, ``b_release``
     - The end's own reset
     - Once the end's chain is low and the other end's chain has been seen low
       through two flops
   * - ``a_peer_run``, ``b_peer_run``
     - The end's own reset, to 1
     - The other end's chain output through two flops

The end that was not reset runs for two or three of its cycles after the
other end's reset, so a word that it may still take must not change under it.
``jc_hs_bus`` freezes its held bus while its source is in reset and reopens it
one cycle after the release, with ``src_busy`` high until then. The history's
freeze chain and its acknowledged pointer and fill have no reset, and the
table writes nothing while its ``ctl_clk`` side is in reset.

The testbench ``tb_reset_pair`` (test ``sim-reset-pair``) drives 4,000 own
resets of random width on either end, alone and overlapping, at 61.44 and
92.16 MHz. It checks that an end's own reset acts at once, that the other
end's reset reaches it within three of its edges and only at an edge, that
neither end runs again before both have been in reset, and that both run
within 400 ns of the last own reset ending. A ``jc_reset_cross`` in the
faster clock is checked the same way.

A single synchronizer that must follow another clock's reset is a
``jc_reset_cross``. Its own domain's reset clears every stage and the other
clock's reset only the first. It is used twice:

- The UDP sender's flush (``flush_sync``, three stages in ``eth_clk``). The
  framing stops two or three ``eth_clk`` edges after an est reset. The est
  side refills a slot only from a record or window that arrives after its
  reset, so no frame is sent from a slot that is being refilled.
- The receiving side of the link header crossings (``header_reset``, two
  stages in ``ctl_clk``). The est reset clears the source toggles, and the
  destination must be reset before the cleared toggle can show as a pulse.
  With two stages the destination reset falls at the latest at the
  ``ctl_clk`` edge at which the toggle first passes its two synchronizer
  flops, and clears the pulse before the next edge.

Crossings inside jc_clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
   * - Pin, PLL ``LOCK``, ``ctl_clk`` register bits
     - Every reset synchronizer
     - Reset sources
     - Asynchronous assertion, release through ``jc_reset_sync``
   * - Reference PLL ``LOCK``
     - ``eth_clk``
     - ``ref_locked``
     - ``jc_sync_bits``
   * - PLL ``LOCK`` and ``eth_clk``
     - ``ctl_clk``
     - ``ref_locked``, ``eth_locked``, ``ref_lost``
     - ``jc_sync_bits``, each a level that is read alone

Every reset source is a pin, a PLL output or a register, so the AND that
combines them has no logic hazard from a single input. A glitch can only come
from two sources changing at once, and it would then only assert a reset.

Crossings of the design
-----------------------

The table below lists every crossing between two clocks in the image. The
unit chapters give each one's signals, resets and bounds. Every crossing is
register to register. The crossing check (``flow/cdc_check.py``) reads a
routed run and fails when a crossing passes through logic, when its routed
delay with clock-to-output exceeds the shorter of the two clock periods, or
two periods of the read clock for a word of distributed RAM, or two periods
of the destination clock for a ``jc_hs_bus`` held bus (its handshake latency:
the edge that raises the request also loads the held bus, and the
destination takes the bus only after the request has passed two flops;
the check finds these flops by the source line of their process), when the spread
over one register bus exceeds the same bound, and when nextpnr times an
endpoint between two clocks that its walk has not found.

A reset path from a flop of one clock into a flop of another must end at a
synchronizer first stage, a flop whose output goes with no logic only into
flops of its own clock that no reset of the source clock reaches. Its routed
delay with clock-to-output must be below one period of the destination clock.
Each first stage is kept in a small block of tiles with the flops of the
other clock that reset it and the LUTs between them (floorplan chapter, reset
crossings), so the bound does not rest on the placement of a seed.
The check fails on any other such path unless it is one of the paths below,
whose destination logic is meant to be in that reset. The check finds a
listed synchronizer by the names of its cells, and the gearing reset by its
source flop.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Reset from
     - Reason
   * - ``est_sync``, ``cor_sync``, ``eth_sync`` in ``jc_clocks``
     - The software bits in ``ctl_clk``
     - They are the domain resets themselves
   * - ``link_reset`` in ``jc_link_core``
     - ``link_release`` from the restart controller in ``ctl_clk``
     - It is the link domain's reset
   * - ``eth_copy_sync`` in ``jc_ctl``
     - ``ctl_rst_n``
     - Every ``eth_clk`` flop is also in each ``ctl_rst_n`` reset, which has
       the same sources
   * - ``IDDRX2F`` gearing of every lane
     - ``iddr_rst`` from the restart controller in ``ctl_clk``
     - It is asserted only while ``link_release`` holds the link domain in
       reset, and released only while the edge clock is stopped (receiver
       chapter)

The reset rule also runs alone on the synthesized image, before packing
(``cdc_check.py --synthesized``, test ``reset-paths-top``). There it walks
each reset input back through logic to the clocked cells behind it, with no
delays, so it shows which flops a reset of another clock reaches but not how
late. It must find at least 18 first stages: two at each ``jc_afifo``, two at
each reset pair, the UDP flush and the header reset. On the netlist of 96d1e45
it finds those 18 and the 26 listed flops, and no other reset path between
clocks. On the routed seed 3 of 868d687 one path, from the control
synchronizer into the correction side of the control unit's correction pair,
was 8.195 ns against its bound of 8.138 ns. With the reset blocks, on the
routed seed 3 of 261e181 the check passes: 63 reset paths between clocks into
44 flops, 18 of them first stages, the worst into a first stage 5.290 ns
against 10.849 ns and that path 3.529 ns (``runs/place-a0822a7.md``). On
seed 4 the check fails on nine paths into first stages whose clear LUT reads
the estimator reset's global line, 8.307 to 8.761 ns against 6.666 to
8.138 ns. On seed 1 it passes; seed 2 was not routed to the end.

.. list-table::
   :header-rows: 1

   * - From, to
     - Crossing
     - Method
     - Chapter
   * - link, est
     - Link FIFO (pointers both ways, RAM word)
     - ``jc_afifo``
     - receiver
   * - ctl, link
     - Lane error limit
     - ``jc_hs_bus``, reloaded whenever free
     - receiver
   * - ctl, link
     - ``skew_range``
     - Gray code through ``jc_sync_bits``
     - receiver
   * - ctl, link
     - Link release, edge clock stop, gearing resets
     - Reset synchronizer, and registered levels at the input cells
     - receiver
   * - ctl, link
     - Lane delay controls (LOADN, DIRECTION, one MOVE per lane)
     - ``jc_sync_bits`` into ``link_clk``, whose flops drive the DELAYF cells
     - receiver
   * - link, ctl
     - Heartbeat, ``trained``, ``locked``, ``lane_fail``, and the slips
       sampled after ``trained``
     - ``jc_sync_bits``
     - receiver
   * - ctl, est
     - Link release
     - ``jc_sync_bits``
     - receiver
   * - est, ctl
     - Header passed and failed, est reset of the header crossings
     - ``jc_pulse_sync``, ``jc_reset_cross``
     - receiver
   * - ctl, est
     - Group and estimator configuration, table bank and ready, table data,
       history freeze request and chain
     - ``jc_hs_bus``, ``jc_sync_bits``, dual-clock EBR
     - control
   * - est, ctl
     - Event deltas and group state, table bank acknowledge, history
       acknowledge, pointer and fill, history records, est reset level
     - ``jc_hs_bus``, ``jc_sync_bits``, dual-clock EBR
     - control
   * - ctl, cor and cor, ctl
     - Correction configuration, and TDD state, counts, known chains and
       deltas back, cor reset level
     - ``jc_hs_bus``, ``jc_sync_bits``
     - control
   * - ctl, eth and eth, ctl
     - UDP configuration, and UDP counts and activity back, eth reset level
     - ``jc_hs_bus``, ``jc_sync_bits``
     - control
   * - est, cor
     - Capture time of each event
     - ``jc_hs_bus``
     - control
   * - est, cor
     - Correction queue (pointers both ways, RAM word), drop count
     - ``jc_afifo``, ``jc_count_sync``
     - correction transmitter
   * - est, eth
     - Estimate and raw descriptor queues, estimate and raw windows, three
       drop counts
     - ``jc_afifo``, dual-clock EBR, ``jc_count_sync``
     - UDP streamer
   * - eth, est
     - Stream enables and raw chain
     - ``jc_settings_bus``
     - UDP streamer
   * - PLL ``LOCK``, eth, ctl
     - PLL locks, reference loss flag
     - ``jc_sync_bits``
     - this chapter
   * - Pins, ctl
     - SCK, CS, MOSI, MDIO in, PHY interrupt
     - ``jc_sync_bits``
     - control
   * - Pin, cor
     - ``radio_frame``
     - ``jc_sync_bits``
     - control
   * - Any two domains
     - Reset paths into the first stage of each ``jc_afifo`` flush chain, of
       each end of a reset pair, of the UDP flush and of the header reset
     - Synchronizer first stage, within one destination period
     - this chapter
   * - ctl and est, cor, eth, link
     - Reset paths into the listed synchronizers above
     - Asynchronous assertion, release through ``jc_reset_sync``
     - this chapter, unit chapters

The two crossing modules keep their flags and enables on flip-flops:

- ``jc_afifo`` holds its storage in distributed RAM (an attribute keeps it
  there where the reader only registers the word) and shows the first word
  while it is not empty. Its full flag is set in its flush and computed from
  registered Gray pointers: the next write pointer against the synchronized
  read pointer with its two top bits inverted. It falls one cycle after the
  write side leaves its flush.
- ``jc_hs_bus`` loads its held bus while no request is raised, on a flip-flop
  that is a copy of the inverted request and stays low for one more cycle
  after a source reset (an assertion checks that it is never high under a
  request).
  The destination takes the bus only on a synchronized request with its
  acknowledge low, and a new request waits until the acknowledge has fallen
  back, so the bus taken is always the one held at the rise of the request,
  although the bus follows its source again while the acknowledge is still
  high.

Rules at the ports
------------------

- A dual-clock FIFO is flushed from both sides when either side resets. It
  reports full on the write side and empty on the read side at once in that
  side's own reset and within four cycles of the other side's reset, and
  accepts nothing until both sides have left their flush.
- A port with back-pressure accepts nothing while the logic behind it is in
  reset. ``jc_collect`` holds every ``rec_in_ready`` low while
  ``est_rst_n`` is low. Its grant is registered, so the first grant is raised
  at the first clock edge after release.
- A bus without back-pressure into a domain in reset loses what it carries,
  and the sink counts it where the specification of that unit says so.
- ``jc_hs_bus`` clears its destination to zero in reset, so the control unit
  must send a domain's configuration again after that domain's reset and
  refuse its registers until then. A request dropped by a source reset can
  still be taken in the first three destination cycles of it, with the whole
  word held at its rise.
- A crossing whose ends reset each alone never lets one end see a word that
  the other end's reset has half cleared. ``jc_settings_bus`` keeps its source
  word unchanged through the source's reset, waits after that reset until any
  transfer begun before it has ended, and starts no transfer while a flop
  cleared by the destination's reset reads 0 through two flops. A transfer
  whose request was raised before a source reset can still end in the first
  three destination cycles of it, with the whole word loaded before.
  ``jc_count_sync`` clears its destination count from a flop cleared by the
  source's reset, through two flops, before a half-cleared count can reach it.

Effect of each reset alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the domain
     - At the crossings
     - At the pins
   * - link (``hold`` bit or restart)
     - Lanes retrain and the word alignment is found again
     - Link FIFO flushed from both sides. The deframer ends a frame it was
       reading with ``done`` and ``ok`` low, as every started frame must end,
       and the group frees that half. The link registers stay accessible,
       because they are in ``ctl_clk``.
     - Link inputs ignored
   * - est
     - Groups, estimators, collector and history writer return to their
       reset state. Every half is free and the chains' RLS state is lost.
     - Link FIFO, correction FIFO and UDP input FIFOs flushed from both
       sides. Control handshakes to est reset at both ends and are refused
       until the configuration has been sent again. The UDP stream settings
       read 0 on the est side until the settings crossing delivers them
       again, and the drop counts read 0 on the Ethernet side.
     - Correction output keeps repeating the held table, which lives in
       ``cor_clk``. The UDP sender is flushed two or three ``eth_clk`` cycles
       after the est reset, so a frame on the line is cut and
       ``rgmii_tx_ctl`` is low until the reset ends.
   * - cor
     - Framer, held table state and TDD slot counters reset. The first
       ``radio_frame`` pulse after the reset aligns the counters and the
       second locks them.
     - Correction FIFO flushed from both sides, so corrections sent to it are
       dropped and counted. Control handshakes to cor reset at both ends.
     - ``cor_data`` low (idle). ``cor_clk_out`` keeps running, since its
       ``ODDRX1F`` has constant inputs and no reset.
   * - eth (software bit or Ethernet PLL unlocked)
     - MAC and packet buffers reset. ``udp_cfg`` keeps its values.
     - UDP input FIFOs flushed from both sides. Control handshakes to eth
       reset at both ends. The stream settings on the est side are kept, and
       the UDP settings crossing starts again 15 ``eth_clk`` cycles after the
       release.
     - ``phy_reset_n`` low, RGMII transmit idle
   * - ctl (board reset or reference PLL unlocked)
     - Every domain resets with it
     - Every crossing resets at both ends
     - ``spi_miso`` high impedance, ``irq_n`` released, ``phy_reset_n`` and
       ``mdc`` low, ``mdio`` released, ``cor_data``, ``rgmii_tx_ctl`` and
       ``rgmii_txd`` low. Both forwarded clocks keep running
   * - ctl software reset (``SOFT_RESET`` bit 2)
     - The control unit's logic resets, except the SPI target and the global
       registers. No other domain resets
     - The control unit's ends of its est, cor and eth crossings reset, so
       the table is cleared, the history emptied and every configuration
       sent again when the bit clears (control chapter)
     - ``phy_reset_n`` and ``mdc`` low and ``mdio`` released. ``spi_miso``
       and ``irq_n`` keep working. Corrections keep repeating, and no chain
       gets a fresh one until the table is written and committed again

Simulation models
-----------------

The testbenches use our own behavioural models of the clock and I/O cells in
``sim/ecp5``. They run in Verilator 5.046 with ``--timing`` and in Icarus, and
have the ports and parameters of the cells in the Yosys ECP5 library. They are
written from the documented behaviour of the cells, so cycle offsets inside a
cell (for example the gearing latency) are our choice and not the device's.

.. list-table::
   :header-rows: 1

   * - Cell
     - Behaviour
     - Not modelled
   * - ``EHXPLLL``
     - Measures the input period, runs each enabled output at the VCO period
       times its divider with the phase of ``CPHASE + FPHASE/8`` VCO periods
       relative to the feedback output, and keeps the feedback output aligned
       with ``CLKI``. Re-anchors once per common period, so the outputs follow
       a drifting input. ``LOCK`` rises after a settle time of stable input
       (plusarg ``ecp5_pll_lock_ns``, 10,000 ns by default, a model figure) and
       falls on a step above 2 % or a gap of four input periods. The outputs
       keep running while unlocked. Flags a VCO outside 400 to 800 MHz or a
       PFD outside 3.125 to 400 MHz.
     - Dynamic phase, standby, ``USERCLOCK`` feedback, jitter, duty cycle of
       odd dividers
   * - ``ECLKSYNCB``
     - ``STOP`` is sampled on the falling edge, so the clock stops and starts
       only in its low phase and never gives a short pulse.
     - Internal stop latency of the device
   * - ``CLKDIVF``
     - ``DIV "2.0"`` and ``"4.0"``. ``CDIVX`` rises on the first ``CLKI``
       rising edge after ``RST`` falls. A rising ``ALIGNWD`` holds the count
       for one ``CLKI`` cycle.
     - ``DIV "3.5"``
   * - ``IDDRX2F``
     - Samples ``D`` on both ``ECLK`` edges. At each ``SCLK`` rising edge the
       four samples taken before that instant become ``Q0`` (oldest) to
       ``Q3``.
     - ``ALIGNWD``, which the model reports as an error
   * - ``DELAYF``
     - ``USER_DEFINED`` mode, delay of the tap count times 25 ps (plusarg
       ``ecp5_delay_step_ps``). It is a transport delay in Icarus only. In
       Verilator the output takes, one delay after each change of ``A``, the
       value that ``A`` has at that time, so every pulse shorter than the
       delay is lost. At 600 Mb/s a lane delay above 66 taps of 25 ps (one
       unit interval) therefore loses every single-bit pulse on that lane,
       including the frame lane's start mark. ``LOADN`` low loads
       ``DEL_VALUE``. A
       ``MOVE`` rising edge adds a tap with ``DIRECTION`` low and removes one
       with it high, between 0 and 127. ``CFLAG`` is high at the limit in the
       current direction.
     - Other delay modes, process and temperature spread
   * - ``ODDRX1F``
     - ``D0`` and ``D1`` are taken at the ``SCLK`` rising edge. ``Q`` shows
       ``D0`` in the high half and ``D1`` in the low half.
     - Output delay

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``tb-clocks``
     - ``tb_jc_clocks`` runs ``jc_clocks`` with the PLL models. It checks all
       12 reset outputs at power-up, after lock, for each software bit alone,
       for the board reset, for loss of the crystal and of the reference, and
       that every synchronized reset rises only at an edge of its own clock.
   * - ``tb-collect``
     - ``jc_collect`` with eight wrapper models that follow the record path
       rules of the partition chapter: the poll order and grant rules, every
       record delivered exactly once two cycles after its take, order,
       the wait bounds of 8 and 32 cycles, the share with every stream
       busy, the no-window rule and two resets in mid-traffic
   * - ``tb-collect-bad``
     - ``tb-collect`` on 14 planted collector faults and 3 wrapper input
       faults, each reported by its own checks
   * - ``ecp5-ehxplll``
     - Both PLL settings in the model: periods, phase to the input, the
       90 degree copy, lock, a 246 ppm step of the input, loss and relock
   * - ``smoke-top``
     - Icarus runs ``jc_top`` with the primitive models and checks that no
       output is unknown after every domain has left reset, and that
       ``spi_miso`` floats while ``spi_cs_n`` is high
   * - ``tb_xcheck``
     - Icarus runs ``jc_top`` through the board reset, each software reset
       bit alone and a board reset in mid-run, and checks every output's
       level in each reset that holds it and in the first cycle after
       (verification plan)
   * - ``reset_leaves``
     - A check of every top-level case. At each edge of ``cor_clk`` and
       ``eth_clk`` every leaf of that domain must equal its root at this edge
       and at the one before, and 1 ps after the root falls every leaf must
       be low. It fails if a domain never leaves reset in the run.
       ``tb_plant`` feeds the transmitter's correction leaf from the control
       unit's (``leaf_late``), and ``tb_reset_cor`` must then fail it.
   * - ``ecp5-<cell>``
     - One testbench per model, run in Verilator and in Icarus
   * - ``ecp5-ports``
     - Every model has the ports and parameters of its library cell
   * - ``tb-top-bad``, ``smoke-top-bad``, ``ecp5-models-bad``
     - The testbenches fail on planted faults
