Budgets
=======

The tracker is sized by a few rates: the link carries 20,000 words per
capture event, the estimator of each group needs 14,336 cycles per event, and
each chain has two window buffer halves. This chapter derives the margins of
those sizes for the capture contract of the link chapter, bursts of 12 events
150 µs apart in a DDDSU pattern at 30 kHz subcarrier spacing.

Figures marked *(model)* come from the scheduling model in ``model/src/sched``,
run through ``build/model/bin/jc_sched`` (``make cmodel``). The model counts
time exactly in ``est_clk`` cycles, ``link_clk`` words and ``cor_clk`` cycles.
Its settings are listed once, at the end of this chapter. Every other figure is
arithmetic shown next to it.

Link load
---------

An event is 32 frame slots of 625 words, so it takes 20,000 words
(133.3 µs at 150 M words/s).

- The average of 4,800 events a second needs 96.0 M words/s, which is 64.0% of
  the link.
- The samples alone are 32 × 512 × 48 bits per event, 3.77 Gb/s at 4,800 events
  a second, against 10 × 600 Mb/s. That is 62.9%.
- Within a burst, events start 22,500 words apart, so the load is
  20,000 / 22,500 = 88.9%.
- Twelve events 150 µs apart need 1.8 ms of downlink in each 2.5 ms period.
  A DDDSU period with 10 downlink symbols in the special slot has 1.857 ms.

``model/tests/link_events.cpp`` builds eight DDDSU periods with
``plan_bursts`` and measures 64.00% load, 12 events in the worst 2.5 ms and
4,800 events a second.

Estimator load and burst backlog
--------------------------------

A group event is four windows of 512 samples, 2,048 updates at one update
every 7 cycles. That is 14,336 cycles, 155.6 µs at 92.16 MHz.

- With events 150 µs apart the estimator falls 5.6 µs behind per event. The
  twelfth event of a burst waits behind 11 others, 11 × 5.56 = 61.1 µs.
- With the model's per-job overhead of 64 cycles a job takes 14,400 cycles
  (156.25 µs). The twelfth event then waits 11 × 6.25 = 68.75 µs, and the model
  reports a peak backlog of 68.8 µs *(model)*.
- Twelve jobs use 1.875 ms of each 2.5 ms period (75%), so the backlog clears
  during the uplink long before the next burst. A 40-period run
  (``jc_sched --periods 40``, 480 events) shows the same worst latency,
  390.7 µs, as a two-period run *(model)*.

Correction latency
------------------

Latency runs from a window's last sample to the last bit of its correction
frame. The worst window is the last chain of the last event of a burst. Its
steps are below *(model, jc_sched --trace 11:31)*, with the first estimates
of the same steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Model (µs)
     - First estimate (µs)
   * - Capture end to the frame's header accepted (send delay 2,504 words,
       then 31 frame slots)
     - 145.96
     - 150 with the next step
   * - Rest of the frame, link FIFO and CRC check
     - 4.10
     - 1
   * - Correlation of the group's windows after the last one
     - 10.76
     - 12.5
   * - Wait for the estimator
     - 68.75
     - 62
   * - RLS over the group's event
     - 156.25
     - 155.6
   * - Extraction of four chains (shared unit, one group alone)
     - 3.99
     - 8.4
   * - Correction queue and frame
     - 0.87
     - 14
   * - Total
     - 390.69
     - 403

The model column was computed with the earlier per-group extraction of 92
cycles a chain. The shared unit takes up to 8.4 µs for a group alone, and the
top-level testbench's full-length run, which includes it, gave a worst latency
of 429.9 µs at 70e6ca0 (``runs/extract-tb.md``).

The model has a correlator per group. Groups p and p + 4 now share one, and
group p's windows are done before group p + 4's first frame ends, so the
sharing adds a grant cycle per window and no wait in normal traffic (the
correlator chapter gives the arithmetic). The full-length run with the shared
correlators gave the same 429.9 µs (``runs/corr-share.md``).

