Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second reading
of the plan against the requirements found four more cases (rows S1 to S4). The
change to one shared RLS pipeline and one shared extraction unit was worked
through the same way before it was built (rows E1 to E4). The first routing
attempts of the whole image gave two more (rows I1 and I2). Sharing one lag
correlator between groups p and p + 4 was worked through before it was built
(rows C1 and C2). Moving the lag move one window later, with the extraction,
the move decisions and the records beside the next job, was worked through
before it was built (rows L1 to L6). The bit-exact and scheduling models
and the RTL follow it. Row G1 is the gain jump after a lag move, which model
runs showed after the move was built. The link receiver's in-place flip of
the lane-skew range was worked through the same way once built (rows K1 to
K5). Rows R1 to R4 are faults of the Ethernet reset and the late marking that
were worked through when they were fixed, and row T1 is a fault of the place
and route tool. Rows T2 to T4 come from path walks of the placed image. Rows H1 to H3 were found when the
hand-off documents and the counter crossing were checked against the RTL,
row H4 when the fix of H1 was written, row H5 when the interface document
was checked against the RTL once more,
rows V1 and V2 when a release run of the pipeline testbench failed, and rows
G2, H6 and T5 from cases worked through after release 1.0. Each row gives the failing case, its severity, the fix and the test or
run that covers it. The status column says whether that test exists and what
it last showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Gain and phase read from the plain tap sum are biased. Full-load OFDM
       with a pure delay of 0.5 sample reads 0.23 dB high, and half-band load
       reads 2.2 to 2.7 degrees off.
     - high
     - Gain, phase and delay are read through a correction for the reference
       spectrum. Windows outside the corrected range do not update.
     - Model acceptance run (``make acceptance``), step test at full and
       partial load with delays over ±0.6 sample
     - 200 of 200 full-load runs and 200 of 200 partial-load runs within
       0.1 dB, 0.5 degree and 0.01 sample (``runs/model-acceptance.md``)
   * - 2
     - At lag 20 the first 21 updates read the other buffer half, which holds
       another window, and the gain reads 0.4 dB low.
     - high
     - The estimator never leaves its half and skips any update whose
       regressor would leave the window, max(|L|+1, 2) per window.
     - Model test ``model-tracker_lags`` and the acceptance lags run;
       testbench case ``tb_large_lag``
     - model: 2, 3 and 21 skips at lags 0, 2 and 20, and a fit that reads
       the other half instead comes out 0.35 dB low. Testbench: skip count,
       lag and estimates equal the model in 96 of 96 records
       (``runs/extract-tb.md``)
   * - 3
     - With captures only in downlink, 4,800 windows a second cannot be met if
       events are 208.33 µs apart, and queuing in the ASIC breaks 0.5 ms.
     - high
     - Events at least 150 µs apart and at most 12 in 2.5 ms. The estimator
       takes 155.6 µs an event and falls at most 62 µs behind in a burst.
     - Scheduling model run (``runs/sched-model.md``); full-length Verilator
       run with DDDSU bursts reporting worst latency and peak backlog
     - Met. Model: with the job sequence of rows L1 to L6, updating
       windows give 443.6 us worst latency, 0 of 768 windows lost and
       14.3 us of half slack, frozen windows 436.4 us
       (``runs/sched-model.md``, 041c717). RTL: ``make tb-full-excite``
       (updating windows, 48 events) passes with 429.1 us worst latency, no
       window lost and 1,536 of 1,536 records equal to the model, against
       511.7 us and 96 of 384 jobs short of a window before, and ``make
       tb-full`` (noise windows) gives 422.4 us (``runs/jobseq-rtl.md``).
   * - 4
     - A CRC failure on one chain makes its group pair event k with event
       k+1, and three chains then miss 500 µs on every later event.
     - high
     - Halves carry their event number. A group runs an event when it is
       complete or closed (row S1), and a missing chain is a frozen slot.
     - Testbench case ``tb_crc_mid_group`` checking every later correction's
       event number and latency
     - passes, worst latency 370.0 us (``runs/tb-top.md``)
   * - 5
     - In an idle stretch the sign correlation peaks at a random lag, so most
       chains re-acquire and move their lag after three windows.
     - high
     - Only exciting windows count toward a lag move or a re-acquisition. A
       reset chain repeats its held correction until it has fitted enough
       exciting windows.
     - Model test ``model-tracker_idle`` and the acceptance idle run;
       testbench case ``tb_idle_1ms``
     - model: no lag move, reset or state change after 1 ms and 100 ms of
       idle. Testbench passes, 224 records with no lag move or
       re-acquisition (``runs/tb-top.md``)
   * - 6
     - A one-bit lane slip or an ASIC serializer restart fails every header
       check while the clock detector still sees edges, and nothing recovers.
     - high
     - Repeated frame-lane or header failures also declare link loss and take
       the discard, hold and retrain path.
     - Testbench cases ``tb_slip_data_lane``, ``tb_slip_frame_lane``,
       ``tb_clock_gap``
     - pass, relock 115.0, 115.0 and 114.9 us (``runs/tb-top.md``)
   * - 7
     - With ``est_clk`` in reset alone an SPI write waits on a handshake that
       is never acknowledged, and a read returns a stale value as current.
     - high
     - Every SPI response starts with each domain's reset state. Accesses to
       a domain in reset or a busy handshake are refused with a sticky error.
       Both ends of a handshake reset together.
     - Testbench cases ``tb_reset_<domain>`` for each domain alone, with an
       access during the reset and one in the first cycle after it ends
     - est, cor, eth and ctl pass. The link case found that a software link
       reset did not show in the status byte, which is fixed; link registers
       stay accessible as the control chapter specifies (``runs/tb-top.md``)
   * - 8
     - A two-register target change is read half new about once in twenty,
       and a 230 µs history dump spans a rewrite of the ring.
     - medium
     - The configuration table has a shadow bank swapped at a window boundary
       by a commit. A history read freezes its chain's ring by handshake.
     - Testbench cases ``tb_cfg_every_window`` and ``tb_history_dump``
     - history dump passes. Every fetched row is consistent, and 160 of 160
       records equal the model (``runs/extract-tb.md``)
   * - 9
     - A Gray write pointer changing every 6.67 ns, bounded by one ``est_clk``
       period (10.85 ns), can be read as a word never written.
     - medium
     - The bound is the shorter of the two periods, and the spread between
       bits is checked as well.
     - ``flow/cdc_check.py`` on every routed run; CI test
       ``flow-cdc-selftest`` shows it failing on a planted long path
     - self-test passes and fails as planted. On the routed image it
       failed at 71642b0 on two crossings (fixed) and passed on seeds 1 to
       4 at ac7b50c (``runs/impl-route.md``). Since b4078b0 it also
       requires every endpoint that nextpnr times between two clocks to be
       found, and bounds RAM words by two read periods. It found all 1,057
       on seed 1 at 07f236a (``runs/impl-paths.md``). On seed 3 of the
       release netlist at 38d0065 it found all 1,047 and failed on one bus,
       the link slips into their ``ctl_clk`` copies through a multiplexer,
       fixed in the RTL at 6b64dc9 (``runs/release.md``). At 7ae2bd7 it
       found all 1,069 on each of eight seeds, passed on seeds 2 to 5, and
       failed on seeds 1, 6, 7 and 8 on the raw queue's RAM word through the
       UDP sender's packet choice (up to 16.196 ns against 16 ns), which
       807b6f4 registers before the choice. With it, at ca86b8e and
       0733b10, it found all 1,069 and passed on each of the eight seeds
       that finished routing (``runs/release-ca86b8e.md``). At 3446326 seed
       4 it passed; at 7df40c9 seed 2 it found all 1,069 and failed on the
       link restart unit's delay load strobes into five data lanes' delay
       cells (up to 7.161 ns against 6.666 ns) and one bit of the Ethernet
       configuration crossing (8.014 ns against 8.000 ns)
       (``runs/release-7df40c9.md``). At 715ac5e the delay controls pass
       two ``link_clk`` flops before the delay cells (a9a5471), and a
       ``jc_hs_bus`` held bus is bounded by its handshake latency, two
       destination periods, as the plan states (the selftest passes one at
       1.5 periods and fails one at 2.5). The check found all 1,059 and
       passed on seeds 1 to 4, the delay controls at 3.049 ns at most against
       6.666 ns and the Ethernet configuration bus at 4.805 ns against
       16 ns (``runs/release-715ac5e.md``)
   * - 10
     - A relock of the full 1 ms leaves no time to take the next frame within
       1 ms of the clock's return.
     - medium
     - Resuming means accepting the next frame, with the first fresh
       correction at the normal latency after it. The plan's 300 µs relock
       budget is too long: the longest time with no frame start at full DDDSU
       load is 720.8 µs, so a relock that just misses a frame start takes the
       next one 1,020.9 µs after the clock returns. Relock is budgeted at
       250 µs (worst case 970.9 µs), see the budgets chapter.
     - Testbench case ``tb_relock_worst_phase`` reporting the relock time
     - passes, relock 117.7 us and resume 834.1 us (``runs/tb-top.md``)
   * - S1
     - Events 150 µs apart with chain 1's frame lost in event 0. Group 0 waits
       for event 1 or 150 µs, so it runs until about 306 µs. Event 2's frame
       for chain 0 then finds both halves held and is dropped, and the loss
       repeats through the burst. With the lost frame in group 7 (chain 29)
       the worst correction leaves 512.1 µs after capture in the scheduling
       model, against the case's estimate of about 520 µs. With the loss in
       group 0 the worst is 395.3 µs, with 14 windows lost.
     - high
     - A group closes an event when all four windows are in, when a frame of
       a later group or of another event arrives, or 40 µs after its first
       window, and runs it once the received windows are correlated.
     - Scheduling model run with one lost frame in group 0 and group 7, plan
       rule against new rule; testbench case ``tb_crc_mid_group``
     - Scheduling model confirms the case under the plan's rule and shows
       one window lost and at most 396.6 µs under the new rule
       (``runs/sched-model.md``); testbench case ``tb_crc_mid_group``
       passes
   * - S2
     - Light traffic in two narrow equal blocks at ±30.72 MHz has zero
       lag-one autocorrelation, so it passes the check, but x(n+1) + x(n-1)
       is nearly zero. The three-tap correlation is nearly singular, P winds
       up to its bound, and the cross-correlation has near-equal peaks at
       every second lag, so the chain can re-acquire two lags off with a
       180 degree phase error.
     - high
     - The check also measures the lag-two autocorrelation and rejects
       windows whose three-tap reference correlation is nearly singular. The
       correlation peak must beat every lag two or more away by a margin.
     - Model test ``model-tracker_case2``; the group's smoke test
       (``group-smoke``) feeds two-block windows at a quarter of the sample
       rate to the correlator RTL and compares every result with the model
     - the two-block traffic gives no update and no re-acquisition; with the
       checks off it gives 77 re-acquisitions and a 153 degree phase error.
       The RTL correlator's results equal the model's on those windows
   * - S3
     - Banks A and B start equal. A commit of a new target for chain 0 makes
       B active. A later commit of chain 1 makes A active, whose chain 0 row
       still holds the old target, so chain 0 silently reverts.
     - high
     - After every group has switched, the active bank is copied into the
       new shadow bank. Table writes and commits are refused until the copy
       is done.
     - Control unit testbench (``sim-ctl``), Murphi model of the commit
       (``make ctl-model``), testbench case ``tb_cfg_double_commit``
     - the second commit keeps the earlier rows in all three. The testbench
       case gives 128 of 128 records equal to the model
       (``runs/extract-tb.md``)
   * - S4
     - The plan says only that the ASIC captures "baseband". If the reference
       is taken before the ASIC's corrector, the loop settles halfway, with
       0.5 dB left of a 1 dB drift.
     - high
     - The link format specifies that the reference is captured after the
       corrector and that corrections are absolute.
     - Closed-loop model test ``model-tracker_closed_loop``
     - settles within 0.006 dB and 0.08 degree of the target; with the
       reference taken before the corrector it ends 1.5 dB off
   * - E1
     - One pipeline that takes a slot every cycle for all eight groups gives
       each group a slot every 8 cycles. An event then takes 2,048 x 8
       cycles, 177.8 µs, against events 150 µs apart, so a burst of 12 events
       leaves the last one about 306 µs behind and its corrections miss
       0.5 ms.
     - high
     - The pipeline serves groups 0 to 6, so each keeps its slot every 7
       cycles and its 155.6 µs event. Group 7 keeps its own fourteen-multiplier
       core, 106 multipliers in all.
     - Differential testbench ``est-pipe-diff`` (pipeline against seven
       cores); full-length run ``make tb-full``
     - ``est-pipe-diff`` passes, 3,999,887 P and 1,999,943 tap and spectrum
       comparisons (``runs/pipe-diff.md``). ``tb-full`` worst latency 429.9 µs
       at 70e6ca0 (``runs/extract-tb.md``)
   * - E2
     - The pipeline finds the group in phase 6 from group 0's phase. If two
       wrappers counted the same phase, for example after one was reset alone,
       the pipeline would take one group's slot in place of another's and
       update a chain with another chain's samples, with no error seen.
     - high
     - Each wrapper's phase counter starts at (7 - g) mod 7 from the shared
       estimator reset, and nothing resets one wrapper alone. Each group's
       inputs are registered in its own phase 6 and cleared otherwise.
     - Top-level testbench case ``tb_reset_est`` (a 20 µs estimator reset
       in mid traffic, then the records and corrections of the following
       events against the model)
     - passes with the other 18 CI cases (``runs/extract-tb.md``)
   * - E3
     - All eight groups can end their updates within a few cycles of each
       other, for example behind a burst. With one shared extraction unit the
       last chain then waits for 31 others.
     - medium
     - The wait is bounded at 32 x (167 + 27) = 6,208 cycles, 67.4 µs, and
       counted in the latency budget.
     - Extraction testbench ``est-extract`` with every requester at once;
       ``make tb-full``
     - worst wait measured 5,406 cycles with the registered take
       (``runs/extract-take.md``); ``tb-full`` worst latency 429.9 µs with
       the registered take (``runs/extract-tb.md``)
   * - E4
     - A setting written over SPI while updates are in flight is used by a
       standalone core from the next cycle of each step, but by the pipeline
       in other cycles, so group 7 and groups 0 to 6 would part for good after
       one write.
     - medium
     - Each group takes the estimator settings when it accepts a job and
       holds them to its next job. The pipeline carries each slot's settings
       with it.
     - ``est-pipe-diff``, with a 600,000-cycle run that writes settings at
       any time while each group takes them between its own jobs, and a run
       in which every group takes them at once, which must fail.
       ``tb_setting_mid_job`` in ``tb_plant``
     - passes, and the run that takes them at once fails as it must
       (``runs/pipe-diff.md``). The top-level case ``tb_setting_mid_job``
       writes settings during jobs and on accepts and passes, and fails on
       RTL copies that take them at once or a cycle late
       (``runs/tb-top.md``)
   * - I1
     - The image packs into 85% to 86% of the LUT sites. nextpnr's router2
       then stalls between 31,000 and 45,000 overused wires, and router1 still
       has half of its 328,354 arcs after 84 minutes. A build without group
       7's own core (72%) still has 9,371 overused wires after 42
       iterations.
     - high
     - Partly. The floorplan and the unit regions shorten the wiring. Groups
       p and p + 4 share one correlator and the collector ORs registered
       record ports, which brings the image to 76.7%, and each group keeps
       its own input register of the deframer bus. router2 runs with its
       alternate weights and without timing weights on a static placement.
       It still stalls near 20,000 overused wires, so the pipeline and
       group 7's own core, the largest parts of the overuse, have to come
       down further.
     - ``make pnr``
     - open: router2 between 18,800 and 19,800 overused wires from
       iteration 30 to 54 on d4c62df, router1 23,895 of 309,189 arcs left
       after 106 minutes on 23462b1 (``runs/impl-route.md``). At 868d687,
       with the estimator reset on a global line and the pipeline's sum
       registers beside their multipliers, seed 3 routed in 6,534 s, seed 2
       stalled with 72,746 arcs left, and seeds 1 and 4 did not leave the
       static placer's legaliser (``runs/place-868d687.md``). The legaliser stalled on small flop sets that each need
       a tile to themselves. At 261e181, with synchronous resets on LSR
       only for 256 flops or more and the reset blocks, all four seeds
       placed, seeds 1, 3 and 4 routed in 8,417, 5,951 and 7,683 s, and
       seed 2 had 705 arcs left after 8,724 s
       (``runs/place-a0822a7.md``)
   * - I2
     - Handshakes across unit boundaries were combinational: the collector's
       search into every wrapper's ready, the extraction unit's select of
       eight request valids into its state and datapath load, and the
       wrapper's ``job_done`` into its group's scheduler. With the units
       placed apart these paths took 14 to 20 ns in the estimator clock's
       10.85 ns.
     - high
     - The collector grants from a register, the extraction unit registers
       its take, and the wrapper drives every port to its group from a
       flip-flop with its cycle unchanged.
     - ``tb-collect``, ``est-extract``, ``est-port-bad`` and the 19
       top-level cases; ``flow/place_paths.py`` on a placed netlist
     - fixed as listed, all tests pass. The scheduler still has up to 8 LUT
       levels behind ``job_done``, and ``est_clk`` is 61 to 66 MHz after
       placement (``runs/impl-route.md``)
   * - C1
     - Two groups on one correlator both have windows waiting when it
       finishes. Frames back to back over three events do this, with group
       6's windows of one event still queued when group 2's of the next
       arrive. With a fixed priority for the lower group, group 6 waited
       through four of group 2's windows (5,688 cycles, 62 µs). A grant
       decided from both schedulers' queues in the same cycle would also
       put a path across tens of tiles into each scheduler's take.
     - medium
     - The share unit grants from a register, one cycle at a time, only
       while the correlator is idle or finishing. When both groups wait it
       grants the group that did not start the last window.
     - ``group-pair`` (groups 2 and 6, normal and back-to-back traffic) and
       ``group-pair-bad``, whose copy with a fixed priority must fail
     - passes, longest wait 2,272 cycles with no group passed twice. The
       fixed-priority copy fails (``runs/corr-share.md``)
   * - C2
     - The correlator samples the lag at the take, when the owner register
       still names the previous owner. Selecting the lag, the take index or
       the settings by that register centres a window of group 6 on group
       2's lags, so ``peak_far`` comes out wrong on every job after an
       owner change.
     - high
     - The take index and the lag are selected by the grant register. The
       settings and the read port are selected by the owner, which is steady
       from the take to the finish.
     - ``group-pair`` with different lags and thresholds per group, and
       ``group-pair-bad``, whose copy takes the lag from the owner must fail
     - passes, all 14 jobs equal to the groups with their own correlator.
       The copy fails on 13 jobs (``runs/corr-share.md``)
   * - L1
     - The queue is written from the extraction unit's request copy, which
       is also its working register for the 167 cycles of a chain, and a
       settle-round offer lasts one cycle on the shared pipeline's wires.
       Group 1 loses its four frames in events 0 and 1. Its event 2 job is
       runnable at 402.6 µs, 1.9 µs after group 0's starts (``jc_sched
       --lag-move priming --periods 1 --jobs``), and the two run back to
       back through the burst. If the unit queues a group's four offers
       before it starts, every settle round of group 1 falls in the
       167 cycles of group 0's first chain. If it starts at once, group 0's
       own chains 1 to 3 find the copy busy. No offer is retried, because the
       next job's updates overwrite the taps, so those windows get no
       estimate and no correction.
     - high
     - The queue has its own 314-bit input register, written into the queue
       in five cycles. An offer that it cannot take is not acknowledged, and
       the settle round repeats, holding every slot, until every updated
       chain of the job is queued. A group has at most four requests queued,
       so 32 entries are enough. The result carries the chain.
     - ``est-extract`` with two groups' settle rounds 170 cycles apart while
       the unit is busy, and with all eight groups in one round; the
       scheduling model with the queue, its write rate and the repeats, run
       with group 1's frames of events 0 and 1 failed
     - Model: ``sched_queue`` passes with group 1's frames of events 0 and
       1 failed (only those 8 windows lost, 443.6 us, no settle round
       repeated) and with a 10-cycle write (192 repeats, every request
       served), and its serving check fails without the repeat
       (``runs/sched-model.md``, 041c717). RTL: ``est-extract-queue``
       passes, two groups 170 cycles apart repeat no round, and all eight
       in one round repeat at most 7 rounds for one group with the last
       result 4,858 cycles after the updates (bound 6,208).
       ``est-extract-queue-rounds``: each group of a pair repeats one round
       at most, once the queue's pick takes offers in their first cycle
       only (``runs/jobseq-rtl.md``)
   * - L2
     - Window j + 1 of a chain decides a move (its second fit beyond the
       threshold) and job j + 2 re-acquires the chain (its third far peak),
       as a delay step of two samples or more can give. The model flags
       record j + 1 ``lag_moved``, and the reset of job j + 2 cancels the
       move. In a burst job j + 2's decision comes about 50 cycles after job
       j + 1's settle round and the first result about 150 cycles after, so
       the RTL counts no move for j + 1 and leaves the flag clear. With the group idle between the jobs the result comes
       first and the flag is set. The record depends on timing and cannot
       match the model in both cases.
     - high
     - ``lag_moved`` flags the record of the job whose reset round makes the
       move, in the model and in the RTL, as ``reacq`` does. A result only
       sets a pending move, and a reset clears a pending move unflagged.
       ``stat.lag_move`` pulses in that reset round.
     - Model test ``model-tracker_lag_tracking`` with that sequence;
       ``est-smoke`` with the same windows back to back and with the group
       idle between jobs, records against the model
     - Model: ``model-tracker_lag_tracking`` passes the sequence, and its
       copy that flags the deciding record (``model-lag-bad-flag_decider``)
       fails it. RTL: ``est-jobseq`` passes back to back, after gaps and
       over 357 offsets, with the cancelled move shown
       (``runs/jobseq-rtl.md``)
   * - L3
     - A chain's hold counter is 1. Its window k updates, and the model
       counts the hold down to 0. Window k + 1 is frozen, so the model's
       record k + 1 is not held. In a burst the RTL decides job k + 1's rows
       before job k's result has counted the hold down and sets ``held`` on
       record k + 1 from the old count.
     - medium
     - The held flag of a chain that does not update is set at the job's
       settle round, when every result of the job before is in, not at its
       row.
     - ``est-smoke`` with a hold that ends on an updated window followed by
       a frozen one, jobs back to back
     - Model: sets the flag as the rule does, since it runs a chain's jobs
       one after another (unchanged). RTL: ``est-jobseq`` passes with the
       hold ending on job 1's update and job 2 frozen and not held
       (``runs/jobseq-rtl.md``)
   * - L4
     - The sequencer has one chain in work and one write value for every
       per-chain register, because rows and results never came together.
       Events 160 µs apart, which the link contract allows, leave the group
       idle about 240 cycles after its settle round, so job k + 1's rows are
       fetched while job k's results come about every 172 cycles. When a row
       is acknowledged in the cycle of a result, the result takes the chain
       in work, and the row's chain is never decided and runs job k + 1 with
       job k's modes.
     - high
     - A result that comes while a row is in work waits in the result
       register until the row's decision is made. The rows of a job take
       about 70 cycles and two results of one group are at least 172 cycles
       apart, so one register is enough.
     - ``est-smoke`` with the next job offered at every cycle offset over
       the last job's extraction, records against the model
     - RTL only, since the model has no rows or results in time.
       ``est-jobseq``'s sweep passes, 888 rows acknowledged while results
       were due and 9 in the cycle of a result. The built register waits
       only for the cycle of a row's acknowledgement
       (``runs/jobseq-rtl.md``)
   * - L5
     - A commit changes chain 5's gain target between the row fetches of
       jobs k and k + 1. In a burst job k + 1 writes its rows about 100
       cycles before job k's first result, so job k's corrections are formed
       with job k + 1's targets. The model uses job k's rows, so the records
       differ after every such commit. A reset that job k + 1 decides while
       a result is out would also load the finished job's ``hold_windows``
       from the copy kept for that job's results.
     - medium
     - The finished job's targets (4 x 48 bits) are kept with its flags and
       settings. A deferred reset loads the ``hold_windows`` of the job that
       decided it.
     - ``tb_cfg_every_window`` with updating windows in a burst; a run of
       ``est-smoke`` that changes ``hold_windows`` at a re-acquisition
     - Model: forms each job's records with that job's targets and
       settings (unchanged). RTL: ``tb_cfg_every_window`` passes with 16
       records formed after the next job fetched another target, and
       ``est-jobseq`` shows the hold of a re-acquisition under the job's
       own ``hold_windows`` (``runs/jobseq-rtl.md``)
   * - L6
     - A chain at lag 127 whose fit stays beyond the threshold moves up.
       The RTL forms the lag in 8 bits and wraps to -128, while the model
       goes to 128, and the new rule's sums of the lag and a pending move
       wrap the same way. A correlator search centred above 96 gives peak
       lags beyond 127, which wrap in ``est_job_t``. The design as built has
       the same wrap, which the new rule inherits.
     - low
     - The lag is limited to -96 to 96 wherever it is set (base lag,
       re-acquisition and move), in the model and in the RTL, and a move
       beyond the limit counts as none.
     - Model test ``model-tracker_lag_tracking`` and ``est-smoke`` with a
       chain at lag 96 moving up
     - Model: ``model-tracker_lag_tracking`` passes at 96 and -96 and on
       base lags and peaks beyond the limit, and ``model-lag-bad-move_limit``,
       ``-base_limit`` and ``-reacq_limit`` fail it. RTL: ``est-lag-limit``
       and ``tb_lag_limit`` pass (``runs/jobseq-rtl.md``)
   * - G1
     - A delay step from 3.25 to 3.85 samples at full load (seed 20005)
       moves the lag from 3 to 4. The moved taps are the old fit cut down to
       the new regressor, and ``P`` still counts them as about 32 windows of
       data, so the move's record reads 1.49 dB against a truth of 0.5 dB
       and is released.
       Across the step and drift sweeps the move's record reads up to
       1.64 dB high, and records beyond 0.1 dB, 0.5 degree or 0.01 sample
       are released up to 119 windows after the move
       (``runs/lag-move-gain.md``, 15888dc).
     - high
     - On a move ``E`` becomes ``min(E + 9, 7)``, the hold counter is loaded
       with ``hold_windows``, and a held window counts no move, in the model
       and in the RTL. The reciprocal takes ``eg`` from -1 to 10, which the
       exponent step allows (estimator chapter, Derived margins).
     - ``model-tracker_move_settle`` and its planted copies
       ``model-move-bad-no_step``, ``-no_hold`` and ``-no_gate``, the
       exponent checks of ``model-tracker_rls``, ``est-smoke``,
       ``est-jobseq`` (chain 1 moves and is held), ``est-gamma`` and
       ``est-pipe-diff``
     - Model and RTL built. No released record of the test's cases is beyond
       the targets, and every planted copy fails it. ``est-jobseq`` fails on
       copies of the RTL without the step, the hold or the gate
       (``runs/lag-move-gain.md``, ec70ce3)
   * - G2
     - A change of load, for example 89 resource blocks to full load, leaves
       ``W`` and ``C`` with the old spectrum for about 128 windows and the
       taps with a fit to both loads for about 32, and the flat-block
       extraction reads the mixture wrongly. Records beyond the targets were
       released for up to 667 windows, by up to 15.7 degrees
       (``runs/load-change.md``).
     - high
     - A chain whose lag-one parts jump after a steady stretch holds its
       correction, and once the new load has stayed for 8 windows clears
       ``W`` and ``C``, raises ``E`` to at least 3 and holds for 63 windows.
       A jump before the load was steady marks the chain mixed, which then
       releases only a fit within 0.094 sample of its lag and restarts in
       the same way after 32 windows without a jump (estimator chapter,
       Restart after a change of load), in the model and the RTL.
     - ``model-load-changes``, ``model-tracker_load_change`` and its planted
       copies, ``est-jobseq`` (a 72-job load plan), ``est-load-bad``,
       ``est-mixed-bad``, ``group-smoke`` (the lag-one parts),
       ``est-pipe-diff`` (the clear slot)
     - single changes and loads that change every slot pass, with 70% of the
       slot-by-slot records held (``runs/load-slots.md``). The mixed flag
       has not had a review of its own
   * - K1
     - A board whose data lanes span three bits, one bit early to two bits
       late of the frame lane (the smoke testbench's), fits only the later
       of the two skew ranges. A one-bit early slip of the frame lane puts a
       lane three bits late, which fits neither, so every lock fails two
       headers, flips, fails two more and is lost, with no frame taken.
     - high
     - Four ranges (frame base 2 to 5), so any four adjacent offsets within
       three bits fit one. Each failed run of a lock with no header passed
       steps the range in place, and a lock that has tried all four sets
       ``skew_unfit``. A data-lane slip that widens a three-bit span still
       fits no range, which the receiver chapter states as a limit.
     - ``link-smoke-frame_early`` (slip early, then back through range 3),
       ``tb_slip_skew_range_late``, ``link-planted-base``
     - passes, next frame 128.1 µs after the early slip, relock 148.8 µs in
       the top-level case (``runs/link-relock.md``)
   * - K2
     - Header errors on the first two frames of a lock in the right range,
       with a lane at the end the flip drops, flip the range wrongly. Two
       more headers fail and the link is lost about 979 µs after the clock's
       return at the worst phase. The next lock trains after that event and
       flips back on its own first frames, well beyond the 1 ms.
     - medium
     - The second failed run of the lock steps back to the range it started
       in, and only a fifth is a loss. Two steps at the worst phase give
       987.6 µs.
     - ``link-smoke-header_noise``, ``tb_relock_header_errors``,
       ``link-planted-order``
     - passes, event 12 chain 4 taken 851.2 µs after the clock's return
       (``runs/link-relock.md``)
   * - K3
     - A reset of the est domain alone returns the header crossings' source
       toggles to zero. With an odd count the restart controller sees a
       false header pulse, so a wrong-range lock counts as having passed a
       header and is lost instead of stepping, and the next frame comes
       278 µs after the slip.
     - low
     - The receiving side of both crossings is held in reset with the est
       domain and two ``ctl_clk`` cycles after it. The est reset reaches only
       the first of two stages, which resets it no later than a cleared
       toggle can show.
     - ``link-smoke-est_reset``, ``link-planted-header_reset``
     - passes (``runs/link-relock.md``)
   * - K4
     - A range flip between reads of ``LINK_STATUS`` and ``LINK_SLIPS`` gives
       the old range with the new slips.
     - low
     - ``LINK_SLIPS`` carries copies of ``skew_range`` and ``frame_slip``,
       so one read gives a consistent set.
     - ``sim-ctl``, a step between the two reads
     - passes (``runs/link-relock.md``)
   * - K5
     - A lane error limit of 1 never brings the link up, and ``hold`` set in
       the cycle that a failed header run is seen gives ``loss_header``.
       The writer judged one word from the windows before training, and in
       a wrong-range lock a lane one word off gives one bad word at each
       frame edge, so the lane monitor won over the range flip.
     - low
     - The writer takes ``trained`` with its word compares, a limit of 1
       acts as 2, and ``hold`` gates ``loss_lane`` and ``loss_header``.
     - ``link-smoke-lane_limit_one``, ``link-smoke-hold_coincident``, the
       smoke testbench's checks on the first words after training and on
       loss pulses with ``hold``; ``link-planted-trained``,
       ``-lane_limit`` and ``-hold``
     - passes (``runs/link-relock.md``)
   * - R1
     - An Ethernet reset in the cycle before the estimator end takes a
       settings word of the UDP streamer clears the source word, so the
       estimator side can take a reset or mixed raw chain and enable bits.
     - high
     - ``jc_settings_bus``: the source word has no reset, the Ethernet end
       loads again 15 cycles after its release and starts no transfer while
       the estimator end is in reset.
     - ``sim-out-udp`` (48 resets of either end across a transfer),
       ``planted-out`` copy ``udp-settings-hold-reset``,
       ``tb_reset_eth_setting``
     - passes (``runs/out-reset.md``)
   * - R2
     - An Ethernet reset alone set ``udp_cfg`` to its defaults until the
       control unit sent it again, so the streams stopped and the estimator
       side took the defaults.
     - medium
     - ``udp_cfg`` is reset by ``ctl_rst_n`` only.
     - ``tb_reset_eth_setting`` check ``udp_setting_kept`` and its planted
       copy ``eth_copy_reset``, ``sim-ctl``
     - passes (``runs/out-reset.md``)
   * - R3
     - An estimator reset alone clears the drop counters' Gray count in
       several bits at once, so the Ethernet side can read a mixed count
       once.
     - low
     - One more register stage, and the count clears from a synchronized
       flag set by the source's reset.
     - None in simulation, which has no bit skew. The argument is in the
       UDP chapter and rests on the routed bound of the crossing check.
     - not tested
   * - R4
     - Taking the end of the capture symbol as the window's last sample
       leaves a correction up to one symbol late unmarked.
     - medium
     - The check uses the earliest window end that the slot and symbol
       allow, so no late correction is missed. A correction up to 29.2 µs
       inside the limit can be marked late.
     - ``tb_cor_late`` and its planted copy ``late_symbol_end``
     - passes (``runs/out-reset.md``)
   * - T1
     - nextpnr 0.11.1 adds the capture clock's delay through logic to the
       data arrival of a hold check, so a late capture clock hides a hold
       violation, and it has no delay for the global clock network. A
       planted pair whose hold fails by 2.4 ns prints no hold line.
     - high
     - The project's hold check on routed delays (``flow/hold.sh``) traces
       each clock to its source and walks the earliest data arrival with
       nextpnr's own minimum delays and the database's hold times.
     - ``flow-hold`` and ``flow-hold-bad`` (the planted pair fails by
       2.374 ns), run on every routed image by ``flow/impl_report.py``
     - passes. The image passed at 07f236a with 0.408 ns on every clock,
       with no global skew term (``runs/impl-paths.md``)
   * - T2
     - One synchronized estimator reset reaches every reset flip-flop of the
       domain through one inverter, so its recovery paths cross the die. On
       the placement of cde321c they were four of the five worst estimator
       unit pairs, up to 13.31 ns on the rough walk against 10.85 ns.
     - medium
     - Since abe68b9 the reset leaves its synchronizer on a global line (a
       DCCA), still one net, so every flip-flop leaves reset at the same
       edge; the control unit takes it at the synchronizer's flop
       (881dd2d). One kept leaf flop per unit (28, ce04dfa) had taken the
       reset paths off the walk's worst pairs, but flip-flops on different
       reset nets cannot share a slice, and the legalised placement grew by
       11% in wire and did not route in an hour on four seeds. The leaves
       were taken out; the correction and Ethernet domains keep two each.
     - The routed recovery paths of the estimator clock
     - fixed on the one routed seed of the global line: on seed 3 of
       868d687 no reset recovery path is among the 35 failing ``est_clk``
       unit pairs (``runs/place-868d687.md``). Before it, on seed 3 of the
       release run at 38d0065, the only seed that
       finished routing, 1-level paths from the estimator reset root fail
       by up to 2.30 ns (into ``cor_tx.drops``, ``udp_tx.raw_copy``,
       ``udp_tx.est_pack``, the extraction unit; ``runs/release.md``). At
       7ae2bd7 they fail by up to 3.601 ns on seed 1 (into the collector)
       and 1.392 ns on seed 2 (``runs/release-7ae2bd7.md``). At ca86b8e
       and 0733b10 the worst is 3.787 ns (ca86b8e seed 3, into
       ``udp_tx.est_pack``) and 0.181 ns the least (0733b10 seed 1, into
       the extraction unit) (``runs/release-ca86b8e.md``)
   * - T3
     - ``jc_count_sync`` takes bit i of the count as the parity of Gray bits
       i and up, and synthesis shares it into a ripple through 15 LUTs, the
       worst path of both output clocks on the placement of cde321c.
     - medium
     - Two registered steps (group parities, then each bit), with the
       source-live gate delayed by one cycle to keep its alignment.
     - ``sim-out-count-sync`` over every 16-bit count with mixed Gray samples
       at source resets, and its planted copies ``parity``, ``live_early``
       and ``live_late``
     - passes (``runs/count-sync.md``)
   * - T4
     - A reset root with only two leaves pulls neither to its loads. The
       trial placement at ce04dfa put the correction leaves about 100 columns
       from the correction pins (9.23 ns on the rough walk against 8.14 ns).
     - high
     - A placement region for the correction leaves (``cor_leaf``), found by
       the name that synthesis gives them. The region script stops if it
       finds none. The Ethernet root is held near the RGMII pins by the PHY
       reset pad that it also drives.
     - The rough walk of the release placements; the routed correction and
       Ethernet clocks
     - placed: on seed 1 of the release run at 38d0065 the correction
       clock's worst walked path is 8.96 ns, two carry chains in series in
       the correction queue, with no reset path above 8.14 ns. Routed on
       seed 3: the correction clock met (124.15 MHz) and no correction or
       Ethernet reset path is among the failing endpoints
       (``runs/release.md``. At 7ae2bd7 no correction reset path is among the failing
       endpoints of the eight routed seeds. On seed 5 the Ethernet
       flush synchronizer reaches three endpoints of the estimate queue's
       read side through four LUTs and fails by 0.725 ns
       (``runs/release-7ae2bd7.md``). At ca86b8e seed 5 one endpoint
       from the correction reset (``cor_pair_cor``) into the
       correction-state crossing fails by 0.509 ns; no other routed seed of
       ca86b8e or 0733b10 has a correction or Ethernet reset path among its
       failing endpoints (``runs/release-ca86b8e.md``). 7df40c9 takes the
       reset off the crossings' held buses; its routed seed 2 meets
       ``cor_clk`` and ``eth_clk`` (``runs/release-7df40c9.md``). At
       715ac5e ``eth_clk`` is met on seeds 1 to 4 and ``cor_clk`` on seeds 1
       to 3; seed 4 misses it by 0.629 ns inside the correction
       configuration crossing's destination, not on a reset path
       (``runs/release-715ac5e.md``)
   * - H1
     - ``IRQ_STATUS`` bit 10 (PHY interrupt) is set after every ctl reset
       without a PHY interrupt, because the level synchronizer's reset value
       sets its ``phy_int`` bit.
     - low
     - Fixed at e8569c8: the ``phy_int`` bit of the level synchronizer
       into ``ctl_clk`` resets low.
     - ``sim-ctl`` reads ``IRQ_STATUS`` after reset and expects the PHY bit
       clear, then pulls ``phy_int_n`` low and expects it set and cleared on
       write; ``sim-ctl-h1-bad`` builds ``jc_ctl`` with the old reset value and
       must fail the first check (it did at 8ae1cb7: got 1, want 0)
     - closed
   * - H2
     - ``radio_frame`` is one reference period wide and sampled by
       ``cor_clk`` at the same frequency with a fixed phase. On a board whose
       pulse edges fall at the sampling edge, every pulse can be missed.
     - high
     - None in the RTL. The board must meet the budget of the I/O timing
       chapter, which marks its figures as assumed.
     - none
     - open
   * - H3
     - A source reset of ``jc_count_sync`` shorter than two destination
       periods plus the routed skew lets a mixed Gray sample reach
       ``dst_count``.
     - low
     - None needed in ``jc_top``: the leaves hold ``est_rst_n`` low for at
       least three ``est_clk`` cycles (32.6 ns against about 24 ns). The
       minimum is stated in the UDP chapter.
     - ``sim-out-count-sync`` with ``+skew_all`` fails as expected on
       two-cycle resets (``runs/count-sync.md``)
     - stated limit
   * - H4
     - ``IRQ_STATUS`` bits 0 and 1 (reference and Ethernet PLL unlock) are
       set after every ctl reset with both PLLs locked, because the level
       synchronizer's lock bits start low and read as unlocked for two
       cycles.
     - low
     - Fixed at d1f2e37: the two lock bits of the level synchronizer reset
       high. The release run at 38d0065 has the fix.
     - ``sim-ctl`` expects both unlock bits clear after reset;
       ``sim-ctl-h4-bad`` builds ``jc_ctl`` with the lock bits starting low
       and must fail that check (it did at d1f2e37: got 3, want 0)
     - closed
   * - H5
     - A ``ctl_rst_n`` pulse in the middle of an SPI frame can end with CS
       still low. The target then decoded the rest of the host's frame as a
       new frame, which could write a register, and it took a frame whose CS
       fell during a board reset in the same way. A reference PLL unlock cuts
       a frame without the host knowing.
     - medium
     - Fixed at 3ec852f: the pin synchronizers have no reset and the last CS
       level resets low, so only a CS fall seen after the release starts a
       frame, and a fall in the first cycle after the reset is still taken.
       The MISO enable is gated by a reset flop, so MISO stays at high
       impedance while ``ctl_clk`` is stopped in the reset. The control
       chapter (SPI frame) and the register section state the rule.
     - ``sim-ctl`` (a burst cut after its first word, a frame begun in the
       reset, frames begun one and five cycles after it, for a board reset, a
       PLL unlock and a PLL unlock that stops ``ctl_clk``), ``tb_spi_cut``
       (the same at the pins for a board reset and a PLL unlock, planted by
       ``tb_plant_spi_cut``) and ``tb_reset_ctl`` (``reset_first_access``)
     - passes. ``sim-ctl`` and ``tb_spi_cut`` failed on the RTL of fcd27bb
       (``runs/spi-cut.md``, ``runs/reset-cut-tests.md``)
   * - H6
     - A reset of one side of ``jc_afifo`` cleared the other side's pointers
       and flags asynchronously, so a reader or writer that stays out of that
       reset (the correction framer during an est reset) could see the flag
       and word change between its clock edges and take a flushed word or a
       word mixed from two entries, with a good CRC.
     - high
     - Each side flushes through a chain in its own clock that the other
       side's reset reaches only at its first stage, with a release order
       that leaves both pointers at zero (clocks chapter). The crossing check
       requires every reset path between clocks to end at a synchronizer first
       stage within one destination period, or to be a listed exception.
     - ``sim-out-afifo`` (the other side's reset at eight phases of the
       watched clock), ``sim-out-afifo-plant``, ``flow-cdc-selftest`` (a
       planted reset into running logic)
     - passes. ``sim-out-afifo`` found 27 read-side and 41 write-side changes
       between own clock edges on the RTL of fcd27bb
       (``runs/reset-cut-tests.md``). The routed reset rule passes on seed 3
       of 261e181 with every first stage in a reset block, and fails on
       seed 4 on nine paths through the estimator reset's global line into
       a clear LUT (``runs/place-a0822a7.md``)
   * - T5
     - ``make pnr-seeds`` reported every seed but returned the last seed's
       status alone, so a release whose committed seed failed passed when
       seed 4 passed.
     - medium
     - Each seed's report status is kept, and ``flow/seeds_gate.py`` passes
       only when all four are reported and the committed seed and at least
       one other pass.
     - ``flow-seeds-gate`` (a planted failing seed 1 fails the gate and the
       recipe)
     - passes
   * - V1
     - The pipeline testbench gave group 1's reference core its power-up
       INIT in the first cycle, before the core's registered phase copies
       held valid values. Seed 3 lost it, and ``est-pipe-long`` failed with
       22,796 mismatches in group 1 in the release run. The image is not
       affected: group 7's phase counter is reset to 0 and its first slot
       comes six cycles after the release.
     - low
     - No slot in the testbench's first seven cycles, and the state after
       every INIT and HOLD slot is checked against the model.
     - ``est-pipe-diff`` (seed 3 must pass, ``warmup=0`` must fail);
       ``est-pipe-long``
     - passes (``runs/core-hold.md``)
   * - V2
     - A core of its own given ``PHASE_OFFSET`` 1 would sit in phase 6
       during reset with copies that read phase 0, and would lose chain 0's
       power-up INIT.
     - low
     - ``jc_top`` gives its only own core (group 7) offset 0, and
       ``jc_rls`` stops elaboration with ``$fatal`` when a core of its own
       is given any other offset.
     - ``lint-est-offset-bad`` elaborates ``jc_rls`` with a core of its own
       and offset 1 in Verilator and slang and must see both stop with the
       message
     - closed in the RTL, not yet in a routed image
