Link receiver
=============

``jc_link_rx`` turns the ten data lanes and the frame lane of the link into
checked window frames on the ``dfr`` bus. It works in three clock domains:

- ``link_clk`` (150 MHz) is divided from the forwarded clock. It runs the
  4:1 gearing, lane training, word alignment and the write side of the link
  FIFO.
- ``est_clk`` (92.16 MHz) runs the read side of the FIFO and the deframer.
- ``ctl_clk`` (61.44 MHz) runs the restart controller. It watches the
  forwarded clock, loads the lane delays and owns the reset and stop inputs
  of the edge clock cells, because ``link_clk`` itself can stop.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``jc_link_io``
     - pads
     - ECLKSYNCB, CLKDIVF, one DELAYF and one IDDRX2F per lane
   * - ``jc_link_train``
     - link
     - Bit history, lane windows, training
   * - ``jc_link_writer``
     - link
     - Frame words into the FIFO in pairs, lane monitor, frame lock
   * - ``jc_afifo``
     - link to est
     - Link FIFO, 16 entries of 82 bits in distributed RAM
   * - ``jc_link_deframer``
     - est
     - Header check, payload rows, CRC-32, ``dfr`` bus, ``link_up``
   * - ``jc_link_restart``
     - ctl
     - Clock detector, delay loader, restart sequence, loss decision
   * - ``jc_link_core``
     - all
     - Everything behind the input cells, and the crossings between them

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``link_clk_in``
     - in
     -
     - Forwarded 300 MHz clock, from the top-level port
   * - ``link_frame``
     - in
     - ``link_clk_in``, both edges
     - Frame lane, from the top-level port
   * - ``link_data[9:0]``
     - in
     - ``link_clk_in``, both edges
     - Data lanes, from the top-level ports
   * - ``link_arst_n``
     - in
     - asynchronous
     - Reset request of the link domain
   * - ``ctl_clk``, ``ctl_rst_n``
     - in
     -
     - Control clock and its reset, asserted asynchronously and released
       synchronously
   * - ``est_clk``, ``est_rst_n``
     - in
     -
     - Estimator clock and its reset, likewise
   * - ``cfg``
     - in
     - ``ctl_clk``
     - ``link_cfg_t``, quasi-static
   * - ``stat``
     - out
     - per field
     - ``link_stat_t``
   * - ``dfr``
     - out
     - ``est_clk``
     - ``dfr_bus_t``, deframed windows
   * - ``link_up``
     - out
     - ``est_clk``
     - High from the first accepted header after a restart until the next
       loss

The three lane ports are passed straight from the top level. The flow infers
the LVDS input buffers there, so DELAYF sits directly behind each buffer. The
forwarded clock must enter on the bank's PCLK pin (``PCLKT6_0`` in the pin
plan), which is the only input that reaches the bank's edge clock.

Input cells
-----------

The forwarded clock drives ECLKSYNCB, whose output is the 300 MHz edge clock
``eclk``. CLKDIVF with ``DIV = "2.0"`` divides it to ``link_clk``. Every lane
goes through DELAYF (``DEL_MODE = "USER_DEFINED"``, ``DEL_VALUE = 0``) into
IDDRX2F, which delivers four bits per ``link_clk`` cycle with ``Q0`` first in
time. ALIGNWD is tied low on both cells, because the bit slip is done in the
fabric.

The delays are loaded by the restart controller at each restart. LOADN is
held low for four ``ctl_clk`` cycles, which returns every lane to zero. Then
128 steps of four cycles follow, MOVE high for two and low for two with
DIRECTION low, and lane ``l`` gets a MOVE pulse in the first
``cfg.lane_delay[l]`` steps only. The restart controller makes these levels
in ``ctl_clk``; each passes two ``link_clk`` flops (``jc_sync_bits``) before
it reaches the DELAYF cells, so the path into the input cells, which nextpnr
times on the gearing's ``link_clk``, starts at a ``link_clk`` flop next to
them. Every level lasts at least two ``ctl_clk`` cycles (nearly five
``link_clk`` cycles) and so passes the synchronizer, and the last MOVE of a
lane rises seven ``ctl_clk`` cycles and falls five before the SYNC state stops
``link_clk``. The synchronizers are reset with the heartbeat and rest at
LOADN high and no MOVE. We take DIRECTION low to mean a longer
delay. That polarity is an assumption still to be confirmed against the
vendor's description of DELAYF.

Lane training
-------------

