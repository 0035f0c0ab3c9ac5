# Scheduling model runs

These runs decide the group closing rule and the relock budget, and they check
the latency, backlog and half budgets against the design as built. The model
was built at commit 5b4b442 by `make cmodel` (g++ 12, `-O2`).

```
make sched-model                      # build/model/bin/jc_sched --table --periods 2
build/model/bin/jc_sched --earlier --table
build/model/bin/jc_sched [--frozen] --trace EVENT:CHAIN
build/model/bin/jc_sched --frozen --rule later-event --fail 0:29 --trace 11:31
build/model/bin/jc_sched [--frozen] --job-overhead N [--fail 0:29]
build/model/bin/jc_sched --extract N
build/model/bin/jc_sched [--frozen] --correlate N
build/model/bin/jc_sched [--frozen] --periods 40
build/model/bin/jc_sched [--frozen] --periods 1 --events 1 --jobs
build/model/bin/jc_sched [--frozen] --periods 4 --stall 40 --correlate 1116 [--extract 155]
build/model/tests/sched_rule
build/model/tests/sched_linkloss
build/model/tests/sched_budget
```

Each run is two DDDSU periods of 12 events 150 µs apart (24 events, 768
windows), with the ASIC sending each event as late as its contract allows,
unless the command says otherwise. The settings are those of the budget
chapter. "Updating" windows pass the excitation check, so every chain runs its
updates and its extraction. "Frozen" windows fail it, so the jobs run their
update rounds with no chain updating and skip the extraction.

## The model as built

The model had three simplifications that the design no longer matched. It
gave every group an extraction unit of its own at 92 cycles a chain, running
after the job while the group took its next one. It gave every group its own
correlator. And it counted 4 `est_clk` cycles for the record collection. It
also took a whole estimator job as 2,048 × 7 cycles plus a 64-cycle overhead,
and a correlator window as 512 + 24 cycles.

The model now steps these parts cycle by cycle as the RTL does:

- `jc_rls`: four configuration rows through the table's row server (which
  polls the eight groups), one cycle each for the plan and the decisions, a
  wait for the round end, the reset, measure and renormalization rounds, 512
  update rounds of 28 cycles, a settle round, the extraction, a lag round, the
  snapshot round and four records. The halves are freed at `job_done`, and
  the next job is taken when the records are out.
- `jc_extract`: the registered round-robin pick, the take in the next idle
  cycle, the acknowledgement a cycle later, the result 167 cycles after the
  take (152 + s after the acknowledgement, s = 14 at most). A group offers a
  pending chain only in phases 6 and 0 of that chain's slot, with its ring
  phase offset (groups 0 to 6 at 0 to 6, group 7 at 0), and leaves its
  extraction state at the first round end after its last result.
- `jc_group_share`: the registered grant, given only while the correlator is
  idle or finishing, and to the side that did not start last when both wait.
  A window takes 1,334 cycles from take to finish, the most the correlator
  chapter gives over the lag range.
- `jc_collect`: the pointer polls one group a cycle, the take follows a cycle
  later, records of a group are 8 cycles apart, and a record enters the
  crossing to `cor_clk` 5 cycles after it is offered when it is polled at once.

`Settings` keeps each earlier simplification (`Estimator::fixed`,
`shared_correlator`, `polled_records`, and the cycle counts), and
`earlier_settings()` (`jc_sched --earlier`) selects all of them. With it the
tool prints the earlier burst table line for line, and `sched_rule` uses it
to show that its job-order check fails on the per-group extraction.

## Against the top-level testbench

The full-length testbench run (`make tb-full`, `runs/record-path.md`) gives a
worst latency of 433.0 µs and a peak backlog of 128.0 µs. We rebuilt the
testbench at 0ca2aff with print statements for job takes, `job_done` and
records, and got the same figures. Its windows are white noise with a
feedback that is not correlated with the reference, so they fail the
excitation check. The first record of a job came 92 to 99 cycles after
`job_done`, which leaves no time for an extraction. Its frames are also sent
1,280 words earlier than the contract's latest, with 0 to 40 idle words after
each frame.

The model run with the same frame plan, frozen windows and a correlator time
within the range measured at small lags, 1,109 to 1,123 cycles (`--frozen
--periods 4 --stall 40 --correlate 1116`) gives:

