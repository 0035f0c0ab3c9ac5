Budgets
=======

The tracker is sized by a few rates: the link carries 20,000 words per
capture event, the estimator of each group needs 14,336 cycles per event, and
each chain has two window buffer halves. This chapter derives the margins of
those sizes for the capture contract of the link chapter, bursts of 12 events
150 µs apart in a DDDSU pattern at 30 kHz subcarrier spacing.

Figures marked *(model)* come from the scheduling model in ``model/src/sched``,
run through ``build/model/bin/jc_sched`` (``make cmodel``) at commit 5b4b442.
The model counts time exactly in ``est_clk`` cycles, ``link_clk`` words and
``cor_clk`` cycles, and steps the estimator's job sequence, the shared
extraction unit, the correlator share units and the record collector cycle by
cycle as the RTL does. Its settings are listed once, at the end of this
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
rounds alone already fall 5.6 µs behind events 150 µs apart. The rest of a
job adds to them, because the group takes its next job only when the records
of the last one are out. For one group alone *(model, jc_sched --periods 1
--events 1 --jobs)*:

.. list-table::
   :header-rows: 1

   * - Step of a job
     - Cycles
   * - Configuration rows, plan, alignment to the round, three priming rounds
     - 131 to 154
   * - Update rounds
     - 14,336
   * - Settle round and four extractions, to the last result
     - 728 (updating windows only)
   * - Round end, lag and snapshot rounds
     - 89
   * - Four records through the collector
     - 26 to 33

- With updating windows a job takes about 15,330 cycles (166.3 µs), so the
  estimator falls 16.3 µs behind per event. The budget is missed (next
  section).
- With frozen windows a job takes about 14,600 cycles (158.4 µs), 8.4 µs
  behind per event. The model's peak wait from a job being ready (closed and
  correlated) to its start is 91.4 µs *(model, make sched-model)*.
- Twelve jobs of updating windows use 2.0 ms of each 2.5 ms period (80%), so
  the average rate is not what fails. The backlog clears in the uplink before
  the next burst, and a 40-period run (``jc_sched --periods 40``, 480 events)
  gives the same worst latency as a two-period run, 525.4 µs with updating
  windows and 447.0 µs with frozen ones *(model)*.

Budget missed with updating windows
-----------------------------------

At full DDDSU load with every window updating its chain, the design as built
misses two budgets. The worst correction latency is 525.3 µs against 500 µs,
and 112 of 768 windows are lost for want of a free half, against none. The
least half slack is −57.4 µs *(model, make sched-model and sched_budget)*.
A copy of the top-level testbench whose full-length run sends exciting
windows showed the same in the RTL, with 160 of 1,536 windows lost and a worst
latency of 511.7 µs (``runs/sched-model.md``).

The cause is the job length. The extraction and the rounds after the updates
add about 850 cycles a job, and the group takes no job while they run. The
half slack that frozen windows leave is 6.1 µs, and the model loses windows
from 10 cycles of extraction a chain on *(model, jc_sched --extract N)*. The
fix we recommend is in the next section. It changes the estimator, and until
it is made the budget stays missed. The limits are unchanged.

``sched_budget`` checks the budget on updating windows and fails. It is in
the known failures. The other model tests run on frozen windows, which the
design keeps up with.

Recommended fix
---------------

We recommend that the lag move decided from window k be made before window
k + 2 instead of k + 1, in the reset round of job k + 2. The next job then
starts after the settle round, while the extraction, the move decisions and
the records of the last job run beside it. The settle round hands each
updated chain's extraction inputs to a queue of 32 requests at the shared
unit (two more EBRs). A record still waits for its extraction and for the
shared unit, so its latency keeps both. This and the other candidates were
run in the model at bfd4c3d *(model, make sched-candidates)*, and
``runs/sched-model.md`` lists them with the changes that the bit-exact
model, ``jc_rls`` and ``jc_extract`` would need.

Working the change through case by case (design review, rows L1 to L6) adds
these rules, which the model runs above do not include:

- The queue has its own 314-bit input register, written into the queue in
  five cycles, apart from the unit's request copy, which is busy for the
  167 cycles of every chain. A settle-round offer lasts one cycle on the
  shared pipeline's wires, so an offer that the queue cannot take is not
  acknowledged, and the settle round repeats, holding every slot, until
  every updated chain of the job is queued. A group has at most four
  requests queued, so 32 entries are enough, and the result carries the
  chain.
- A pending move carries the parity of the job that decided it and is made
  by the next job of that parity. A reset clears both pending moves, and a
  result of a job before the chain's last reset counts no move.
- ``lag_moved`` flags the record of the job whose reset round makes the
  move, in the model and in the RTL, so that a move cancelled by a reset
  flags no record whichever of the result and the reset decision comes
  first.
- The held flag of a chain that does not update is set at the settle round,
  after every result of the job before, and not at its row.
- A result that comes while a configuration row is in work waits in the
  result register until the row's decision is made.
