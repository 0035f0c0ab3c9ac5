Budgets
=======

The tracker is sized by a few rates: the link carries 20,000 words per
capture event, the estimator of each group needs 14,336 cycles per event, and
each chain has two window buffer halves. This chapter derives the margins of
those sizes for the capture contract of the link chapter, bursts of 12 events
150 µs apart in a DDDSU pattern at 30 kHz subcarrier spacing.

Figures marked *(model)* come from the scheduling model in ``model/src/sched``,
run through ``build/model/bin/jc_sched`` (``make cmodel``) at commit 041c717.
Figures of the job sequence before the move was made two windows later were
run at 5b4b442, or with ``--lag-move next``, and say so. The model counts
time exactly in ``est_clk`` cycles, ``link_clk`` words and ``cor_clk``
cycles, and steps the estimator's job sequence, the shared extraction unit
and its request queue, the correlator share units and the record collector
cycle by cycle as the design specifies them. Its settings are listed once, at the end of this
chapter, and its runs are recorded in ``runs/sched-model.md``. Every other
figure is arithmetic shown next to it.

A window *updates* its chain when it passes the excitation check of the
correlator chapter, and it is *frozen* otherwise. Updating windows are the
worst case, because only they are extracted.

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
every 7 cycles. That is 14,336 cycles, 155.6 µs at 92.16 MHz, so the update
rounds alone already fall 5.6 µs behind events 150 µs apart. A job holds the
group's estimator from its take to the end of its settle round, and its
extraction, move decisions and records run beside the next job (Job
sequence). For one group alone *(model, jc_sched --periods 1 --events 1
--jobs)*:

.. list-table::
   :header-rows: 1

   * - Step of a job
     - Cycles
   * - Configuration rows, plan, alignment to the round, three priming rounds
     - 131 to 154
   * - Update rounds
     - 14,336
   * - Settle round, to the estimator ready for the next job
     - 31
   * - Four extractions beside the next job, to the last result (updating
       windows only)
     - 701
   * - Four records beside the next job, from 3 cycles after the last result
     - 26 to 33, measured before the change with the same collector

- A job takes about 14,506 cycles (157.4 µs) with updating or frozen
  windows, so the estimator falls 7.4 µs behind per event. The model's peak
  wait from a job being ready (closed and correlated) to its start is
  81.4 µs *(model, make sched-model)*.
- Twelve jobs use 1.89 ms of each 2.5 ms period (76%). The backlog clears in
  the uplink before the next burst, and a 40-period run (``jc_sched --periods
  40``, 480 events) gives the worst latency of a two-period run within
  0.1 µs, 443.7 µs with updating windows and 436.5 µs with frozen ones
  *(model)*.

Job sequence
------------

A job ends with its settle round. The lag move decided from window k is made
before window k + 2, in the reset round of job k + 2, so the next job can
start after the settle round while the extraction, the move decisions and
the records of the last job run beside it. A record still waits for its
extraction and for the shared unit, so its latency keeps both. The rules of
the lag move are in the estimator chapter (Lag tracking and reset).

- The settle round offers each updated chain from the ring output in its own
  slot. The shared unit has a queue of 32 requests (two EBRs) with its own
  314-bit input register, which takes one offer and writes it into the queue
  in 5 cycles. A group's chains are offered 7 cycles apart, so the register
  takes all four of them in one settle round when no other group offers.
- An offer lasts one cycle on the shared pipeline's wires. An offer that the
  register cannot take is not acknowledged, and the settle round repeats,
  holding every slot, until every updated chain of the job is queued.
- The unit serves the queue in order. It reads the head into its request
  copy in 5 cycles and gives the result 167 cycles later. The result carries
  the chain. A group has at most four requests queued, so 32 entries are
  enough.
- A group gives the four records of a job from 3 cycles after the job's last
  result. The settle round of the next job also repeats while the last job
  still has results or records out, which does not happen within the unit's
  6,208-cycle bound.
- A pending move carries the parity of the job that decided it and is made
  by the next job of that parity. A reset clears both pending moves, and a
  result of a job before the chain's last reset decides no move.