```
worst latency 433.3 us (event 35 chain 31), peak backlog 92.7 us, 1 queued, 1536 estimated, 0 lost (0 no free half), ...
peak wait from the last frame to the job 128.2 us, peak extraction after the last update 0.0 us
```

With 1,109 and 1,123 cycles the worst latency is 433.3 and 433.7 µs.

The testbench's backlog is measured from the last frame of a job to its
start, as the second line is. Its jobs held the estimator 14,463 to 14,491
cycles from take to `job_done`, and its first records came 92 to 99 cycles
after `job_done`. The model gives 14,462 to 14,490 and 92 to 99 cycles.

To see the extraction in the RTL, we ran a copy of the testbench, built
outside the tree, with `tb_full` sending the delayed white windows of
`tb_cfg_every_window` (lag 0, amplitude 1,500), which excite every chain. The
first record of a job then came 767 or 771 cycles after `job_done`, which the
model reproduces exactly with 155 cycles an extraction (s = 2). That run fails:

```
tb: 5205 correction frames, 1376 fresh, worst latency 511.7 us, peak backlog 201.2 us
FAIL cor_latency              12 of 1376
     chain 29 event 11 correction 509.2 us after capture, limit 500 us
FAIL job_present              96 of 384
     group 0 event 8 job has present e, the deframer passed f
```

The `job_present` failures are the windows lost for want of a half (chain 0
of event 8 in the first of them). All 1,536 records, those of the lost
windows included, were equal to the model (`est_model`).

| Run | Worst latency | Windows lost | Peak wait, last frame to job |
|---|---|---|---|
| Testbench, noise windows | 433.0 µs | 0 | 128.0 µs |
| Model, frozen, testbench frame plan | 433.3 µs | 0 | 128.2 µs |
| Testbench copy, exciting windows | 511.7 µs | 160 | 201.2 µs |
| Model, updating, testbench frame plan, `--extract 155` | 512.0 µs | 161 | 201.7 µs |

The remaining difference is within 0.5 µs and one window. The testbench's
clocks drift by up to 100 ppm, and its correlator time varies by a few cycles
with the lag and the estimator's reads.

## Budget missed with updating windows

With updating windows a job holds the group's estimator for about 15,330
cycles (166.3 µs), against 13,824 cycles between events. The steps of a group
alone, from one event (`jc_sched --periods 1 --events 1 --jobs`):

| Step | Cycles |
|---|---|
| Configuration rows, plan, alignment, three priming rounds | 131 to 154 |
| Update rounds | 14,336 |
| Settle round and four extractions, to the last result | 728 |
| Round end, lag and snapshot rounds | 89 |
| Four records | 26 to 33 |

The estimator falls 16.3 µs behind per event, so by the end of a burst the
two halves of a chain no longer cover the wait. `sched_budget` fails:

```
as built: worst latency 525.3 us (event 11 chain 28), peak backlog 216.2 us, 2 queued, 656 estimated, 112 lost (112 no free half), longest hold 391.8 us, least slack -57.4 us, FIFO peak 7 words
FAIL 768 windows estimated, none lost
FAIL every correction within 500 us
FAIL every chain's half is free before its window k+2
```

Frozen windows take about 14,600 cycles (158.4 µs) a job and stay inside the
budget, with 6.1 µs of half slack.

| Model | Worst latency | Windows lost | Peak backlog | Least slack |
|---|---|---|---|---|
| Earlier (`--earlier`) | 390.7 µs | 0 | 68.8 µs | 60.1 µs |
| Earlier, correlator at 1,334 cycles | 425.1 µs | 0 | 68.8 µs | 25.5 µs |
| As built, frozen windows | 447.0 µs | 0 | 91.4 µs | 6.1 µs |
| As built, updating windows | 525.3 µs | 112 | 216.2 µs | −57.4 µs |

The second row is `--earlier --correlate 1334 --correlate-overhead 0`. The
record path's fifth cycle was not run on its own.

## Group closing rule

The earlier rule (`--rule later-event`) closed a group's event on a complete
set, a later event's window for the same group, or 150 µs. With one CRC
failure mid-group it keeps the group waiting for the next event, so a chain's
window of event k+2 finds both halves taken, and the losses continue for the
rest of the burst. The group close rule closes on a complete set, on any frame
of a later group or another event, or 40 µs (3,687 cycles) after the first
window.