The correction queue is short because the eight groups finish their jobs at
different times. If all eight finished together, 32 corrections would take
32 × 52 ``cor_clk`` cycles, 13.5 µs. The limit is 500 µs, which leaves 109 µs
of margin, and 103 µs with one failed frame in group 7 (next section).

Group closing after a lost frame
--------------------------------

A group runs an event once it has closed it. It closes event k when all four
windows of k are ready, when any frame of a later group of k or of another
event arrives, or 3,687 cycles (40 µs) after its first window of k arrived,
whichever comes first. The earlier rule closed only on a complete set, a
later event's window for the same group, or 150 µs (the later-event rule in
the model).

We ran 24 events (two bursts) with no fault and with one frame failing its
CRC in event 0, under both rules *(model, make sched-model, which runs
jc_sched --table --periods 2)*.

.. list-table::
   :header-rows: 1

   * - Rule
     - Failed frame in event 0
     - Worst latency (µs)
     - Peak backlog (µs)
     - Windows lost
     - Lost for want of a half
     - Least half slack (µs)
   * - Group close
     - none
     - 390.7
     - 68.8
     - 0
     - 0
     - 60.1
   * - Group close
     - chain 1 (group 0)
     - 390.7
     - 68.8
     - 1
     - 0
     - 60.1
   * - Group close
     - chain 29 (group 7)
     - 396.6
     - 74.7
     - 1
     - 0
     - 54.2
   * - Group close
     - chain 31 (group 7)
     - 396.6
     - 74.7
     - 1
     - 0
     - 54.2
   * - Earlier rule
     - none
     - 390.7
     - 68.8
     - 0
     - 0
     - 60.1
   * - Earlier rule
     - chain 1 (group 0)
     - 395.3
     - 185.1
     - 14
     - 13
     - −62.5
   * - Earlier rule
     - chain 29 (group 7)
     - 512.1
     - 185.1
     - 14
     - 13
     - −62.5
   * - Earlier rule
     - chain 31 (group 7)
     - 511.3
     - 185.1
     - 15
     - 14
     - −62.5

Under the group close rule the failed window is the only one lost. Group 7
closes event 0 when event 1's first frame arrives, 16.7 µs later than it would
have closed complete. Its windows are correlated by then, so the job starts
only 5.9 µs later, and that delay carries through the burst as backlog.

Under the earlier rule the group holds event 0 for about 150 µs, so event 2
finds both halves of a chain taken. From then on the group loses one to three
windows in every third event until the burst ends (13 windows more), and it
recovers only in the uplink. In the last event chain 28 finds no half, so the
group waits 133 µs for its timeout, which puts its correction at 512.1 µs.

Window buffer halves
--------------------

A chain's window of event k+2 cannot start less than 300 µs after its window
of event k, because events start at least 22,500 words apart and a chain's
frame sits at the same place in every event. Two halves are enough when a half
is always freed within 300 µs.

- The longest time from a half being taken to being freed is 252.4 µs, and
  258.3 µs with one failed frame in group 7 *(model, make sched-model)*.
- The least slack between a half being freed and the same chain's window k+2
  arriving is 60.1 µs, and 54.2 µs with one failed frame *(model)*.
- The half budget sets the estimator's per-job overhead. With a failed frame
  in group 7, windows are first lost for want of a half at 580 cycles of
  overhead, with none lost at 560 *(model, jc_sched --job-overhead N --fail
  0:29)*. Without a fault the limit is between 600 and 620 cycles. We budget
  the per-job overhead at 512 cycles at most.
- Correlation overhead matters less, because correlation overlaps the arrival
  of the group's frames. At 256 cycles per window the worst latency is
  400.6 µs and the slack 50.1 µs *(model, jc_sched --correlate-overhead 256)*.

Link FIFO
---------