- ``lag_moved`` flags the record of the job whose reset round makes the move,
  so that a move cancelled by a reset flags no record whichever of the
  result and the reset decision comes first.
- The held flag of a chain that does not update is set at the settle round,
  after every result of the job before, and not at its row.
- A result that comes while a configuration row is in work waits in the
  result register until the row's decision is made.
- The finished job's flags, event, carrier, exponent, lag, skip count,
  largest diagonal, targets and lag settings are kept apart from the running
  job's. A reset or a lag move decided while a result of the chain is out
  loads the hold counter after that result, with the ``hold_windows`` of the
  job that decided it.
- The lag is limited to -96 to 96 wherever it is set, so that the
  correlator's search and the sums of a lag and a pending move stay inside
  8 bits. A move beyond the limit counts as none.

The scheduling model steps the queue, its input register, its write and read
times and the repeated settle rounds. The bit-exact model makes the moves two
jobs later with the flags, the limit and the reset rule above. The other
rules keep the RTL's records equal to the model's, which takes the jobs of a
chain one after another.

Groups collide at the queue only when one has lost whole events. If group 1
loses its four frames in events 0 and 1, its event 2 job is runnable at
402.6 µs, 1.8 µs after group 0's starts, and the two run back to back for
the rest of the burst. Their settle rounds are about six rounds apart, so the
input register takes group 1's offers while the unit works on group 0's
chains. No settle round repeats, up to 6 requests are queued, and only the 8
failed windows are lost *(model, jc_sched --fail-group 0:1 --fail-group 1:1
--jobs, and sched_queue)*. Settle rounds repeat only where two fall in the
same round. The later group then needs one more round a job, at most
9 × 28 = 252 cycles (2.7 µs) of half slack over a burst. A register that
took 10 cycles a write would repeat every settle round of updating windows
and cost the same 2.7 µs *(model, jc_sched --queue-write 10)*. A group
overtakes another only by losing about 2.25 events for each group between
them (16.7 µs of spacing against 7.4 µs of backlog an event), which takes its
own jobs out of the worst backlog, so a collision does not fall on the worst
window of a burst, whose group has lost nothing. When all eight groups
finish together, the last of 32 results comes about 32 × 172 = 5,504 cycles
(59.7 µs) after its updates, inside the 6,208-cycle bound of the estimator
chapter.

Before this sequence the group took no job while its extraction and the
rounds after the updates ran, about 850 cycles a job. With every window
updating its chain a job took about 15,330 cycles (166.3 µs), the worst
latency was 525.3 µs and 112 of 768 windows were lost for want of a half,
with −57.4 µs of half slack *(model, jc_sched --lag-move next)*. A copy of
the top-level testbench whose full-length run sends exciting windows showed
the same in the RTL before the change, with 160 of 1,536 windows lost and a
worst latency of 511.7 µs. The candidates for the fix are compared in
``runs/sched-model.md``.

Half slack
----------

The halves set the limit. A chain's window k + 2 arrives 2 × 13,824 cycles
after its window k. In a burst the group's jobs run back to back, so the half
of window k is freed k job lengths ``J`` after the first job's start, plus
the first rounds ``H`` and the 14,336 update cycles. The first job starts
``W`` after the chain's first window of the burst, once the group's four
windows have been correlated one after another. The least slack is at
k = 9, whose window k + 2 is the last of the burst:

.. code-block:: text

   slack = 2 × 13,824 − W − H − 14,336 − 9 × (J − 13,824)

With ``W`` = 5,723 cycles (62.1 µs for chain 0) and ``H`` = 139 cycles
*(model)*, the slack stays positive while ``J`` is at most 14,651 cycles,
which leaves a job at most 315 cycles beyond its updates, its first rounds
included.

.. list-table::
   :header-rows: 1

   * - Job
     - ``J`` (cycles)
     - Slack by the sum (µs)
     - Slack in the model (µs)
   * - Move before window k + 1, updating windows
     - about 15,330
     - −66.2
     - −57.4
   * - Move before window k + 1, frozen windows
     - about 14,600
     - 5.1
     - 6.1
   * - As built, updating or frozen windows
     - 14,506
     - 14.4
     - 14.3

