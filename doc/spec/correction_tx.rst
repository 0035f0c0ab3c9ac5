Correction transmitter
======================

``jc_cor_tx`` takes corrections from the record collector in ``est_clk``, queues
them into ``cor_clk`` and sends each one to the ASIC as a correction frame on
two LVDS pairs with a forwarded clock. It also keeps the last correction of
every chain and re-sends those corrections while it has nothing new to send.
The frame format is in the output formats chapter.

Design
------

The unit has three parts.

- A dual-clock queue (``jc_afifo``) of 64 corrections, written in ``est_clk``
  and read in ``cor_clk``. It is held in distributed RAM. The port has no
  back-pressure, so a correction that finds the queue full is dropped and
  counted.
- The framer in ``cor_clk``. It pops a correction, writes it into the held
  table and sends it at once as a fresh frame. When the queue is empty and
  repeats are enabled, it reads the next chain from the held table and sends it
  as a repeat frame (bit 73 set). Chains are taken in ascending order, and a
  chain that has never been corrected since the last ``cor_clk`` reset is
  skipped.
- Three ODDRX1F cells drive ``cor_clk_out`` and ``cor_data[1:0]``. The data
  cells take the same bit on both edges, so data changes on the rising edge of
  ``cor_clk``. The clock cell sends 0 in the first half of the cycle and 1 in
  the second, so the forwarded clock falls when data changes and rises in the
  middle of the bit.

The held table is one EBR with two rows per chain. Row ``{chain, 0}`` holds
the held flag, carrier bit, event number and gain, and row ``{chain, 1}``
holds phase and delay. A set of 32 flip-flops marks the chains that have a
correction; a chain is marked in the cycle after its correction is popped,
from the registered correction, so the queue's read data has no load but that
register. The table rows are selected in the two cycles after a fresh
correction is popped and written one cycle later, through a registered write
port. A repeat starts only from the idle state with no row write pending, so
the table's read and write never meet. The EBR
output is registered once more in the fabric, because the EBR without its
output register is too slow for the ``cor_clk`` period at the out-of-context
target.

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
   * - ``cor``
     - ``correction_t``
     - ``est_clk``
     - Correction from the record collector
   * - ``cor_valid``
     - 1
     - ``est_clk``
     - ``cor`` is valid, one correction a cycle at most, no back-pressure
   * - ``cor_clk``, ``cor_rst_n``
     - 1
     -
     - Correction clock (122.88 MHz) and its reset, active low
   * - ``cfg``
     - ``cor_cfg_t``
     - ``cor_clk``
     - Configuration, quasi-static
   * - ``stat``
     - ``cor_stat_t``
     - ``cor_clk``
     - Status
   * - ``cor_clk_out``
     - 1
     - ``cor_clk``
     - Forwarded clock, to an LVDS25 output at the top level
   * - ``cor_data[1:0]``
     - 2
     - ``cor_clk_out``
     - Frame lanes, to LVDS25 outputs at the top level

The parameter ``FABRIC_DDR`` replaces the ODDRX1F cells by fabric flip-flops.
It exists only for out-of-context timing, where nextpnr refuses an ODDRX1F
that does not drive a top-level pad, and must stay 0 in the image.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Default
     - Meaning
   * - ``enable``
     - 1
     - 1
     - Frames are sent. At 0 the framer still pops corrections into the held
       table but sends nothing, and the lanes stay low. A frame already
       started is finished.
   * - ``repeat_enable``
     - 1
     - 1
     - Held corrections are re-sent while the queue is empty.
   * - ``repeat_gap``
     - 16
     - 256
     - Idle ``cor_clk`` cycles on the lanes before a repeat frame when the
       queue stays empty. Values below 5 act as 5. A repeat starts only when
       both the gap and the scan for the next known chain are done, so the
       idle time before a repeat is the longer of ``repeat_gap`` and n + 4
       cycles, where n is the number of chains the scan passes after the
       last frame ends.