This is the output of `make sched-model`, unchanged. The `sched-record` CI
test checks that it still matches the model.

| Rule | Windows | Case | Worst latency (us) | At event, chain | Peak backlog (us) | Jobs ahead | Windows lost | No free half | Longest hold (us) | Least slack (us) |
|---|---|---|---|---|---|---|---|---|---|---|
| group close | updating | no fault | 525.3 | 11, 28 | 216.2 | 2 | 112 | 112 | 391.8 | -57.4 |
| group close | updating | chain 1 fails (group 0) | 525.3 | 11, 28 | 216.5 | 2 | 109 | 108 | 392.1 | -57.4 |
| group close | updating | chain 29 fails (group 7) | 535.8 | 11, 28 | 216.1 | 2 | 109 | 108 | 398.5 | -68.0 |
| group close | updating | chain 31 fails (group 7, last) | 553.2 | 11, 30 | 234.3 | 2 | 113 | 112 | 420.3 | -89.6 |
| later event | updating | no fault | 525.3 | 11, 28 | 138.4 | 1 | 112 | 112 | 391.8 | -57.4 |
| later event | updating | chain 1 fails (group 0) | 527.0 | 11, 28 | 235.2 | 2 | 114 | 113 | 466.4 | -143.9 |
| later event | updating | chain 29 fails (group 7) | 612.4 | 11, 31 | 235.0 | 2 | 118 | 117 | 466.0 | -143.6 |
| later event | updating | chain 31 fails (group 7, last) | 613.7 | 11, 31 | 238.6 | 2 | 119 | 118 | 465.5 | -145.4 |
| group close | frozen | no fault | 447.0 | 11, 31 | 91.4 | 1 | 0 | 0 | 310.5 | 6.1 |
| group close | frozen | chain 1 fails (group 0) | 447.0 | 11, 31 | 91.4 | 1 | 1 | 0 | 310.5 | 6.1 |
| group close | frozen | chain 29 fails (group 7) | 446.7 | 23, 31 | 91.4 | 1 | 1 | 0 | 310.5 | 6.1 |
| group close | frozen | chain 31 fails (group 7, last) | 446.7 | 23, 31 | 91.4 | 1 | 1 | 0 | 310.5 | 6.1 |
| later event | frozen | no fault | 447.0 | 11, 31 | 91.4 | 1 | 0 | 0 | 310.5 | 6.1 |
| later event | frozen | chain 1 fails (group 0) | 447.0 | 11, 31 | 170.8 | 2 | 14 | 13 | 394.0 | -81.6 |
| later event | frozen | chain 29 fails (group 7) | 534.1 | 11, 31 | 170.9 | 2 | 14 | 13 | 394.0 | -81.6 |
| later event | frozen | chain 31 fails (group 7, last) | 534.1 | 11, 31 | 170.9 | 2 | 15 | 14 | 389.9 | -81.6 |

On frozen windows the rule decides as before: the group close rule loses the
failed window only, and the earlier rule loses 13 or 14 more for want of a
half and reaches 534.1 µs. On updating windows both rules lose windows
without any fault, so these rows show the missed budget, not the rule.
`sched_rule` runs both rules on frozen windows with the chain 1 and chain 29
failures and requires the group close rule to lose one window and keep every
correction under 500 µs, and the earlier rule to fail that check.

Under the earlier rule the worst frozen window (event 11, chain 31) spends its
time as follows. Chain 28 of that event found no free half, so group 7 waited
for its 150 µs timeout.

```
| Capture end to header accepted | 1657.03 | 1802.99 | 145.96 |
| Rest of the frame and CRC | 1802.99 | 1807.10 | 4.10 |
| Group close | 1807.10 | 1940.49 | 133.40 |
| Correlation of the group's windows | 1940.49 | 1940.49 | 0.00 |
| Wait for the estimator | 1940.49 | 2031.69 | 91.20 |
| Configuration rows and first rounds | 2031.69 | 2033.15 | 1.45 |
| RLS over the group's event | 2033.15 | 2188.70 | 155.56 |
| Extraction | 2188.70 | 2188.70 | 0.00 |
| Lag, snapshot and record collection | 2188.70 | 2190.06 | 1.36 |
| Correction queue and frame | 2190.06 | 2191.18 | 1.12 |
| Total | 1657.03 | 2191.18 | 534.15 |
```

## Per-job overhead and extraction time