The figure before the change is less negative in the model because lost
windows shorten the later jobs. As built, a job is 139 cycles of first
rounds, 14,336 update cycles and 31 cycles to the end of the settle round.

- No window is lost, with or without one failed frame in group 0 or group 7,
  apart from the failed frame itself *(model)*.
- The worst latency is 443.6 µs (event 11, chain 31), 56.4 µs inside the
  limit. Of that the extraction is 7.6 µs, the queue's writes and reads
  included, and the wait for the estimator 81.3 µs *(model, jc_sched
  --trace 11:31)*.
- A job may grow by 112 cycles before the slack falls to 2.1 µs, and 140 lose
  windows. Up to about 1,550 cycles a window each correlator cycle costs
  about four cycles of slack through ``W``, so the correlation may take about
  1,550 cycles (4.3 µs of slack) against the 1,334 that the correlator
  chapter gives. Beyond that the shared correlator falls behind, and at
  1,600 cycles the slack is gone, where four cycles each would leave
  2.9 µs. The shared unit must serve 32 chains within an event, which holds
  up to about 430 cycles an extraction, with at most 7 requests queued
  *(model)*.
- 40 periods give the same figures, and the testbench's frame plan gives
  429.9 µs and 22.5 µs of slack *(model)*.

Moving the lag one window later leaves one more window per move fitted
beyond the move threshold. ``make acceptance`` was run on the changed model
(``runs/model-acceptance.md``).

Correction latency
------------------

Latency runs from a window's last sample to the last bit of its correction
frame. The worst window is one of the last group of the last event of a
burst. Its steps are below *(model, jc_sched --trace 11:31 and jc_sched
--frozen --trace 11:31)*, with the first estimates of the same steps. The
extraction runs beside the group's next job, so it adds to the latency of
updating windows only.

.. list-table::
   :header-rows: 1

   * - Step
     - Updating, event 11 chain 31 (µs)
     - Frozen, event 11 chain 31 (µs)
     - First estimate (µs)
   * - Capture end to the frame's header accepted (send delay 2,504 words,
       then the earlier frame slots)
     - 145.96
     - 145.96
     - 150 with the next step
   * - Rest of the frame, link FIFO and CRC check
     - 4.10
     - 4.10
     - 1
   * - Group close
     - 0
     - 0
     -
   * - Correlation of the group's windows after the last one
     - 45.46
     - 45.46
     - 12.5
   * - Wait for the estimator
     - 81.27
     - 81.27
     - 62
   * - Configuration rows and first rounds
     - 1.49
     - 1.49
     -
   * - RLS over the group's event
     - 155.56
     - 155.56
     - 155.6
   * - Extraction, the queue's write and read included
     - 7.61
     - 0
     - 8.4
   * - Record collection
     - 0.35
     - 0.75
     -
   * - Correction queue and frame
     - 1.79
     - 1.80
     - 14
   * - Total
     - 443.59
     - 436.39
     - 403

The correlation step is budgeted at its measured time, not at the first
estimate of 12.5 µs. The model takes every window at 1,334 cycles from take to
finish, the most measured over the lag range (correlator chapter), and the
last group's windows wait for one another at the shared correlator. The step
comes to 45.46 µs, and with it the worst window closes at 443.59 µs, 56.4 µs
inside the limit.

The restart after a change of load (estimator chapter) adds no cycle to the
correlation or to a job:

- The correlator's two lag-one parts need two more restoring divisions of
  seven serial words each (the saturation test and six steps, 24 cycles a
  word). Run after the main unit, they would add 2 × 7 × 24 = 336 cycles to
  the check's 480. The second pass has at least 543 steps, so the check
  would overrun it by up to 480 + 336 − 543 = 273 cycles, and a window would
  take up to about 1,334 + 273 = 1,607 cycles, where the half slack is gone
  (Half slack).
  The two divisions therefore run beside the main unit on dividers of their
  own, in words 2 to 8 of ``r1``. ``make test-group-smoke`` at 0a7ace6
  measures 1,109 to 1,123 cycles a window on seed 1 and 1,119 to 1,334 on
  seed 3, as before.