Status
------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``sent``
     - 1
     - One cycle when the last bit pair of a fresh frame is in the lane
       register. The pair reaches the pads one ``cor_clk`` cycle later.
       Pulses are at least 52 cycles apart.
   * - ``sent_chain``
     - 5
     - Chain of the last fresh frame, held until the next ``sent``
   * - ``sent_event``
     - 16
     - Event number of the last fresh frame, held until the next ``sent``
   * - ``known``
     - 32
     - Chains that have a held correction and take part in repeats
   * - ``fresh_count``
     - 16
     - Fresh frames sent, wraps
   * - ``repeat_count``
     - 16
     - Repeat frames sent, wraps
   * - ``drop_count``
     - 16
     - Corrections refused by a full or closed queue, wraps. It is counted in
       ``est_clk`` and read in ``cor_clk`` through a Gray-coded crossing, so it
       belongs to the ``est_clk`` domain for resets.

The control unit moves the counters into ``ctl_clk`` with a ``jc_hs_bus``
snapshot, since they change faster than ``jc_pulse_sync`` allows.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - From, to
     - Kind
     - Bound on the routed delay
   * - ``queue.wr_gray`` to ``queue.sync_wr``
     - ``est_clk``, ``cor_clk``
     - Gray pointer, 7 bits
     - 8.14 ns, and the spread between bits
   * - ``queue.rd_gray`` to ``queue.sync_rd``
     - ``cor_clk``, ``est_clk``
     - Gray pointer, 7 bits
     - 8.14 ns, and the spread between bits
   * - ``queue.mem`` to the framer
     - ``est_clk``, ``cor_clk``
     - Distributed RAM written in ``est_clk``, read after the pointer has
       crossed
     - Two ``cor_clk`` periods (16.3 ns)
   * - ``drops.count_gray`` to ``drops.sync``
     - ``est_clk``, ``cor_clk``
     - Gray counter, 16 bits
     - 8.14 ns, and the spread between bits
   * - ``queue.wr_live`` to ``queue.sync_wr_run``, ``queue.rd_live`` to
       ``queue.sync_rd_run``
     - both ways
     - Flush levels, two-flop synchronizers
     - 8.14 ns
   * - ``est_rst_n`` and ``queue.wr_release`` to ``queue.rd_first``,
       ``cor_rst_n`` and ``queue.rd_release`` to ``queue.wr_first``
     - both ways
     - Reset of a synchronizer first stage
     - One period of the destination clock (8.14 ns into ``cor_clk``,
       10.85 ns into ``est_clk``)

The routed delays of the out-of-context runs are in ``runs/out-ooc.md``.

Resources
---------

The unit uses one EBR (the held table) and 72 distributed-RAM cells (the
queue). The out-of-context runs at 88cc6a9 give 1,298 LUT sites and 542
flip-flops, and ``cor_clk`` closes at 171.5 MHz or more on four seeds against
the 163 MHz target (``runs/out-ooc.md``). The queue's distributed RAM and read mux are most
of the logic.

Late corrections
----------------

The TDD slot counters are in the control unit, in ``cor_clk``, so we give the
control unit the time at which each fresh correction leaves rather than take a
late flag from it. ``sent`` with ``sent_chain`` and ``sent_event`` marks that
time. The control unit decides lateness by comparing it with the earliest
window end that the event's capture slot and symbol allow, plus one slot
(0.5 ms), as the control chapter derives. To do so it needs the capture slot
and symbol of each event number, which the frame header carries on the
deframer bus. Repeat frames are never late, since they carry no new
correction, and raise no ``sent``.

We chose this direction for two reasons. The correction frame has no late bit,
so a late flag would only feed a counter that the control unit keeps anyway.
And the framer would otherwise have to wait for a per-correction answer before
it could count, which ties the two units' pipelines together for no gain.

Timing
------

A frame is 48 ``cor_clk`` cycles. Fresh frames in a row are separated by
exactly four idle cycles, so a frame slot is 52 cycles (423 ns) and the 32
corrections of an event leave within 1,664 cycles (13.5 µs) of the first one,
as the output formats chapter gives.

When the lanes are idle, the first rising edge of the forwarded clock inside
the new frame comes 58.4 ns after the ``est_clk`` edge that takes the
correction (``sim-out-cor``, one clock phase). That covers one ``est_clk``
cycle, the two-flop pointer synchronizer, the empty flag, two framer cycles and
the output cell. When a frame is already on the lanes, the correction waits
for it to end. The longest wait is for a correction that arrives just after a
repeat has been chosen. Counting the framer's states, its first bit pair then
comes 54 cycles (0.44 µs) later than on idle lanes. This figure is derived,
not measured.

Order rules
-----------