Each lane keeps its last three nibbles as a 12-bit history, oldest bit first.
A window is four consecutive bits of it, and the window chosen for a lane is
that lane's nibble from then on.

- The frame lane window starts at bit ``frame_base + frame_slip``, where
  ``frame_base`` (2 to 5) follows ``skew_range``. Its four candidates are compared
  with ``0011`` and ``0001``. A window at a wrong slip straddles
  two nibbles and never reads either pattern, so at most one candidate can
  match, and the frame lane trains on any traffic, frames included.
- A data lane window starts at bit ``2 + frame_slip + lane_slip``. Its four
  candidates are compared with the idle nibble ``0011``.

Training runs in two steps after the link domain leaves reset. First the
frame lane: a candidate that matches on 64 words in a row sets
``frame_slip``. Then the data lanes: when every data lane has one candidate
that matches on 64 words in a row, all ten ``lane_slip`` values are set
together. Frames never hold a data lane at ``0011`` for that long, so the
second step completes in the first idle stretch of at least 64 words. Within
an event the gaps are five words, so it waits for the gap between events.
Two cycles after the last slip is set the windows have settled and
``trained`` rises. The writer registers its word compares, so it takes
``trained`` one cycle later, with the first word formed by the new windows.

Word alignment
--------------

Idle words repeat every four bits, so they cannot tell a data lane's word
boundary. The frame lane can, through its start mark, and the data lanes take
their word boundary from it. A data lane window starts at
``2 + frame_slip + lane_slip`` and the frame lane window at
``frame_base + frame_slip``, so a data lane is accepted from
``2 - frame_base`` to ``5 - frame_base`` bits against the frame lane
(positive is late). ``skew_range`` picks one of four ranges:

.. list-table::
   :header-rows: 1

   * - ``skew_range``
     - ``frame_base``
     - Data lanes accepted
   * - 0
     - 4
     - two bits early to one bit late
   * - 1
     - 3
     - one bit early to two bits late
   * - 2
     - 2
     - in step to three bits late
   * - 3
     - 5
     - three bits early to in step

Every window stays inside the 12-bit history. Any four adjacent offsets from
three bits early to three bits late fit exactly one range. A lane outside the
range in use trains one word off, and every header then fails its check.

The restart controller keeps ``skew_range`` across losses. When the first
``cfg.header_error_limit`` headers of a lock fail before any has passed, it
steps the range in place, in RUN and without a restart. The header run
starts again after each step, and each further run of failures in the lock,
still with none passed, steps it again:

- The first step goes one bit later (``skew_range`` plus one, modulo four).
- The second goes one bit earlier, back to the range the lock started in.
  Header errors on the first frames of a lock in the right range cost these
  two steps.
- The third and fourth go one bit earlier again, to the two ranges not yet
  tried.
- A fifth run of failures is a loss, which leaves the range as it is and
  sets ``skew_unfit``. The next header that passes clears it.

The training logic sees each step through its synchronizer and moves its
slips in the same cycle, so that every window stays on its bit. For a step
one bit later ``frame_slip`` goes up by one and every ``lane_slip`` down by
one, modulo four, and for a step one bit earlier the other way round. A lane
at the end of the old range that the new one drops (slip 0 going to 3, or 3
going to 0) moves its window by one whole word, which is the correction, and
every other window stays where it was. When ``frame_slip`` wraps, all
windows move by one word together and the frame in flight gains or loses a
word. That frame has already failed its header and is skipped. The held
slips in ``stat`` are moved the same way in ``ctl_clk``.

A loss on headers after good ones, which is what a slip gives, also leaves
the range alone, and the retrain finds the slipped lane inside it or steps.
The range returns to 0 only on a reset of the restart controller. ``stat``
shows the slips and the range, from which the place of each lane can be
read.

The data lanes, after the lane delays, must span at most three bits and lie
within three bits of the frame lane. A one-bit slip of the frame lane moves
every data lane together, so it is survived when the lanes lie within two
bits of the frame lane. A one-bit slip of a data lane away from the others
widens the span by one bit, so it is survived only when the span was at most
two bits. The smoke testbench's board spans three bits (one bit early to two
bits late) and survives frame-lane slips both ways, but not a slip that
widens its span, such as a late slip of lane 6, which is two bits late.

Frame lock
----------

Once trained, a frame-lane nibble of ``0001`` starts a frame. The writer
follows the frame on the link for 620 words, and any start mark before word
619 cuts the frame in progress. ``locked`` rises on the first start mark whose
word is the sync word. The sync word and the header check themselves are
judged by the deframer.

