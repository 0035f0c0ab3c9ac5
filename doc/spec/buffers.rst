Window buffers and group scheduling
===================================

Each ``jc_group`` instance (parameter ``GROUP``, 0 to 7) serves chains
``4*GROUP`` to ``4*GROUP+3``. It stores their windows, decides which buffer
half each frame goes to, hands each window to the lag correlator that it
shares with group ``GROUP`` ± 4, and gives the estimator one job per capture
event. Everything runs on ``est_clk``.
The correlator's arithmetic is in the correlator chapter of this
specification. This chapter covers the memories, the ownership of each half,
the event rule, the correlator's schedule and the ports.

Buffers
-------

Every chain has 512 reference rows and 512 feedback rows of 48 bits.
A row holds two consecutive samples, sample ``2r`` in bits 23:0 as ``{q, i}``,
as on the deframer bus. Rows 0 to 255 are half 0 and rows 256 to 511 are
half 1, so a chain's row address is ``{half, row}``. The group keeps the four
chains in one reference RAM and one feedback RAM of 2,048 rows, addressed by
``{chain, half, row}``. Each RAM is inferred and maps to six DP16KD in
2048x9 mode, 54 bits wide with 6 bits unused, so a group uses 12 EBRs.
Reference and feedback are separate RAMs so that the estimator can read them
at addresses that differ by the lag.

Every RAM has one write port, used only by the deframer bus, and one read
port, shared by the estimator and the correlator. A read and a write never
meet on one address, because a half is written only while it is free of
every reader (see *Half ownership*).

Write side
~~~~~~~~~~

The group registers the ``dfr`` bus once at its input. All the rules in this
chapter are stated on that registered bus, one cycle behind the deframer.
The group takes the frames whose header chain has ``chain[4:2] == GROUP`` and
uses the headers of every other frame only for the event rule.

An accepted frame writes each row with ``row_valid`` at address
``{chain, half, row}`` of the two RAMs, reference row to the reference RAM
and feedback row to the feedback RAM. Rows of a frame that was not accepted
are ignored. A row that comes in the same cycle as ``done`` is still written.
The group relies on the deframer for the row count, so a frame that ends with
``ok = 1`` has written all 256 rows.

Read port
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rd_en``
     - in
     - Estimator read in this cycle
   * - ``rd_chain[1:0]``
     - in
     - Chain within the group
   * - ``rd_ref_addr[8:0]``
     - in
     - Reference RAM address ``{half, row}``
   * - ``rd_fb_addr[8:0]``
     - in
     - Feedback RAM address ``{half, row}``
   * - ``rd_ref[47:0]``
     - out
     - Reference row, two cycles after ``rd_en``
   * - ``rd_fb[47:0]``
     - out
     - Feedback row, two cycles after ``rd_en``

``rd_ref`` and ``rd_fb`` are registered outputs. They hold the data of the
read made two cycles earlier, and are not defined in cycles that follow no
estimator read, because the correlator's reads go through the same
registers. The estimator must read only halves in the *estimating* state of
its current job, and reads at most once every 7 cycles.

The estimator always has the port. In a cycle with ``rd_en`` both RAMs are
read at chain ``rd_chain`` and the estimator's addresses, and the correlator
does not read. A refused correlator read is repeated in the next cycle.

Correlator port
~~~~~~~~~~~~~~~

The correlator sits in ``jc_group_share`` with the other group of its pair.
Its reads use the port above, and its grant rule is in the correlator
chapter.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``corr_pending``
     - out
     - The correlation queue is not empty
   * - ``corr_free``
     - in
     - Registered grant, the group may take its queue head in this cycle
   * - ``corr_take``, ``corr_index[2:0]``
     - out
     - The queue head ``{chain, half}`` is taken
   * - ``corr_finish``, ``corr_result``
     - in
     - The group's window is done, with its results
   * - ``corr_rd_request``, ``corr_rd_chain[1:0]``, ``corr_rd_ref_addr[8:0]``,
       ``corr_rd_fb_addr[8:0]``
     - in
     - Correlator read of one row of both RAMs
   * - ``corr_rd_grant``
     - out
     - ``corr_rd_request && !rd_en``, data on ``rd_ref`` and ``rd_fb`` two
       cycles later