The link FIFO is written with one word per ``link_clk`` cycle, 150 M words/s,
idle words included. The deframer reads two words per ``est_clk`` cycle,
184.32 M words/s, and never stalls, because a frame with no free half is read
and discarded. The read side is therefore 22.9% faster than the write side,
and the FIFO holds only the words written during the pointer synchronizer's
latency. With a read latency of 4 ``est_clk`` cycles the model's peak is
7 words *(model, every run)*, against 150 / 92.16 × 5 = 8.1 words by
arithmetic. A FIFO of 16 words leaves at least 8 words of margin.

Relock and resume
-----------------

When the forwarded clock stops, the loss is seen within 2 µs. The link domain
restarts once the clock is back, the lanes retrain on idle words and the
deframer takes the next frame start. The requirement is to resume within 1 ms
of the clock's return, which we take to mean that the first frame the ASIC
sends after relock is accepted within 1 ms.

The relock budget follows from the longest stretch with no frame start at full
load. In a DDDSU burst the last frame of event 11 starts 129.2 µs after the
event's first frame, and the next burst's first frame starts 850 µs after that
first frame, so a relock that ends just after the last frame start waits
720.8 µs for a frame.

- With a relock of 300 µs, the first budget, the first frame is taken
  1,020.9 µs after the clock returns at the worst phase *(model,
  model/tests/sched_linkloss.cpp)*. That misses the limit.
- A relock of at most 279 µs meets it. We budget 250 µs, which takes the first
  frame 970.9 µs after the clock returns at the worst phase *(model)*.
- Clock returns every 100 µs across a period all resume within 1 ms with the
  250 µs budget *(model, model/tests/sched_linkloss.cpp)*.

The relock itself should be much shorter than the budget. The lanes can
retrain in the idle stretch between events, which is at least
22,500 − 19,995 = 2,505 words (16.7 µs). Waiting for that stretch takes at most
133.3 µs after the clock returns, so loss detection, restart, training and the
next frame start fit in about 155 µs. A gap too short for the clock detector is
assumed to disturb the bit alignment, so the frame-lane check declares the
loss 8 words after the clock returns.

A partial window is discarded when the loss is declared. The model checks that
no correction comes from it, and that the first fresh correction follows the
resumed frame at the normal latency.

Model settings
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Note
   * - Send delay, capture end to chain 0 header
     - 2,504 words
     - The latest that still ends the event within 150 µs
   * - Link FIFO read latency
     - 4 ``est_clk`` cycles
     -
   * - Deframer words per cycle
     - 2
     -
   * - Header and CRC check latency
     - 2 cycles each
     -
   * - Correlation per window
     - 512 + 24 cycles
     - The overhead covers the estimator's read-port priority
   * - Group close timeout
     - 3,687 cycles
     - 40 µs, 13,824 cycles (150 µs) for the earlier rule
   * - Estimator job
     - 2,048 × 7 + 64 cycles
     - A frozen slot takes its place in the interleave
   * - Extraction
     - at most 167 cycles per chain
     - One unit shared by the eight groups, 776 cycles (8.4 µs) for one
       group alone and at most 6,208 cycles (67.4 µs) when all eight finish
       together. The group waits for its results before its next job.
   * - Record collection and crossing to ``cor_clk``
     - 5 ``est_clk`` + 6 ``cor_clk`` cycles
     - The model counts 4 ``est_clk`` cycles, one fewer than the record path
       of the partition chapter takes
   * - Correction frame slot
     - 52 ``cor_clk`` cycles
     - The framer always sends, so a new correction waits for the next slot
   * - Clock stop detection
     - 184 cycles
     - 2 µs
   * - Relock
     - 23,040 cycles
     - 250 µs
   * - Framing loss
     - 8 bad frame-lane words, or 2 failed headers in a row
     -

A group event whose four frames all fail has no window and takes no
estimator time in the model.