- The estimator makes its load decisions between the configuration rows and
  in ``S_DECIDE``, and clears ``W`` and ``C`` in the measure round's slots.
  ``est-jobseq``'s script takes 232,646 cycles after gaps and 203,217 back to
  back, both at ec70ce3 and at 6e1371d.

The worst latency therefore stays at 443.59 µs and the least half slack at
14.3 µs *(model)*.

Before the change the same window took 446.97 µs with frozen windows, and
with updating windows chain 28 of event 11 took 525.26 µs, because chains 29
to 31 found no free half and the group waited 35.9 µs for its timeout
*(model, jc_sched --lag-move next)*.

The top-level testbench's full-length run (``make tb-full``) on the RTL
before the change gives a worst latency of 433.0 µs and a peak wait of
128.0 µs from a job's last frame to its start (``runs/record-path.md``). Its
windows are frozen, and its frames are sent 1,280 words earlier than the
contract's latest with random idle words between them. The model before the
change, with the same frame plan, frozen windows and a correlator time
within the range measured at small lags, gave 433.3 µs at the same window
(event 35, chain 31) and 128.2 µs *(model, jc_sched --lag-move next --frozen
--periods 4 --stall 40 --correlate 1116)*. The model as built gives 422.7 µs
and 118.2 µs on the same plan, and the RTL as built 422.4 µs and 117.9 µs. With
exciting windows (``make tb-full-excite``) the RTL gives 429.1 µs with no
window lost (``runs/jobseq-rtl.md``).

The correction queue is short because the eight groups finish their jobs at
different times. If all eight finished together, 32 corrections would take
32 × 52 ``cor_clk`` cycles, 13.5 µs. With updating windows the limit of
500 µs leaves 56.4 µs of margin, and 56.7 µs with one failed frame in
group 7. Frozen windows leave 63.6 µs.

Group closing after a lost frame
--------------------------------

A group runs an event once it has closed it. It closes event k when all four
windows of k are ready, when any frame of a later group of k or of another
event arrives, or 3,687 cycles (40 µs) after its first window of k arrived,
whichever comes first. The earlier rule closed only on a complete set, a
later event's window for the same group, or 150 µs (the later-event rule in
the model).

We ran 24 events (two bursts) with no fault and with one frame failing its
CRC in event 0, under both rules, on updating windows *(model, make
sched-model, which runs jc_sched --table --periods 2)*. Frozen windows give
the same windows lost and slack, and a latency 7.2 µs shorter, because they
skip the extraction (``runs/sched-model.md``).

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
     - 443.6
     - 81.4
     - 0
     - 0
     - 14.3
   * - Group close
     - chain 1 (group 0)
     - 443.6
     - 81.4
     - 1
     - 0
     - 14.3
   * - Group close
     - chain 29 (group 7)
     - 443.3
     - 81.4
     - 1
     - 0
     - 14.3
   * - Group close
     - chain 31 (group 7)
     - 443.3
     - 81.4
     - 1
     - 0
     - 14.3
   * - Earlier rule
     - none
     - 443.6
     - 81.4
     - 0
     - 0
     - 14.3
   * - Earlier rule
     - chain 1 (group 0)
     - 443.6
     - 161.7
     - 14
     - 13
     - −73.4
   * - Earlier rule
     - chain 29 (group 7)
     - 529.1
     - 161.7
     - 14
     - 13
     - −73.4
   * - Earlier rule
     - chain 31 (group 7)
     - 527.0
     - 161.7
     - 15
     - 14
     - −73.4

Under the group close rule the failed window is the only one lost. Group 7
closes event 0 when event 1's first frame arrives, 16.7 µs later than it would
have closed complete. Its three windows are correlated by then, and the job
starts 14.5 µs sooner than with four, because the correlation of a fourth
window would have taken longer than the wait for the close.