Lane monitor
------------

Every word after training is checked. A word is bad when its frame-lane
nibble is neither ``0011`` nor ``0001``, or when it lies outside a frame with
a frame-lane nibble of ``0011`` and its data is not the idle word. Every other
word is good. A run of ``cfg.lane_error_limit`` bad words with no good word
between them sets ``lane_fail``, which is held until the link domain is reset.
A one-bit slip on the frame lane makes every word bad. A slip on a data lane
makes every idle word bad, and the header check catches it inside an event.

A limit of 1 acts as 2. In a lock in the wrong skew range, a lane one word
off gives one bad word at each frame edge (the last nibble of the trailer, or
the first of the sync word, in an idle word), with good words on either
side. A limit of 1 would turn every such lock into a lane loss before its
headers could step the range, and the next lock would start in the same
range again.

Link FIFO
---------

The writer strips idle words and writes each frame as 310 entries, one per
pair of words, starting from word 0. A cut frame is closed with a cut entry,
once its first pair has been written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 81
     - ``start``
     - Entry holds words 0 and 1 of a frame
   * - 80
     - ``cut``
     - The frame being written was cut, no data
   * - 79:40
     - ``high``
     - Odd word
   * - 39:0
     - ``low``
     - Even word

The FIFO is ``jc_afifo`` with 16 entries. The writer makes at most one entry
in two ``link_clk`` cycles (75 M entries/s), and the deframer takes one entry
in every ``est_clk`` cycle with no stall (92.16 M entries/s). The FIFO
therefore only holds the few entries of its pointer crossing, and it is full
only while one of its sides is in reset or flushing. The writer sees full a cycle late,
drops the rest of the frame and then writes one cut entry, which the
deframer ignores outside a frame.

Deframer
--------

The deframer registers each FIFO entry and, in the same stage, the data terms
of both check sums. Each output bit of a check-sum step is the parity of a
fixed set of input bits. The sets are found at elaboration, so the CRC
register only carries its own term through the loop.

.. list-table::
   :header-rows: 1

   * - Entry
     - Words
     - Action
   * - 0
     - 0, 1
     - Sync word compared, word 1 held
   * - 1
     - 2, 3
     - Header check. ``start`` with the header fields, or a header error
   * - 2 to 308
     - 4 to 617
     - Rows, CRC-32 over both words
   * - 309
     - 618, 619
     - Last row, CRC-32 over word 618, trailer compared

The header passes when word 0 is the sync word and the CRC-16 of words 1 and
2 equals word 3 bits 15:0. Reserved header bits and trailer bits 39:32 are
not checked. A frame whose header fails never starts, and its remaining
entries are skipped.

Twelve words carry ten sample pairs, which is five rows, so the row boundary
repeats every six entries. The payload entry index modulo six sets where it
falls.

.. list-table::
   :header-rows: 1

   * - Phase
     - Row formed from
     - Bits carried over
   * - 0
     - no row
     - 80
   * - 1
     - 80 carried, 16 new
     - 64
   * - 2
     - 64 carried, 32 new
     - 48
   * - 3
     - 48 carried, 48 new
     - 32
   * - 4
     - 32 carried, 64 new
     - 16
   * - 5
     - 16 carried, 80 new
     - 0

The 96 row bits hold sample pair ``2r`` in bits 47:0 and pair ``2r+1`` in
bits 95:48. ``ref_row`` is ``{pair1[23:0], pair0[23:0]}`` and ``fb_row`` is
``{pair1[47:24], pair0[47:24]}``. Row 255 comes from entry 309 and uses the
16 payload bits of word 618.

The ``dfr`` bus follows the partition rules:

- ``start`` is one cycle with ``hdr``, and ``hdr`` holds until the next
  ``start``. The first row follows at least two cycles later.
- Rows 0 to 255 come in order, at most one a cycle.
- ``done`` follows the last row by one cycle, with ``ok`` high when the
  trailer matches.
- A started frame that is cut, or that is still open when the link is lost,
  ends with ``done`` and ``ok`` low one cycle after the cut entry or the loss
  reaches the deframer. The rows before it were a partial window, and a sink
  must drop them.
- ``start``, a row and ``done`` never share a cycle.

Loss and restart
----------------