- A fresh correction is always sent before any repeat. The choice is made at
  the end of each gap, so a correction that arrives while a repeat frame is
  being read or sent goes out right after that frame.
- A repeat frame is never cut. If a new correction for the same chain arrives
  while that chain's repeat is on the lanes, the repeat finishes with the old
  values. The held table takes the new values when the new correction is
  popped, which is after the repeat. Every later repeat carries the new values.
- Two corrections for one chain in the queue are both sent, in order, and the
  held table keeps the later one.
- Corrections leave in the order they were taken. Repeats go round the known
  chains in ascending order and resume after the last chain repeated. The scan
  for the next known chain moves one chain a cycle while the lanes are idle.
- With ``enable`` at 0, corrections still reach the held table, so repeats
  after ``enable`` returns carry the latest values.
- A change of ``cfg`` never alters a frame in flight. A new ``repeat_gap``
  also applies to a gap in progress, which then ends at the new length or,
  if it is already that long, after five more idle cycles.

Resets
------

Each domain's reset alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``est_clk`` alone
     - The queue is flushed from both sides, and the corrections in it are lost
       without being counted. The framer can still take a correction queued
       before the reset in the first four ``cor_clk`` cycles of it, whole.
       ``drop_count`` restarts at 0. The queue takes nothing during the reset
       and until both of its sides have left their flush, at most 15
       ``est_clk`` cycles after the reset ends (clocks chapter). A correction
       offered in that time is dropped and counted. The framer finishes its
       frame, and repeats go on from the held table.
   * - ``cor_clk`` alone
     - The framer stops at once and the lanes are low from the next cycle, so
       a frame in flight is cut and fails its CRC at the ASIC. ``known`` is
       cleared, so nothing is repeated until a chain is corrected again. The
       queue is flushed from both sides. It takes nothing from the fourth
       ``est_clk`` cycle of the reset until at most 15 ``est_clk`` cycles after
       it ends, and corrections offered then are dropped and counted. A
       correction taken in the first cycles of the reset is lost without being
       counted. The forwarded clock keeps running
       through the reset, because the output cells are not reset.
       ``fresh_count`` and ``repeat_count`` restart at 0.

External timing
---------------

Data and clock leave through identical ODDRX1F cells on the same right-side
bank, clocked by ``cor_clk``, with the clock rising half a bit after the data
changes. The budget at the ASIC pins is in :doc:`io_timing`.

Verification
------------

The smoke testbench ``sim/out/tb_cor_tx.sv`` decodes the pads and checks the
sync word, CRC, fields and order of every fresh frame, every repeat against a
model of the held table, the idle gaps (at least 4 before a fresh frame and
``repeat_gap`` before a repeat, each met exactly by some frame), data changing
only at a falling edge of the forwarded clock, ``sent`` against each fresh
frame, and ``drop_count`` against the refused offers. It runs spaced
corrections, a burst of 100, repeats off, sending off, an ``est_clk`` reset
in a burst and a ``cor_clk`` reset in a frame, each followed by an offer in
the first cycle after the reset, and checks that nothing repeats while no
chain is known. It then
raises ``enable`` six times in the cycle after ``WRITE_SECOND``, with the
correction just taken for the chain that is next to repeat. The repeat is
then due while the second row write is still pending, so its read must
start no earlier than three cycles after ``WRITE_SECOND``, and the frame must
carry the new values. The testbench counts the cycles in which a repeat is
due with a row write pending and fails if the chain up for repeat owned
none of them. Its last run (``sim-out-cor``) decoded 132 fresh and 833
repeat frames with no error, with 34 of 192 offers refused and 12 queued
corrections lost to the resets, and held the repeat back six times.

Five more tests cover this unit. ``sim-out-afifo`` stresses the dual-clock
queue at the depths used here, with each reset alone in traffic and each
side's reset asserted at eight phases of the other side's clock, where the
other side's outputs must change only at its own clock edges.
``sim-out-afifo-plant`` shows each check of that testbench failing once.
``sim-out-count-sync`` tests the ``drop_count`` crossing (UDP streamer
chapter).
``x-out`` runs both out units in Icarus with four-state values and checks that
no output or status bit is unknown after reset. ``planted-out`` plants the
faults listed in ``sim/out/planted.txt`` into copies of the RTL and requires
the testbench to fail on each.