Half ownership
--------------

Each of the group's eight halves (four chains, two halves) is in exactly one
of six states. Along with its state a half holds the event number from
its frame header, a flag that marks it as a member of the open event, the
queue entry of its closed event, and the correlator's results.

.. list-table::
   :header-rows: 1

   * - State
     - Owner
     - Meaning
   * - free
     - none
     - May be given to a new frame
   * - writing
     - deframer bus
     - Rows of an accepted frame are being written
   * - ready
     - scheduler
     - The frame ended with ``ok = 1`` and waits in the correlation queue
   * - correlating
     - correlator
     - The correlator is reading the window
   * - waiting
     - scheduler
     - Correlated, waits for its event's job
   * - estimating
     - estimator
     - Named in the job in progress

A half moves only along the transitions below. Nothing else changes a
half's state.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - free
     - writing
     - A frame of this chain is accepted (see *Frame arrival*) and this is the
       chain's lowest-numbered free half
   * - writing
     - ready
     - ``done`` with ``ok = 1``. The half joins the tail of the correlation
       queue.
   * - writing
     - free
     - ``done`` with ``ok = 0``, or a ``start`` that comes while the frame is
       still being written
   * - ready
     - correlating
     - The half is at the head of the correlation queue and the correlator
       is idle
   * - correlating
     - waiting
     - The correlator finishes the window and its results are stored
   * - waiting
     - estimating
     - The job of the half's event is accepted (``job_valid`` and
       ``job_ready``)
   * - estimating
     - free
     - ``job_done``

Link loss reaches the group only as a frame that ends with ``ok = 0``,
because the deframer ends every started frame. It therefore frees the half
being written and nothing else. Halves of earlier frames keep their state
and go on to their job, and the open event closes by the rules below.

Correlation queue
~~~~~~~~~~~~~~~~~

Ready halves are correlated in the order their frames ended, which is
ascending event and chain order. The queue holds half numbers
(``2*chain + half``) and is eight entries deep, so it never fills. A half
that enters the queue in a cycle raises ``corr_pending`` from the next
cycle, and the queue head is taken in a cycle with ``corr_free`` while the
group's correlator use is not busy.

Group events
------------

An event is *open* from the first frame of this group that carries its
number until it closes. Only one event is open at a time. A closed event
that still has a window waits in the *event queue* for its job, and events
leave that queue in the order they closed. At most one job is in the
estimator at a time.

The group also keeps the newest event it has opened. An event number ``a``
is *newer* than ``b`` when ``(a - b) mod 2^16`` is between 1 and 32,767.

Frame arrival
~~~~~~~~~~~~~

A ``start`` on the registered bus is handled as follows, in this order.

#. A frame of another group closes the open event if its event number
   differs from the open event, or if its group is higher than this one.
   A frame of a lower group with the open event's number is ignored.
#. A frame of this group with the open event's number joins the open event.
   It is accepted if its chain has no member of the open event, its carrier
   equals the open event's carrier, and its chain has a free half.
   Otherwise it is dropped and counted.
#. A frame of this group with any other number closes the open event. If
   its number is newer than the newest event, or if the newest event is not
   valid, it opens its event in the same cycle, and is accepted if its chain
   has a free half. An event opened by a frame that finds no free half
   still opens, and its timer runs.
#. A frame of this group whose number is not newer than the newest event
   is dropped as stale and counted. It opens nothing.

A dropped frame's rows and ``done`` are ignored. The newest event becomes
not valid in any cycle in which the group holds nothing (no open event, an
empty event queue, no job offered or in progress and every half free), so
that the group follows a restart of the ASIC's event numbering once it has
drained. A frame that opens an event in that same cycle wins, and the newest
event stays valid with its number.

Closing an event
~~~~~~~~~~~~~~~~

The open event closes at the first of the following:

* every chain of the group has a member in the ready, correlating or
  waiting state,
* a frame arrival that closes it as listed above,
* its timer reaches ``cfg.timeout`` cycles (default 3,687, which is 40 µs)
  and no member is being written.

The timer counts the cycles since the opening ``start``, and the timeout falls
due in the cycle in which that count reaches ``cfg.timeout``. A
``cfg.timeout`` of 0 acts as 1. A timeout that falls due while a member is being
written waits for that frame's ``done``, whatever its outcome. A frame that
joins the event in the cycle in which the timeout falls due is accepted, and
the closure then waits for its ``done``.