The restart controller in ``ctl_clk`` steps through these states, which
``stat.state`` shows.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Outputs
     - Leaves when
   * - RESET
     - 0
     - CLKDIVF and IDDRX2F in reset
     - next cycle
   * - WAIT
     - 1
     - CLKDIVF running, IDDRX2F and link logic in reset
     - the clock has been present for 256 cycles and ``cfg.hold`` is low
   * - LOAD
     - 2
     - Delay load
     - after 516 cycles, or to LOST when the clock is absent
   * - SYNC
     - 3
     - 8 cycles each: divider and gearing reset, edge clock stopped, resets
       released, edge clock started
     - after 32 cycles, the link logic is released
   * - TRAIN
     - 4
     - Link logic running
     - ``trained`` seen, or a loss
   * - RUN
     - 5
     - Link logic running
     - a loss
   * - LOST
     - 6
     - IDDRX2F and link logic in reset
     - after 64 cycles, to WAIT

The link is lost in TRAIN or RUN when the clock detector reports the clock
absent, or when ``cfg.hold`` is set. In RUN it is also lost when
``lane_fail`` is set, or when ``cfg.header_error_limit`` headers in a row have
failed, unless that run is one of the first four of a lock with no header
passed, which step the skew range instead (see word alignment). A frame that
passes its header clears that run. Each loss gives one of the pulses
``loss_clock``, ``loss_lane`` or ``loss_header``, in that order of
precedence. ``cfg.hold`` gives none, also when it is set in the cycle in
which ``lane_fail`` or a failed header run is seen, but a clock found absent
in that cycle still gives ``loss_clock``.

The clock detector counts edges of a heartbeat, which is ``link_clk``
divided by 8, after a two-flop synchronizer. The heartbeat has a half period
of 26.7 ns, so ``ctl_clk`` (16.3 ns) sees an edge at most three cycles after
the last. When ``cfg.clock_timeout`` cycles pass with no edge, the clock is
absent. At the default of 5 (81 ns) a 100 ns gap is caught, and in the smoke
testbench (``link-smoke``) a clock stop was declared within 175 ns. The
count is cleared through SYNC, which stops the clock on purpose. ``clock_present`` is high after 256 cycles
(4.2 µs) with the clock present.

Dropping ``link_release`` in LOST resets the link domain at once, which
flushes the FIFO from both sides. The est side sees the hold two cycles
later through a synchronizer, ends any open frame with ``done`` and ``ok``
low, counts it as cut and drops ``link_up``. Nothing downstream of ``dfr``
is reset.

Relock time
-----------

We count from the return of the clock to ``trained``. The worst case is a
return that makes the data-lane step begin just as an event starts, because
that step then waits for the whole event.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Clock present for 256 ``ctl_clk`` cycles
     - 4.2 µs
   * - Delay load, 516 cycles
     - 8.4 µs
   * - SYNC, 32 cycles, and the reset release
     - 0.6 µs
   * - Frame lane, 64 words and the pipeline
     - 0.5 µs
   * - Rest of the event in progress, 20,000 words
     - 133.3 µs
   * - Data lanes, 64 idle words
     - 0.5 µs
   * - Total
     - 147.5 µs

This is inside the 250 µs relock budget of the budgets chapter. Every frame
that starts after ``trained`` is accepted. The ASIC sends at least 2,500 idle words (16.7 µs)
after each event, and the data lanes train in the first 64 of them, so the
receiver is ready before the next event starts. Its first frame ends at most
147.0 + 16.7 + 4.1 = 167.8 µs after the clock returns, well inside the 1 ms in
which the tracker must resume. In the smoke testbench the clock returned as
an event started, and ``trained`` followed after 133.9 µs and the first
accepted frame after 154.3 µs.

The skew range is kept across a loss, so a relock after the clock returns
needs no step. A step is needed after a slip that leaves a lane outside the
range in use, or after a reset of the restart controller on a board that
needs another range than 0. The lanes train as above, the first two frames
that start after ``trained`` fail their headers, and the range steps in place
while the second is still on the link. For this case we count from the slip
to the last step. The worst case is a frame-lane slip at the start of an
event, with the next event at the shortest spacing.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Slip seen after 8 words, through the synchronizer
     - 0.2 µs
   * - LOST, 64 cycles
     - 1.0 µs
   * - Delay load and SYNC, 548 cycles
     - 9.0 µs
   * - Frame lane, 64 words and the pipeline
     - 0.5 µs
   * - Rest of the event in progress, 20,000 words
     - 133.3 µs
   * - Data lanes, 64 idle words
     - 0.5 µs
   * - Rest of the idle stretch, 2,436 words
     - 16.2 µs
   * - First frame slot, header failed
     - 4.2 µs
   * - Second header failed, crossing to ``ctl_clk`` and back, first step
     - 0.2 µs
   * - Total to the first step
     - 165.1 µs