`--job-overhead N` now adds N cycles to the job sequence ahead of the update
rounds. On frozen windows the halves last up to 56 more cycles a job.

| Added cycles a job | Frozen: worst latency (µs) | Frozen: lost | Frozen, chain 29 fails: lost | Frozen: least slack (µs) |
|---|---|---|---|---|
| 0 | 447.0 | 0 | 1 | 6.1 |
| 32 | 450.5 | 0 | 1 | 2.7 |
| 56 | 454.2 | 0 | 1 | 0.0 |
| 64 | 457.3 | 16 | 16 | −2.8 |
| 256 | 479.3 | 64 | 64 | −21.6 |
| 512 | 514.8 | 112 | 110 | −51.4 |

`sched_rule` checks that 256 added cycles run a chain out of halves. On
updating windows the extraction alone is too long. With the extraction set
to N cycles a chain (`--extract N`), windows are lost from 10 cycles on.

| Extraction (cycles a chain) | 5 | 10 | 40 | 120 | 155 | 167 |
|---|---|---|---|---|---|---|
| Windows lost | 0 | 16 | 64 | 80 | 64 | 112 |
| Worst latency (µs) | 454.2 | 457.6 | 469.4 | 509.2 | 472.0 | 525.3 |

Once windows are lost the jobs have fewer chains and the load falls, so the
losses do not grow steadily with the extraction time.

## Correlation time

| Correlator (cycles a window) | Frozen: worst latency | Frozen: least slack | Updating: lost |
|---|---|---|---|
| 536 (earlier model) | 412.3 µs | 40.7 µs | 64 |
| 1,109 (least measured) | 437.2 µs | 15.9 µs | 96 |
| 1,334 (most over the lag range) | 447.0 µs | 6.1 µs | 112 |

## Relock budget

The first relock budget was 300 µs, on the assumption that the next frame
follows within 1 ms of the clock's return. That fails at full DDDSU load. If
relock ends just after the last frame of a burst starts, the next frame start
is the next burst's first, 720.8 µs later.

| Relock budget | First frame after the clock returns, worst phase |
|---|---|
| 300 µs | 1,020.9 µs (misses 1 ms) |
| 250 µs | 970.9 µs |

The budget is 250 µs, and `sched_linkloss` checks it at that phase and at
clock returns every 100 µs of a period, on frozen windows. The same test keeps
the 300 µs case as a check that must fail. The figures are the same with the
model as built.

## Tests

| Test | Result |
|---|---|
| `sched_rule` (frozen windows but the extraction checks) | 30 of 30 checks pass |
| `sched_linkloss` (frozen windows) | 18 of 18 checks pass |
| `sched_budget` (updating windows) | fails 3 of 4 checks, listed as a known failure |
| `make test-sched-record` | passes, and its copy with 612.4 changed to 602.4 is refused |

Besides the rule and relock checks, `sched_rule` checks the new parts:

- a group's four results within a round and 776 cycles of its last update,
- records polled 8 cycles apart, which a collector that takes every cycle
  fails,
- every job starting after the results of the job before, which the earlier
  model fails,
- no wait from the share units in normal traffic, while a correlator slowed
  to 2,500 cycles a window makes group p + 4 wait.

The first of them has no input on which it was seen to fail.

## Not checked

- The testbench copy with exciting windows is not in the tree. The figures
  above come from it and from the model, and no CI or release target runs a
  full-length exciting case.
- The correlator time is a constant in the model. In the RTL it depends on
  the lag and on the estimator's reads of the same buffer.
- The extraction time is the bound, 167 cycles. The testbench's windows gave
  155. A void result (76 + s) was not modelled.
- Contention at the extraction unit and at the share units does not happen in
  these bursts, because the groups finish about 16.7 µs apart. It is modelled
  but was checked only with a correlator slowed to 2,500 cycles a window
  (`sched_rule`). The extraction unit's wait bound of 6,208 cycles was not
  reached in any run.
- The row server is modelled with its table always ready. A commit of the
  configuration table during a job was not run.
- Relock is a fixed time in the model. The composition of about 155 µs in the
  budget chapter is arithmetic, not a run.
- Frames are assumed to come in ascending order, as the contract states. The
  rule that frees halves older than the event being run never fired.
- Jobs that finish while the link is down still send their corrections,
  because their windows were whole. The specification should say whether that
  is wanted.