When the event closes, its members are the halves that hold it after that
cycle's write outcome. If there is at least one, the event enters the event
queue and its members are marked with that queue entry. If there is none,
the event is dropped with no job and counted. The queue holds eight events,
which is enough because every queued event holds at least one half.

Issuing the job
~~~~~~~~~~~~~~~

The event at the head of the queue is offered to the estimator when all its
members are waiting, no job is offered and no job is in progress. In that
cycle the group registers the job and raises ``job_valid``. When
``job_valid`` and ``job_ready`` are both high the members go to estimating,
the event leaves the queue and ``job_valid`` falls. The job stays in
progress until ``job_done``, which frees every estimating half. The next
job is not offered before that, so the estimator never holds two. A
``job_done`` with no job in progress is ignored.

.. list-table::
   :header-rows: 1

   * - Job field
     - Value
   * - ``event_id``, ``carrier``
     - From the opening frame's header
   * - ``present[c]``
     - Chain ``c`` has a member
   * - ``half[c]``
     - The member's half, 0 when not present
   * - ``excite[c]``, ``peak_far[c]``, ``peak_lag[c]``
     - The correlator's results for the member, 0 when not present
   * - Any other field
     - 0

A chain without a member is a frozen slot. The job is held unchanged while
``job_valid`` is high.

Events therefore run in the order they opened, which is ascending event
order. An event is offered only after every earlier event has left the
queue and its job has finished, so no half of an older event is held when a
job is offered. We therefore free no halves at that point. The RTL asserts
in simulation that every held half's event is not older than the offered
job's, and that every half named in the job holds the job's event.

Cycle rules
~~~~~~~~~~~

Every decision in a cycle is made from the registered state and that
cycle's inputs, and takes effect at the next edge. Where two of them meet
in one cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Meeting in one cycle
     - Outcome
   * - ``job_done`` and a frame that needs a free half
     - The halves freed by ``job_done`` count as free, and the frame may
       take one of them
   * - ``done`` of one frame and ``start`` of the next
     - The ending frame's outcome is applied first. The new frame cannot
       take the half that just ended.
   * - ``done`` with ``ok = 0`` of the open event's only member and a
       ``start`` that closes the event
     - The event has no member after the cycle, so it is dropped with no
       job
   * - ``done`` with ``ok = 1`` that completes all four chains, and a
       ``start`` that closes the event
     - The event closes once, with the member
   * - Timeout and a ``start`` that joins the event
     - The frame joins, and the closure waits for its ``done``
   * - Timeout and a ``start`` of a newer event
     - The open event closes and the new one opens in the same cycle
   * - ``done`` with ``ok = 1`` and the correlator becoming idle
     - The half is taken in the cycle after next at the earliest, once the
       share unit has seen ``corr_pending`` and granted
   * - Last member reaching waiting and the issue check
     - The job is offered in the next cycle
   * - ``job_done`` and the issue check
     - The next job is offered in the next cycle at the earliest
   * - A cycle in which the group holds nothing and a ``start`` that opens
     - The newest event takes the frame's number and stays valid

Reset
~~~~~

``est_rst_n`` is asserted asynchronously and released on ``est_clk``. While
it is low every half is free, no event is open, both queues are empty, no
job is offered or in progress and ``job_valid`` is low. Frames on the bus
during reset are lost, and a frame whose ``start`` came during reset is
ignored until the next ``start``. RAM contents are not cleared, and a read
returns whatever the RAM holds. The estimator is reset by the same signal,
so no job crosses a reset.

Correlator schedule
-------------------

The correlator takes one ready half of either group at a time and runs its 64 lags in two
passes of 32, lags ``L`` to ``L+31`` first and ``L-32`` to ``L-1`` second,
with ``L`` the chain's ``lag`` input sampled when the half is taken. Each
pass reads rows 0 to 255 of both RAMs in order, the reference one sample a
step and the feedback signs a block of 16 rows ahead of their use. The
arithmetic of a pass, the autocorrelation in the first pass and the spectrum
check during the second are in the correlator chapter. The table of expected
``rho2`` is a copy of the model's ``RHO2_EXPECT``, which the smoke testbench
compares entry by entry.