Each further step costs two frame slots (8.3 µs), and the receiver loses
the two frames of each failed run. The number of steps depends on where the
lanes went:

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Last step after the slip
     - Frames lost
   * - The range one bit later fits
     - 1
     - 165.1 µs
     - 2
   * - Header errors on the first two frames of a lock in the right range,
       when the later range drops a lane
     - 2
     - 173.4 µs
     - 4
   * - The range one bit earlier fits
     - 3
     - 181.8 µs
     - 6
   * - The range two bits away fits (after a reset of the restart controller)
     - 4
     - 190.1 µs
     - 8

The worst, 190.1 µs, leaves 59.9 µs of the 250 µs relock budget. When the
next event comes later, the steps wait for its frames, but the number of
frames lost stays the same. After a return of the clock the range kept
normally fits, and no frame is lost. Against the worst phase of the budgets
chapter each step adds 8.3 µs to the 970.9 µs resume. Header errors on the
first two frames give 987.6 µs, and a lane that moved one bit while the clock
was away gives 979.2 or 995.9 µs, all inside the 1 ms. A move of two bits in
the gap (four steps, 1,004.2 µs) would miss it, and we do not cover it.

Measured in the smoke testbench at a8a29a4, counted from the slip (or from
the release of ``hold`` for the header errors):

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Last step
     - Next frame accepted
   * - Frame lane one bit late, range 1 to 0
     - 3
     - 165.8 µs
     - 174.0 µs
   * - Frame lane one bit early, range 1 to 2 (``frame_early``)
     - 1
     - 119.9 µs
     - 128.1 µs
   * - Frame lane back, range 2 to 1 through 3 (``frame_early``)
     - 3
     - 136.6 µs
     - 144.8 µs
   * - Header errors on the first two frames (``header_noise``)
     - 2
     - 124.3 µs
     - 132.5 µs, the fifth frame

Before the steps were made in place, the frame-lane slip took a second
restart and a second event, 299.0 µs to the first frame
(``runs/link-relock.md``).

A loss with the clock running first takes its detection time. A slip on the
frame lane is seen after ``cfg.lane_error_limit`` words (53 ns at the
default). A slip on a data lane is seen after the same number of idle words,
or after ``cfg.header_error_limit`` headers (8.3 µs at the default within an
event). LOST then adds 1 µs before the sequence above. The defaults are the
framing-loss settings of the budgets chapter.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``link_arst_n``
     - The link domain, the restart controller and the FIFO are reset. The est
       side ends an open frame with ``ok`` low and drops ``link_up``. After
       the release the receiver restarts as after power-up, with no loss
       pulse.
   * - ``ctl_rst_n``
     - The restart controller is reset. It owns the edge clock cells, so the
       link restarts exactly as for ``link_arst_n``. The ``ctl_clk`` fields
       of ``stat`` return to zero, ``skew_range`` included.
   * - ``est_rst_n``
     - The deframer and the FIFO's read side are reset, the FIFO is flushed
       from both sides and ``dfr`` stays idle. The link stays trained and in
       RUN. The frame in flight is lost, and the first frame that starts
       after the FIFO leaves reset is delivered whole. ``link_up`` is low
       from the reset until that frame's header. The receiving side of the
       two header crossings is held in reset with the est domain, from no
       later than the ``ctl_clk`` edge at which a cleared toggle can first
       show to two cycles after it, so the restart controller sees no header
       pulse from the reset.