Under the earlier rule the group holds event 0 for about 150 µs, so event 2
finds both halves of a chain taken. From then on the group loses windows in
later events until the burst ends (13 windows more), and it recovers only in
the uplink. In the last event chain 28 finds no half, so the group waits
133 µs for its timeout, which puts its correction at 529.1 µs.

Window buffer halves
--------------------

A chain's window of event k+2 cannot start less than 300 µs after its window
of event k, because events start at least 22,500 words apart and a chain's
frame sits at the same place in every event. Two halves are enough when a half
is always freed within 300 µs.

- The least slack between a half being freed and the same chain's window k+2
  arriving is 14.3 µs with updating or frozen windows, with or without one
  failed frame in group 0 or group 7 *(model, make sched-model)*. A half is
  freed at the job's last update, and the next job starts after the settle
  round, so only the settle round lies between the updates of two jobs.
- The halves set the time a job may take. Up to 112 more cycles a job still
  lose no window, and 140 more lose 16 *(model, jc_sched --job-overhead N,
  the same with --frozen)*. The earlier budget of 512 cycles of per-job
  overhead was set with a job of 2,048 × 7 + 64 cycles and a correlator of
  536 cycles a window, and it no longer holds.
- Correlation matters through the first event of a burst, whose job cannot
  start before its last window is correlated. At 1,109 cycles a window (the
  least measured) the slack is 24.1 µs, and at 1,334 (the most over the lag
  range) 14.3 µs *(model, jc_sched --correlate N)*.

Link FIFO
---------

The link FIFO is written with one word per ``link_clk`` cycle, 150 M words/s,
idle words included. The deframer reads two words per ``est_clk`` cycle,
184.32 M words/s, and never stalls, because a frame with no free half is read
and discarded. The read side is therefore 22.9% faster than the write side,
and the FIFO holds only the words written during the pointer synchronizer's
latency. The read side sees a word 5 ``est_clk`` cycles after its write
(three pointer stages), which holds 150 / 92.16 × 6 = 9.8 words by
arithmetic, so a FIFO of 16 words leaves at least 6 words of margin. The
scheduling model still reads with 4 cycles, where its peak is 7 words
*(model, every run)*.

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
- A lock in the wrong lane-skew range, after a slip or a reset of the
  restart controller, steps the range in place one to four times, and each
  step loses two frames (8.3 µs). Header errors on the first two frames of a
  lock in the right range cost two steps. After a clock return the range
  kept fits unless the lanes moved in the gap. At the worst phase two steps
  give 987.6 µs and three give 995.9 µs, by arithmetic in the receiver
  chapter. Four steps would give 1,004.2 µs, which only a move of two bits in
  the gap could need and which we do not cover. The model does not simulate
  the range, and the testbench case ``tb_relock_header_errors`` runs the
  two-step case at the worst phase.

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
     - 1,334 cycles from take to finish
     - One correlator for groups p and p + 4, with the share unit's
       registered grant
   * - Group close timeout
     - 3,687 cycles
     - 40 µs, 13,824 cycles (150 µs) for the earlier rule
   * - Estimator job
     - The sequence under Job sequence
     - Configuration rows through the table's row server, priming rounds,
       2,048 × 7 cycles of updates and the settle round, repeated until
       every updated chain is queued and the job before has given its
       records. The halves are freed at the last update.
   * - Extraction request queue
     - 32 entries, 5 cycles a write, 5 cycles a read
     - One input register for the eight groups, with a registered
       round-robin pick among the offers. A group offers a chain in two
       cycles of its slot, and the register takes it in the second.
   * - Extraction
     - 167 cycles per chain, from the queue's read to the result
     - One unit shared by the eight groups, serving the queue in order.
       A group gives its records from 3 cycles after its last result.
   * - Record collection and crossing to ``cor_clk``
     - 5 ``est_clk`` + 6 ``cor_clk`` cycles
     - From the record offered, when the collector polls its group at once.
       The poll adds up to 7 cycles, and a group's records are 8 cycles apart.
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