- The finished job's flags, event, carrier, exponent, lag, skip count,
  largest diagonal, targets and lag settings are kept apart from the running
  job's. A reset decided while a result of the chain is out loads the hold
  counter after that result, with the ``hold_windows`` of the job that
  decided the reset.
- The lag is limited to -96 to 96 wherever it is set, so that the
  correlator's search and the sums of a lag and a pending move stay inside
  8 bits. A move beyond the limit counts as none.

Groups collide at the queue only when one has lost whole events. If group 1
loses its four frames in events 0 and 1, its event 2 job is runnable at
402.6 µs, 1.9 µs after group 0's starts *(model, jc_sched --lag-move
priming --periods 1 --jobs)*, and the two run back to back for the rest of
the burst. Their settle rounds are about six rounds apart, so the input
register takes group 1's offers while the unit works on group 0's chains,
and no round repeats. Settle rounds repeat only where two fall in the same
round. The later group then needs one more round a job, at most
9 × 28 = 252 cycles (2.7 µs) of half slack over a burst. A group overtakes
another only by losing about 2.25 events for each group between them
(16.7 µs of spacing against 7.4 µs of backlog an event), which takes its
own jobs out of the worst backlog, so a collision does not fall on the
worst window of a burst, whose group has lost nothing. When all eight
groups finish together, the last of 32 results comes about
32 × 172 = 5,504 cycles (59.7 µs) after its updates, inside the 6,208-cycle
bound of the estimator chapter.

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
   * - As built, updating windows
     - about 15,330
     - −66.2
     - −57.4
   * - As built, frozen windows
     - about 14,600
     - 5.1
     - 6.1
   * - Move before window k + 2, updating windows
     - 14,504
     - 14.4
     - 14.3

The model's as-built figure is less negative because lost windows shorten
the later jobs. With the fix a job is 139 cycles of first rounds, 14,336
update cycles and 29 cycles to the end of the settle round. That is 157.4 µs,
7.4 µs more than the event interval against 16.3 µs as built.

- No window is lost, with or without one failed frame in group 0 or group 7,
  apart from the failed frame itself *(model)*.
- The worst latency is 443.6 µs (event 11, chain 31), 56.4 µs inside the
  limit. Of that the extraction is 7.6 µs and the wait for the estimator
  81.3 µs *(model, jc_sched --lag-move priming --trace 11:31)*.
- A job may grow by 112 cycles before the slack falls to 2.1 µs, and 140 lose
  windows. Up to about 1,550 cycles a window each correlator cycle costs
  about four cycles of slack through ``W``, so the correlation may take about
  1,550 cycles (4.3 µs of slack) against the 1,334 that the correlator
  chapter gives. Beyond that the shared correlator falls behind, and at
  1,600 cycles the slack is gone, where four cycles each would leave
  2.9 µs. The shared unit must serve 32 chains within an event, which holds
  up to about 430 cycles an extraction *(model)*.
- 40 periods give the same figures, and the testbench's frame plan gives
  429.9 µs and 22.5 µs of slack *(model)*.

Moving the lag one window later leaves one more window per move fitted
beyond the move threshold, so ``make acceptance`` must be run again on the
changed model before the RTL follows. The least job sequence (no measure or
snapshot round, rows read ahead, records beside the next job) adds 11 µs of
slack on top, and a correlator twice as fast 29 µs, but neither fixes the
budget alone *(model)*.

Correction latency
------------------

Latency runs from a window's last sample to the last bit of its correction
frame. The worst window is one of the last group of the last event of a
burst. Its steps are below *(model, jc_sched --frozen --trace 11:31 and
jc_sched --trace 11:28)*, with the first estimates of the same steps. With
updating windows, chains 29 to 31 of event 11 found no free half, so chain 28
waited 35.9 µs for the group's timeout and had the extraction to itself.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen, event 11 chain 31 (µs)
     - Updating, event 11 chain 28 (µs)
     - First estimate (µs)
   * - Capture end to the frame's header accepted (send delay 2,504 words,
       then the earlier frame slots)
     - 145.96
     - 133.46
     - 150 with the next step
   * - Rest of the frame, link FIFO and CRC check
     - 4.10
     - 4.10
     - 1
   * - Group close
     - 0
     - 35.90
     -
   * - Correlation of the group's windows after the last one
     - 45.46
     - 0
     - 12.5
   * - Wait for the estimator
     - 91.37
     - 190.86
     - 62
   * - Configuration rows and first rounds
     - 1.41
     - 1.45
     -
   * - RLS over the group's event
     - 155.56
     - 155.56
     - 155.6
   * - Extraction
     - 0
     - 2.20
     - 8.4
   * - Lag, snapshot and record collection
     - 1.31
     - 0.98
     -
   * - Correction queue and frame
     - 1.79
     - 0.74
     - 14
   * - Total
     - 446.97
     - 525.26
     - 403