The configuration crossing to ``link_clk`` is a ``jc_hs_bus`` that is
reloaded whenever it is free. Either end can be reset alone, and the link
side holds the current value a few cycles after both are running. Until
then the lane error limit reads zero, which disables the lane check.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - Link FIFO pointers
     - link
     - est
     - ``jc_afifo``, Gray pointers
   * - ``cfg.lane_error_limit``
     - ctl
     - link
     - ``jc_hs_bus``, reloaded continuously
   * - Heartbeat, ``trained``, ``locked``, ``lane_fail``
     - link
     - ctl
     - ``jc_sync_bits``
   * - ``frame_slip``, ``lane_slip``
     - link
     - ctl
     - Stable from two cycles before ``trained`` rises, sampled only after
       ``trained`` has passed the synchronizer, by capture flip-flops with
       an enable and no logic in front. The held copies load from the
       capture a cycle later, in the first RUN cycle. A range step moves both
       copies by the same rule, with nothing crossing
   * - ``link_release``
     - ctl
     - link
     - Asynchronous assertion through ``jc_reset_sync``
   * - ``link_release``
     - ctl
     - est
     - ``jc_sync_bits``
   * - ``skew_range``
     - ctl
     - link
     - Gray code through ``jc_sync_bits`` in the heartbeat reset. Steps by
       one in RUN, at least two frame slots apart, so one bit changes at a
       time. The training logic moves its slips in the cycle it sees the new
       value
   * - Header passed, header failed
     - est
     - ctl
     - ``jc_pulse_sync`` after spacing to one in 16 cycles
   * - ``est_rst_n``
     - est
     - ctl
     - ``jc_reset_cross`` (two stages, the est reset into the first only),
       holds the receiving side of the header crossings
   * - Edge clock stop and resets, delay controls
     - ctl
     - input cells
     - Registered levels, no synchronizer needed at those inputs

Configuration
-------------

``link_cfg_t`` is in ``ctl_clk`` and quasi-static. A new ``lane_delay``
takes effect at the next restart, which ``hold`` can force.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Default
     - Meaning
   * - ``hold``
     - 1
     - 0
     - Holds the link domain in reset. Setting it ends an open frame, and
       clearing it starts a restart
   * - ``clock_timeout``
     - 4
     - 5
     - ``ctl_clk`` cycles with no heartbeat edge before the clock is absent.
       Values below 4 can declare a running clock absent
   * - ``lane_error_limit``
     - 8
     - 8
     - Bad words in a row before ``lane_fail``, 0 disables the check and 1
       acts as 2 (see lane monitor)
   * - ``header_error_limit``
     - 4
     - 2
     - Failed headers in a row before a loss, or before a range step of a
       lock with no header passed. 0 disables both
   * - ``lane_delay[10:0]``
     - 11 x 7
     - 0
     - DELAYF steps of each lane, index 10 is the frame lane

Status
------

Every field is zero after the reset of its domain. Event pulses are one cycle
of their own clock, at most one in 16 cycles, and none is lost while its
domain is out of reset.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Clock
     - Meaning
   * - ``state``
     - 3
     - ctl, level
     - Restart state, coded as in the state table
   * - ``clock_present``
     - 1
     - ctl, level
     - Forwarded clock seen for 256 cycles without a gap
   * - ``trained``
     - 1
     - ctl, level
     - All lane windows chosen since the last restart
   * - ``locked``
     - 1
     - ctl, level
     - A start mark with the sync word seen since the last restart
   * - ``skew_range``
     - 2
     - ctl, level
     - Range of data lane skew accepted, coded as in the word alignment
       table
   * - ``skew_unfit``
     - 1
     - ctl, level
     - The last lock lost on headers had tried every range with no header
       passed. Cleared by the next header that passes
   * - ``frame_slip``
     - 2
     - ctl, level
     - Frame lane window, valid while ``trained``
   * - ``lane_slip[9:0]``
     - 10 x 2
     - ctl, level
     - Data lane windows. The lane sits ``lane_slip + 2 - frame_base`` bits
       from the frame lane, valid while ``trained``
   * - ``loss_clock``
     - 1
     - ctl, event
     - Link lost because the clock stopped
   * - ``loss_lane``
     - 1
     - ctl, event
     - Link lost on the lane monitor
   * - ``loss_header``
     - 1
     - ctl, event
     - Link lost on failed headers
   * - ``frame_ok``
     - 1
     - est, event
     - A frame ended with ``ok`` high
   * - ``crc_error``
     - 1
     - est, event
     - A whole frame ended with ``ok`` low on its trailer
   * - ``header_error``
     - 1
     - est, event
     - A frame header failed, the frame did not start
   * - ``cut_frame``
     - 1
     - est, event
     - A frame was cut by a start mark or by a loss, started or not

Limits
------

- The data lanes after the delays must span at most three bits and lie
  within three bits of the frame lane. To survive a one-bit slip of any lane
  they must span at most two bits and lie within two bits of the frame lane.
- Lane training needs 64 idle words in a row, which the ASIC gives between
  events.
- The relock bound assumes events of at most 20,000 words, as the link
  format states.