A window takes 1,109 to 1,123 cycles (12.0 to 12.2 µs), as measured over 213
windows by the smoke testbench (``make test-group-smoke``, 12 normal events
and the directed cases, seed 1). Frames are 384 cycles apart, and the four
windows of a group arrive back to back, so the last one is correlated about
4 x 1,116 - 3 x 384 = 3,312 cycles (36 µs) after its frame ends. In the same
run the jobs of the 12 normal events were offered 3,496 to 3,519 cycles after
the group's last frame ended, with frames closer together than the link
allows. The latency budget allowed 12.5 µs for this step.

We ran the scheduling model with the measured window times in place of its
536 cycles (``jc_sched --periods 2 --correlate-overhead N``, a window taking
512 + N cycles):

.. list-table::
   :header-rows: 1

   * - Cycles per window
     - Worst correction latency
     - Longest hold of a half
     - Least slack to window k+2
   * - 536 (model default)
     - 390.7 µs
     - 252.4 µs
     - 60.1 µs
   * - 1,123 (this correlator)
     - 416.1 µs
     - 277.8 µs
     - 34.7 µs
   * - 1,250 (the former correlator)
     - 421.7 µs
     - 283.4 µs
     - 29.1 µs

The limit is the specification's 0.5 ms. With one failed frame in group 7
(``--fail 0:29``) the worst latency at 1,123 cycles is 415.8 µs, with one
window lost.

With two groups on one correlator, a window can wait for the other group's
window. In normal traffic it does not, because group p's four windows are
done before group p + 4's first frame ends. The waits and the arithmetic are
in the correlator chapter.

The correlator reads only when its row buffers have room, and keeps only
the signs of the feedback. An estimator read refuses the correlator's read
in that cycle, and the correlator asks again. It needs a row of each RAM
every two steps, the feedback rows of a block ahead of their use, and the
estimator takes at most one read in seven, so the refusals cost it little.

Configuration and status
------------------------

``group_cfg_t`` and ``group_stat_t`` are in ``rtl/group/jc_group_pkg.sv``.
Configuration is quasi-static in ``est_clk``.

.. list-table::
   :header-rows: 1

   * - Configuration field
     - Width
     - Default
     - Meaning
   * - ``timeout``
     - 16
     - 3,687
     - Cycles from the opening frame's start to the event timeout
   * - ``corr``
     - 46
     - 
     - Correlator thresholds ``energy_min``, ``peak_min``, ``margin_shift``,
       ``rho1_max`` and ``rho2_tol``, with the meanings and defaults of the
       correlator chapter

Every pulse below is one cycle long and comes one cycle after the cycle of
its decision. Each comes at most once per frame header or per event, so at
most one cycle in 384. The levels are registered the same way.

.. list-table::
   :header-rows: 1

   * - Status field
     - Kind
     - Meaning
   * - ``accepted``
     - pulse
     - A frame of this group was given a half
   * - ``drop_busy``
     - pulse
     - A frame of this group found no free half
   * - ``drop_stale``
     - pulse
     - A frame of this group was not newer than the newest event
   * - ``drop_duplicate``
     - pulse
     - A frame of this group joined an event in which its chain has a member
   * - ``drop_carrier``
     - pulse
     - A frame of this group had another carrier than the open event
   * - ``failed``
     - pulse
     - An accepted frame ended with ``ok = 0`` or was cut by a ``start``
   * - ``closed_timeout``
     - pulse
     - The open event closed by its timer
   * - ``closed_empty``
     - pulse
     - A closed event had no member and was dropped
   * - ``partial``
     - pulse
     - A job was offered with a frozen slot
   * - ``free_halves[3:0]``
     - level
     - Number of free halves
   * - ``queued[3:0]``
     - level
     - Events in the event queue

Protocol model
--------------

The ownership and event rules were model-checked with Murphi (Rumur) before
the scheduler RTL was written. ``make model`` runs both models. Their size,
state counts and run times are in the run record ``runs/murphi.md``.

* ``group_msg.m`` takes one message at a time: frame start of this group or
  of a lower or higher group, frame done good or bad, link loss, timeout,
  closure, correlation start and done, job issue, job accept and job done.
  A message that finds a half in a state that does not expect it is an
  error.