The top-level testbench's full-length run (``make tb-full``) gives a worst
latency of 433.0 µs and a peak wait of 128.0 µs from a job's last frame to its
start (``runs/record-path.md``). Its windows are frozen, and its frames are
sent 1,280 words earlier than the contract's latest with random idle words
between them. The model with the same frame plan, frozen windows and a
correlator time within the range measured at small lags gives 433.3 µs at the
same window (event 35, chain 31) and 128.2 µs *(model, jc_sched --frozen
--periods 4 --stall 40 --correlate 1116)*. The frozen worst case above is
13.7 µs longer because the frames come as late as the contract allows and
each window takes the correlator's longest time.

The correction queue is short because the eight groups finish their jobs at
different times. If all eight finished together, 32 corrections would take
32 × 52 ``cor_clk`` cycles, 13.5 µs. With frozen windows the limit of 500 µs
leaves 53.0 µs of margin, and 53.3 µs with one failed frame in group 7.

Group closing after a lost frame
--------------------------------

A group runs an event once it has closed it. It closes event k when all four
windows of k are ready, when any frame of a later group of k or of another
event arrives, or 3,687 cycles (40 µs) after its first window of k arrived,
whichever comes first. The earlier rule closed only on a complete set, a
later event's window for the same group, or 150 µs (the later-event rule in
the model).

We ran 24 events (two bursts) with no fault and with one frame failing its
CRC in event 0, under both rules, on frozen windows *(model, make sched-model,
which runs jc_sched --table --periods 2)*. The same table with updating
windows is in ``runs/sched-model.md``. There both rules lose windows without
any fault, so it shows the missed budget, not the rule.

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
     - 447.0
     - 91.4
     - 0
     - 0
     - 6.1
   * - Group close
     - chain 1 (group 0)
     - 447.0
     - 91.4
     - 1
     - 0
     - 6.1
   * - Group close
     - chain 29 (group 7)
     - 446.7
     - 91.4
     - 1
     - 0
     - 6.1
   * - Group close
     - chain 31 (group 7)
     - 446.7
     - 91.4
     - 1
     - 0
     - 6.1
   * - Earlier rule
     - none
     - 447.0
     - 91.4
     - 0
     - 0
     - 6.1
   * - Earlier rule
     - chain 1 (group 0)
     - 447.0
     - 170.8
     - 14
     - 13
     - −81.6
   * - Earlier rule
     - chain 29 (group 7)
     - 534.1
     - 170.9
     - 14
     - 13
     - −81.6
   * - Earlier rule
     - chain 31 (group 7)
     - 534.1
     - 170.9
     - 15
     - 14
     - −81.6

Under the group close rule the failed window is the only one lost. Group 7
closes event 0 when event 1's first frame arrives, 16.7 µs later than it would
have closed complete. Its three windows are correlated by then, and the job
starts 14.5 µs sooner than with four, because the correlation of a fourth
window would have taken longer than the wait for the close.

Under the earlier rule the group holds event 0 for about 150 µs, so event 2
finds both halves of a chain taken. From then on the group loses windows in
later events until the burst ends (13 windows more), and it recovers only in
the uplink. In the last event chain 28 finds no half, so the group waits
133 µs for its timeout, which puts its correction at 534.1 µs.

Window buffer halves
--------------------

A chain's window of event k+2 cannot start less than 300 µs after its window
of event k, because events start at least 22,500 words apart and a chain's
frame sits at the same place in every event. Two halves are enough when a half
is always freed within 300 µs.

- With frozen windows the least slack between a half being freed and the
  same chain's window k+2 arriving is 6.1 µs, with or without one failed
  frame in group 7 *(model, make sched-model)*. A half is freed at the job's
  last update, so the extraction and the rounds after it do not hold it, but
  they delay the next job and so the freeing of every later half.
- With updating windows the least slack is −57.4 µs and windows are lost
  (Budget missed with updating windows).
- The halves set the time a job may take. With frozen windows up to 56 more
  cycles a job still lose no window, and 64 more lose 16 *(model, jc_sched
  --frozen --job-overhead N)*. The earlier budget of 512 cycles of per-job
  overhead was set with a job of 2,048 × 7 + 64 cycles and a correlator of
  536 cycles a window, and it no longer holds.
- Correlation matters through the first event of a burst, whose job cannot
  start before its last window is correlated. At 1,109 cycles a window (the
  least measured) the frozen slack is 15.9 µs, and at 1,334 (the most over
  the lag range) 6.1 µs *(model, jc_sched --frozen --correlate N)*.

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
     - The job sequence of ``jc_rls``
     - Configuration rows through the table's row server, priming rounds,
       2,048 × 7 cycles of updates, settle, extraction, lag and snapshot
       rounds, four records. The halves are freed at the last update.
   * - Extraction
     - 167 cycles per chain, offer taken to result
     - One unit shared by the eight groups, with its round-robin pick. A
       group offers a chain in two cycles of its slot and waits for its
       results before its next job.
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