* ``group_cycle.m`` is the scheduler cycle by cycle, with the same
  decisions, bypass and queues as ``jc_group_sched``. Every cycle chooses a
  bus action (idle, done, start, or done with start), an estimator action
  (none, ``job_ready``, ``job_done``), the correlator and the timer. The
  correlator choice finishes a busy correlator or grants an idle one, so
  with ``GRANT`` set a ready half can wait any number of cycles for its
  start, as it can behind the other group of its pair.

Both are at two chains, two halves per chain and three event numbers, which
is the smallest size at which frames meet in one half, two events are held
at once and an older event is held while a newer one arrives. They check
ownership (the writer, the correlator and the estimator each own exactly
their halves, and no half is freed twice), data (an offered job names
exactly the waiting halves of its event, every queued event holds a window,
one window per chain and event), order (jobs ascend between drains) and
that the group can always drain. The models leave out:

* the carrier in the cycle model (the message model keeps it),
* the timer's length, which either model lets fall due at any cycle after
  the opening,
* event numbers that wrap, because three numbers cannot wrap,
* the row data and the read port, which the ownership invariants cover,
* the drain check in the cycle model under ``make model``, because it takes
  about eleven minutes. ``make model-liveness`` runs it.
* the wait for the grant in the cycle model under ``make model``, which runs
  it with ``GRANT`` clear (a ready half starts in the first idle cycle)
  because the wait takes it from 180 s to about 260 s. ``make model-grant``
  runs it with the wait. Every scheduler decision treats the *ready* and
  *correlating* states alike, and the finish may come at any cycle, so to
  the scheduler a wait for the grant looks like a longer correlation and the
  quicker run loses no decision.
* the other group of the pair and the share unit, which the cycle model
  replaces by the free choice of grant. Their rules are tested by the pair
  testbench below.

We had to decide the following, and the rules above say so:

* a timeout waits for the done of a member being written, so an event's
  members are final when it closes,
* a frame that joins in the cycle the timeout falls due is kept,
* the emptiness of a closing event counts that cycle's write outcome,
* an empty event is dropped at closure, so a queued event always has a
  window and the event queue can never overflow,
* one job at a time, so no older half can be held when a job is offered,
* a ``start`` while a frame is being written fails that frame,
* link loss is a frame that ends with ``ok = 0``, with no port of its own,
* the newest event becomes not valid when the group has drained.

Each of the first three was checked by planting its opposite in a copy of a
model. The checker then finds the traces listed under *Tests*, and ``make
model`` fails unless it does.

Sizes
-----

Two halves per chain are enough. A half of event k is freed at most 255 µs
after its frame ends (1 µs in the deframer, 36 µs of correlation, 62 µs
behind earlier events in a burst and 155.6 µs of estimation), and the next
event that needs the same half (k+2) cannot arrive before 300 µs. A frame
that still finds no free half is dropped and counted.

The estimator takes one read in 7 cycles and the correlator one in two, so
the shared read port is never short.

Tests
-----

The verification of this block needs at least the cases below. The cases
marked *model* come from the protocol models in ``model/murphi`` and are the
shortest traces we found for the hazard.

Our own smoke testbench (``sim/group``, ``make test-group-smoke``) runs one
group with a share unit of its own (``sim/group/jc_group_solo.sv``) through a
version of every case except the burst at the estimator's full 14,336 cycles
and the 1 ms of silence after a link loss, which it shortens to the timeout.
It compares each job's presence bits with the frames sent, every estimator
read with the data written, and the correlator's results and internal sums
of every window with the C++ model. ``make group-sim-long`` ran it over eight
seeds of 60 events each and compared 5,894 windows with no difference. The
CI test ``group-smoke-bad`` shows it failing on a scheduler without the
free-half bypass.

A four-state run in Icarus (``make test-group-x``) takes the group as yosys
elaborates it through reset and two events of 32 frames, and checks in every
cycle after reset that no bit of ``job_valid``, ``job`` or ``stat`` is
unknown. ``group-x-bad`` shows it failing on a scheduler whose ``job_valid``
has no reset value.

The pair testbench (``make test-group-pair``) runs groups 2 and 6 on one
shared correlator beside each group with its own, on the same bus, and
requires the same jobs from both. The correlator chapter describes it.

``make group-lockstep`` runs the group RTL of an earlier commit
(``GROUP_LOCKSTEP_REF``, 554de45 by default) beside every ``jc_group`` and
``jc_group_share`` of the smoke testbench (eight seeds of 60 events), the
pair testbench, the share unit's testbench and the top-level cases
``tb_smoke``, ``tb_burst_excite``, ``tb_reset_est`` and ``tb_lag_move``
(``sim/group/jc_group_lockstep.sv``). Both copies start from the same
power-up values, and every output is compared in every cycle, in reset too.
A reference whose correlator counts minus products at empty window bits must
fail the smoke run. The target is outside CI, because a checkout may have no
history.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Full event
     - Four good frames of event k, then the estimator accepts and finishes
     - One job with ``present = 1111``, every half free after ``job_done``
   * - Lost frame mid-group
     - Chain 1 of four ends with ``ok = 0``
     - Job with ``present = 1101``, ``partial`` pulses, next event unaffected
   * - Last group, lost frame
     - Group 7, chain 31 missing, no later frame
     - Event closes ``cfg.timeout`` cycles after the first start, job with
       ``present = 0111``
   * - No free half
     - Two events held per chain (job held off by ``job_ready = 0``), third
       event arrives
     - Third event's frames dropped with ``drop_busy``, both earlier jobs
       run in order
   * - Free half on ``job_done``
     - ``job_done`` in the same cycle as the registered ``start`` of a frame
       whose chain has no other free half
     - The frame is accepted into a half freed by ``job_done``
   * - Stale and late frames
     - A frame of event k-1 after event k opened, and a frame of event k
       after k closed
     - Both dropped with ``drop_stale``, no job for them
   * - Duplicate chain
     - Two frames of chain 0 in one event
     - The second is dropped with ``drop_duplicate``
   * - Carrier mismatch
     - Chain 1's frame of the open event with another carrier
     - Dropped with ``drop_carrier``
   * - Link loss mid-frame
     - Chain 2's frame ends with ``ok = 0`` after 100 rows, no frames for
       1 ms
     - Event closes by timeout with chains 0 and 1, chain 2's half free
   * - Numbering restart
     - After the group drains, an event number older than the last one
     - Accepted and run
   * - Frames of other groups
     - While event k is open: a lower group's frame of event k, then a
       higher group's frame of event k, and in another run a lower group's
       frame of event k+1
     - The first leaves event k open, the second and the third close it
   * - Lags over the whole range
     - ``lag`` values from -128 to 127, white, narrowband, idle, two-block
       and near-threshold windows
     - ``excite``, ``peak_far`` and ``peak_lag`` equal the model's for every
       window
   * - Read priority
     - Estimator reads every 7 cycles on the chain being correlated
     - Every estimator read returns its row two cycles later, and the
       correlator's results equal the model's
   * - Read collision
     - Estimator reads every 7 cycles while the correlator streams a window
       of another chain
     - Every estimator read returns its row two cycles later, and the
       correlator's results equal the model's
   * - Bursts
     - Twelve events 150 µs apart with the estimator at 14,336 cycles an
       event
     - No frame dropped, jobs in ascending event order
   * - Reset mid-traffic
     - ``est_rst_n`` low during a frame and during a job
     - All halves free, no ``job_valid`` after release, first frame after
       reset accepted
   * - First cycle after reset
     - ``start`` in the first cycle after ``est_rst_n`` rises
     - Frame accepted into half 0
   * - Timeout while writing (*model*)
     - Chain 0 opens event k, the timeout falls due while its rows are still
       being written
     - The event closes in the cycle of chain 0's ``done``, and its job
       names chain 0
   * - Join when the timeout falls due (*model*)
     - Chain 0 opens event k, and chain 1's registered ``start`` of event k
       comes in the cycle the timeout falls due
     - Chain 1 is accepted, chain 0's cut frame is freed, and the event
       closes at chain 1's ``done`` with chain 1 in the job
   * - Good done with a closing start (*model*)
     - Chain 0's ``done`` with ``ok = 1`` and the ``start`` of chain 0's frame
       of event k+1 in the same registered cycle
     - Event k is queued with chain 0 and gets its job, then event k+1
