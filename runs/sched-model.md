# Scheduling model runs

These runs decide the group closing rule and the relock budget, and they check
the latency, backlog and half budgets against the design as built. The model
was built at commit 5b4b442 by `make cmodel` (g++ 12, `-O2`). The design
changes at the end were run at bfd4c3d, whose default settings print the same
burst table. The job sequence with the move before window k + 2 and the
request queue (rows L1 to L6 of the design review) became the model's default
at 041c717, where every figure of the next section and of the two tables
generated from the model was run. Its runs are in the next section, and the sections after it keep the
runs of the sequence before the change, which `--lag-move next` still selects.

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
build/model/bin/jc_sched [--queue-write N] [--no-repeat] [--fail-group EVENT:GROUP]...
make sched-candidates                 # scripts/sched_candidates build/model/bin/jc_sched
build/model/bin/jc_sched [--lag-move next|round|priming] [--snapshot] [--lean] [--own-correlator] --row LABEL
build/model/tests/sched_rule
build/model/tests/sched_linkloss
build/model/tests/sched_budget
build/model/tests/sched_lag_move
build/model/tests/sched_queue
```

Each run is two DDDSU periods of 12 events 150 µs apart (24 events, 768
windows), with the ASIC sending each event as late as its contract allows,
unless the command says otherwise. The settings are those of the budget
chapter. "Updating" windows pass the excitation check, so every chain runs its
updates and its extraction. "Frozen" windows fail it, so the jobs run their
update rounds with no chain updating and skip the extraction.

## Job sequence with the move before window k + 2

The job now ends with its settle round. In that round every updated chain is
offered from the ring output in its own slot, and the queue's input register
at the shared unit takes one offer at a time. The register writes a request
into the queue in 5 cycles, and the unit reads the head into its request copy
in 5 more before the 167 cycles of the extraction. The results carry the
chain, and a group gives its four records from 3 cycles after the last
result, beside its next job. A settle round repeats while an updated chain
is not yet queued, and also while the job before still has results or
records out. The lag moves are made in the reset round of the next job but
one, which needs no cycles of its own.

A group offers its chains 7 cycles apart, so a write of 5 cycles takes all
four in one settle round. With a write of 10 cycles every settle round of
updating windows repeats once (`--queue-write 10`, 192 repeats in 192 jobs),
which costs 2.7 µs of half slack. Without the repeat (`--no-repeat`) those
windows get no estimate, as in the failing case of review row L1.

The steps of a group alone (`jc_sched --periods 1 --events 1 --jobs`):

| Step | Cycles |
|---|---|
| Configuration rows, plan, alignment, three priming rounds | 131 to 154 |
| Update rounds | 14,336 |
| Settle round, to the job's end | 31 |
| Four extractions beside the next job, to the last result | 701 |
| Four records beside the next job | 26 to 33 from 3 cycles after the last result |

A job of updating windows now takes the same 14,500 or so cycles as one of
frozen windows, 157.4 µs against 150 µs between events. `sched_budget`
passes:

```
as built: worst latency 443.6 us (event 11 chain 31), peak backlog 81.4 us, 1 queued, 768 estimated, 0 lost (0 no free half), longest hold 300.5 us, least slack 14.3 us, FIFO peak 7 words
move before window k + 1: worst latency 525.3 us (event 11 chain 28), peak backlog 216.2 us, 2 queued, 656 estimated, 112 lost (112 no free half), longest hold 391.8 us, least slack -57.4 us, FIFO peak 7 words
```

| Run | Worst latency | Windows lost | Peak backlog | Least slack |
|---|---|---|---|---|
| Before the change, updating windows | 525.3 µs | 112 | 216.2 µs | −57.4 µs |
| Before the change, frozen windows | 447.0 µs | 0 | 91.4 µs | 6.1 µs |
| As built, updating windows | 443.6 µs | 0 | 81.4 µs | 14.3 µs |
| As built, frozen windows | 436.4 µs | 0 | 81.4 µs | 14.3 µs |
| As built, updating, 40 periods (15,360 windows) | 443.7 µs | 0 | 81.4 µs | 14.3 µs |
| As built, updating, testbench frame plan (`--periods 4 --stall 40 --correlate 1116`) | 429.9 µs | 0 | 82.6 µs | 22.5 µs |

The worst window's steps (`jc_sched --trace 11:31`). The extraction row
includes the queue's write and read of every chain before it.

```
| Wait for the estimator | 1852.56 | 1933.83 | 81.27 |
| Configuration rows and first rounds | 1933.83 | 1935.32 | 1.49 |
| RLS over the group's event | 1935.32 | 2090.87 | 155.56 |
| Extraction | 2090.87 | 2098.48 | 7.61 |
| Lag, snapshot and record collection | 2098.48 | 2098.83 | 0.35 |
| Correction queue and frame | 2098.83 | 2100.62 | 1.79 |
| Total | 1657.03 | 2100.62 | 443.59 |
```

Group 1 losing its four frames in events 0 and 1 (`--fail-group 0:1
--fail-group 1:1 --jobs`) makes its event 2 job runnable at 402.6 µs, while
group 0's starts at 400.8 µs. The two groups then run back to back, their
settle rounds 1.8 µs (about six rounds) apart. Up to 6 requests are in the
queue, no settle round repeats, and only the 8 failed windows are lost, at a
worst latency of 443.6 µs and 14.3 µs of slack.

Margins of the built sequence, updating windows:

| Setting | Windows lost | Worst latency (µs) | Least slack (µs) |
|---|---|---|---|
| 56 more cycles a job (`--job-overhead 56`) | 0 | 450.8 | 8.2 |
| 112 more cycles a job | 0 | 458.0 | 2.1 |
| 140 more cycles a job | 16 | 459.7 | −0.9 |
| Correlator 1,109 cycles a window | 0 | 433.9 | 24.1 |
| Correlator 1,550 cycles | 0 | 453.5 | 4.3 |
| Correlator 1,600 cycles | 2 | 458.0 | −0.0 |
| Extraction 300 cycles a chain | 0 | 449.2 | 14.3 |
| Extraction 430 cycles | 0 | 470.4 | 14.3 |
| Extraction 500 cycles | 14 | 666.9 | −13.3 |

At 500 cycles a chain the queue holds up to 31 requests, and settle rounds
wait 3,149 rounds in all for the results of the job before. At 430 cycles it
holds 7.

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

## Budget missed with updating windows, before the change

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
two halves of a chain no longer cover the wait. `sched_budget` failed on this
sequence:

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

This is the output of `make sched-model` with the sequence as built, the move
before window k + 2 with the request queue. The `sched-record` CI test checks
that it still matches the model.

| Rule | Windows | Case | Worst latency (us) | At event, chain | Peak backlog (us) | Jobs ahead | Windows lost | No free half | Longest hold (us) | Least slack (us) |
|---|---|---|---|---|---|---|---|---|---|---|
| group close | updating | no fault | 443.6 | 11, 31 | 81.4 | 1 | 0 | 0 | 300.5 | 14.3 |
| group close | updating | chain 1 fails (group 0) | 443.6 | 11, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| group close | updating | chain 29 fails (group 7) | 443.3 | 23, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| group close | updating | chain 31 fails (group 7, last) | 443.3 | 23, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| later event | updating | no fault | 443.6 | 11, 31 | 81.4 | 1 | 0 | 0 | 300.5 | 14.3 |
| later event | updating | chain 1 fails (group 0) | 443.6 | 11, 31 | 161.7 | 2 | 14 | 13 | 384.0 | -73.4 |
| later event | updating | chain 29 fails (group 7) | 529.1 | 11, 31 | 161.7 | 2 | 14 | 13 | 384.0 | -73.4 |
| later event | updating | chain 31 fails (group 7, last) | 527.0 | 11, 31 | 161.7 | 2 | 15 | 14 | 380.8 | -73.4 |
| group close | frozen | no fault | 436.4 | 11, 31 | 81.4 | 1 | 0 | 0 | 300.5 | 14.3 |
| group close | frozen | chain 1 fails (group 0) | 436.4 | 11, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| group close | frozen | chain 29 fails (group 7) | 436.1 | 23, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| group close | frozen | chain 31 fails (group 7, last) | 436.1 | 23, 31 | 81.4 | 1 | 1 | 0 | 300.5 | 14.3 |
| later event | frozen | no fault | 436.4 | 11, 31 | 81.4 | 1 | 0 | 0 | 300.5 | 14.3 |
| later event | frozen | chain 1 fails (group 0) | 436.4 | 11, 31 | 161.7 | 2 | 14 | 13 | 384.0 | -73.4 |
| later event | frozen | chain 29 fails (group 7) | 523.6 | 11, 31 | 161.7 | 2 | 14 | 13 | 384.0 | -73.4 |
| later event | frozen | chain 31 fails (group 7, last) | 523.1 | 11, 31 | 161.7 | 2 | 15 | 14 | 380.8 | -73.4 |

The rule decides on both kinds of window as it did on frozen windows before
the change. The group close rule loses the failed window only. The earlier
rule loses 13 or 14 more for want of a half and reaches 529.1 µs on updating
and 523.6 µs on frozen windows. `sched_rule` runs both rules on frozen
windows with the chain 1 and chain 29 failures and requires the group close
rule to lose one window and keep every correction under 500 µs, and the
earlier rule to fail that check.

Before the change the same table lost 109 to 113 windows on updating windows
under either rule without any fault (worst 525.3 to 613.7 µs), and on frozen
windows gave 447.0 µs and 6.1 µs of slack under the group close rule and
534.1 µs under the earlier rule.

Under the earlier rule the worst frozen window (event 11, chain 31, chain 29
failed in event 0) spends its time as follows. Chain 28 of that event found
no free half, so group 7 waited for its 150 µs timeout.

```
| Capture end to header accepted | 1657.03 | 1802.99 | 145.96 |
| Rest of the frame and CRC | 1802.99 | 1807.10 | 4.10 |
| Group close | 1807.10 | 1940.49 | 133.40 |
| Correlation of the group's windows | 1940.49 | 1940.49 | 0.00 |
| Wait for the estimator | 1940.49 | 2021.64 | 81.14 |
| Configuration rows and first rounds | 2021.64 | 2023.12 | 1.49 |
| RLS over the group's event | 2023.12 | 2178.68 | 155.56 |
| Extraction | 2178.68 | 2178.68 | 0.00 |
| Lag, snapshot and record collection | 2178.68 | 2179.38 | 0.71 |
| Correction queue and frame | 2179.38 | 2180.60 | 1.22 |
| Total | 1657.03 | 2180.60 | 523.57 |
```

## Per-job overhead and extraction time

These tables and the next were run before the change, on the sequence that
`--lag-move next` selects now. `--job-overhead N` adds N cycles to the job sequence ahead of the update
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

## Design changes for the budget with updating windows

The job before the change held its group's estimator for about 1,000 cycles
beyond the 14,336 update cycles, most of it in the extraction, and the halves
allow about 315 (see the budgets chapter). We stepped the candidate changes
below in the model at bfd4c3d. The table is the output of `make
sched-candidates` (`scripts/sched_candidates`). Its first 27 rows were run at
0dff917 and printed the same figures again once the built sequence became the
default, with `--lag-move next` and `--snapshot` added to their options to
keep the sequences they were run on. The last 6 rows are the sequence as
built. Each row gives its `jc_sched` options. Every row runs the bursts of the burst table with updating windows
under the group close rule, and each cell gives the four cases in turn: no
fault, chain 1 fails (group 0), chain 29 fails (group 7), chain 31 fails
(group 7, last).

- `--lag-move round` (candidate 1). The lag move decided from window k is
  made before window k + 2. The job ends with its settle round and one lag
  round, which makes the moves decided from window k − 1. The extraction
  inputs of the updated chains are taken in the settle round, and their
  extraction, the move decisions and the four records run beside the next
  job.
- `--lag-move priming` (candidate 2). The same without the lag round. The
  next job's reset round gives a chain that is not reset its lag move.
- `--lean` (candidate 3). The least sequence with the same slots, counted
  below, with the move still made before window k + 1.
- `--own-correlator` (candidate 4). A correlator per group, at the same
  1,334 cycles a window.
- `--close-timeout N`, `--correlate N`, `--extract N` and `--job-overhead N`
  for the other settings.
- No option (built). Candidate 2 with the request queue of the previous
  section in place of the snapshot.

With `--snapshot` a group keeps the extraction inputs of one job (a
snapshot), offers them to the shared unit in any cycle, and gives its records
from 3 cycles after the last result. A job's settle round waits while the
snapshot of the job before is still in use. The last column counts those
waits in rounds, and for the built rows also the settle rounds repeated for
an offer that the queue's input register could not take.

| Candidate | Options | Windows lost | Worst latency (us) | Least half slack (us) | Peak backlog (us) | Waits and repeats (rounds) |
|---|---|---|---|---|---|---|
| Before the change | --lag-move next | 112 / 109 / 109 / 113 | 525.3 / 525.3 / 535.8 / 553.2 | -57.4 / -57.4 / -68.0 / -89.6 | 216.2 / 216.5 / 216.1 / 234.3 | 0 |
| Before the change, frozen windows | --lag-move next --frozen | 0 / 1 / 1 / 1 | 447.0 / 447.0 / 446.7 / 446.7 | 6.1 / 6.1 / 6.1 / 6.1 | 91.4 / 91.4 / 91.4 / 91.4 | 0 |
| 1. Move before k + 2, lag round after the settle round | --lag-move round --snapshot | 0 / 1 / 1 / 1 | 447.0 / 447.0 / 446.7 / 446.7 | 11.6 / 11.6 / 11.6 / 11.6 | 84.7 / 84.7 / 84.7 / 84.7 | 0 |
| 2. Move before k + 2, in the next job's reset round | --lag-move priming --snapshot | 0 / 1 / 1 / 1 | 443.6 / 443.6 / 443.3 / 443.3 | 14.3 / 14.3 / 14.3 / 14.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 3. Least sequence, move before k + 1 | --lag-move next --lean | 80 / 80 / 86 / 79 | 507.5 / 507.5 / 516.0 / 507.2 | -43.7 / -43.7 / -61.5 / -43.7 | 169.0 / 169.0 / 196.8 / 173.3 | 0 |
| 1 and 3 | --lag-move round --snapshot --lean | 0 / 1 / 1 / 1 | 433.1 / 433.1 / 433.1 / 433.1 | 22.8 / 22.8 / 22.8 / 22.8 | 71.9 / 71.9 / 71.9 / 71.9 | 0 |
| 2 and 3 | --lag-move priming --snapshot --lean | 0 / 1 / 1 / 1 | 429.8 / 429.8 / 429.8 / 429.8 | 25.5 / 25.5 / 25.5 / 25.5 | 68.6 / 68.6 / 68.6 / 68.6 | 0 |
| 4. A correlator per group | --lag-move next --own-correlator | 100 / 97 / 97 / 101 | 525.3 / 525.3 / 535.8 / 553.2 | -57.3 / -57.3 / -68.0 / -89.6 | 216.2 / 216.6 / 216.2 / 234.3 | 0 |
| 4 and 1 | --own-correlator --lag-move round --snapshot | 0 / 1 / 1 / 1 | 447.0 / 447.0 / 446.7 / 446.7 | 11.6 / 11.6 / 11.6 / 11.6 | 84.7 / 84.7 / 84.7 / 84.7 | 0 |
| 4 and 2 | --own-correlator --lag-move priming --snapshot | 0 / 1 / 1 / 1 | 443.6 / 443.6 / 443.3 / 443.3 | 14.4 / 14.4 / 14.4 / 14.4 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| Before the change, close timeout 150 us | --lag-move next --close-timeout 13824 | 112 / 109 / 109 / 113 | 525.3 / 525.3 / 535.8 / 553.2 | -57.4 / -57.4 / -68.0 / -89.6 | 216.2 / 216.5 / 216.1 / 234.3 | 0 |
| 2, close timeout 20 us | --lag-move priming --snapshot --close-timeout 1844 | 0 / 1 / 1 / 1 | 443.6 / 443.6 / 443.3 / 443.3 | 14.3 / 14.3 / 14.3 / 14.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 2, close timeout 150 us | --lag-move priming --snapshot --close-timeout 13824 | 0 / 1 / 1 / 1 | 443.6 / 443.6 / 443.3 / 443.3 | 14.3 / 14.3 / 14.3 / 14.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| Before the change, correlator 667 cycles | --lag-move next --correlate 667 | 64 / 65 / 65 / 65 | 505.4 / 505.4 / 505.1 / 505.1 | -31.9 / -31.9 / -31.9 / -31.9 | 176.8 / 176.8 / 176.8 / 176.8 | 0 |
| 2, correlator 667 cycles | --lag-move priming --snapshot --correlate 667 | 0 / 1 / 1 / 1 | 414.8 / 414.8 / 414.8 / 414.8 | 43.2 / 43.2 / 43.2 / 43.2 | 81.4 / 81.4 / 81.4 / 81.4 | 0 |
| 2, correlator 1,109 cycles | --lag-move priming --snapshot --correlate 1109 | 0 / 1 / 1 / 1 | 433.9 / 433.9 / 433.6 / 433.6 | 24.1 / 24.1 / 24.1 / 24.1 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 2, correlator 1,550 cycles | --lag-move priming --snapshot --correlate 1550 | 0 / 1 / 1 / 1 | 453.5 / 453.5 / 453.5 / 453.5 | 4.3 / 4.3 / 4.3 / 4.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 2, correlator 1,600 cycles | --lag-move priming --snapshot --correlate 1600 | 2 / 2 / 3 / 3 | 458.0 / 458.0 / 455.6 / 455.6 | -0.0 / -0.0 / -0.0 / -0.0 | 97.3 / 97.3 / 97.3 / 97.3 | 0 |
| 2, correlator 2,000 cycles | --lag-move priming --snapshot --correlate 2000 | 192 / 185 / 185 / 185 | 464.4 / 464.4 / 466.3 / 466.3 | -39.0 / -42.5 / -40.8 / -40.8 | 5.6 / 5.6 / 5.5 / 5.5 | 0 |
| 4 and 2, correlator 1,600 cycles | --own-correlator --lag-move priming --snapshot --correlate 1600 | 0 / 1 / 1 / 1 | 455.0 / 455.0 / 454.7 / 454.7 | 2.8 / 2.8 / 2.8 / 2.8 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 4 and 2, correlator 2,000 cycles | --own-correlator --lag-move priming --snapshot --correlate 2000 | 64 / 63 / 63 / 63 | 467.8 / 467.8 / 467.8 / 467.8 | -14.6 / -14.6 / -14.6 / -14.6 | 124.8 / 124.8 / 124.8 / 124.8 | 0 |
| 2, extraction 300 cycles | --lag-move priming --snapshot --extract 300 | 0 / 1 / 1 / 1 | 449.2 / 449.2 / 449.2 / 449.2 | 14.3 / 14.3 / 14.3 / 14.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| 2, extraction 500 cycles | --lag-move priming --snapshot --extract 500 | 64 / 63 / 65 / 65 | 660.5 / 660.8 / 660.5 / 660.5 | -46.8 / -47.0 / -46.6 / -46.6 | 198.8 / 198.6 / 198.7 / 198.7 | 15756 |
| 2, 56 more cycles a job | --lag-move priming --snapshot --job-overhead 56 | 0 / 1 / 1 / 1 | 450.8 / 450.8 / 450.5 / 450.5 | 8.2 / 8.2 / 8.2 / 8.2 | 88.0 / 88.0 / 88.0 / 88.0 | 0 |
| 2, 112 more cycles a job | --lag-move priming --snapshot --job-overhead 112 | 0 / 1 / 1 / 1 | 458.0 / 458.0 / 457.7 / 457.7 | 2.1 / 2.1 / 2.1 / 2.1 | 94.7 / 94.7 / 94.7 / 94.7 | 0 |
| 2, 140 more cycles a job | --lag-move priming --snapshot --job-overhead 140 | 16 / 16 / 16 / 16 | 459.7 / 459.7 / 459.4 / 459.4 | -0.9 / -0.9 / -0.9 / -0.9 | 108.4 / 108.4 / 108.4 / 108.4 | 0 |
| 2, frozen windows | --lag-move priming --snapshot --frozen | 0 / 1 / 1 / 1 | 436.4 / 436.4 / 436.1 / 436.1 | 14.3 / 14.3 / 14.3 / 14.3 | 81.3 / 81.3 / 81.3 / 81.3 | 0 |
| Built: 2 with the request queue | none | 0 / 1 / 1 / 1 | 443.6 / 443.6 / 443.3 / 443.3 | 14.3 / 14.3 / 14.3 / 14.3 | 81.4 / 81.4 / 81.4 / 81.4 | 0 |
| Built, frozen windows | --frozen | 0 / 1 / 1 / 1 | 436.4 / 436.4 / 436.1 / 436.1 | 14.3 / 14.3 / 14.3 / 14.3 | 81.4 / 81.4 / 81.4 / 81.4 | 0 |
| Built, group 1 loses events 0 and 1 | --fail-group 0:1 --fail-group 1:1 | 8 / 9 / 9 / 9 | 443.6 / 443.6 / 443.3 / 443.3 | 14.3 / 14.3 / 14.3 / 14.3 | 81.4 / 81.4 / 81.4 / 81.4 | 0 |
| Built, queue written in 10 cycles | --queue-write 10 | 0 / 1 / 1 / 1 | 447.0 / 447.0 / 446.7 / 446.7 | 11.6 / 11.6 / 11.6 / 11.6 | 84.7 / 84.7 / 84.7 / 84.7 | 768 |
| Built, extraction 300 cycles | --extract 300 | 0 / 1 / 1 / 1 | 449.2 / 449.2 / 449.2 / 449.2 | 14.3 / 14.3 / 14.3 / 14.3 | 81.4 / 81.4 / 81.4 / 81.4 | 0 |
| Built, 112 more cycles a job | --job-overhead 112 | 0 / 1 / 1 / 1 | 458.0 / 458.0 / 457.7 / 457.7 | 2.1 / 2.1 / 2.1 / 2.1 | 94.7 / 94.7 / 94.7 / 94.7 | 0 |

- Candidates 1 and 2 meet every budget in every case, and the only window
  lost is the failed frame. Candidate 2 gives 443.6 µs, 14.3 µs of half
  slack and a peak backlog of 81.3 µs.
- Candidate 3 alone misses, because the extraction (about 700 cycles) stays
  on the job's path. With 1 or 2 it adds 11 µs of half slack.
- Sharing the correlator costs nothing at 1,334 cycles a window. A correlator
  per group only matters from about 1,600 cycles on, and at 2,000 cycles the
  shared one can no longer serve 8 windows in 13,824 cycles.
- The close timeout makes no difference from 20 to 150 µs, because the group
  closes on the next group's frame.
- After the job length, the correlation time matters most. The first job of a
  burst waits for its four windows to be correlated one after another, and
  each cycle of a window costs about 4 cycles of half slack. With candidate 2
  the slack is gone at about 1,600 cycles, and a correlator twice as fast
  (667) gives 43.2 µs. Alone it does not fix the budget.
- With candidate 2 the extraction time only adds latency until the shared
  unit is full. At 500 cycles a chain, 32 chains take longer than an event
  and the snapshots wait.
- Candidate 2 keeps its halves with up to 112 more cycles a job (2.1 µs of
  slack) and loses 16 windows with 140 more.

Candidate 2 over 40 periods (`--lag-move priming --periods 40`, 480 events)
gives 443.7 µs, 0 of 15,360 windows lost and 14.3 µs of slack. With the
testbench's frame plan (`--lag-move priming --periods 4 --stall 40
--correlate 1116`) it gives 429.9 µs, none lost and 22.5 µs. Its worst
window (`--lag-move priming --trace 11:31`):

```
| Wait for the estimator | 1852.56 | 1933.81 | 81.25 |
| Configuration rows and first rounds | 1933.81 | 1935.32 | 1.51 |
| RLS over the group's event | 1935.32 | 2090.87 | 155.56 |
| Extraction | 2090.87 | 2098.47 | 7.60 |
| Lag, snapshot and record collection | 2098.47 | 2098.83 | 0.36 |
| Correction queue and frame | 2098.83 | 2100.62 | 1.79 |
| Total | 1657.03 | 2100.62 | 443.59 |
```

### Job sequence, step by step

The cycles of `jc_rls.sv`'s sequence as the model steps it over the two
periods (`jc_sched --jobs`), and the least that the same slots need
(`jc_sched --lean --periods 1 --events 2 --jobs` for the second job).

| Step | As built (cycles) | Least | How |
|---|---|---|---|
| Job take, four configuration rows, plan, decisions, wait for the round end | 44 to 70 | 0 | The rows are read and the chains decided while the job before runs |
| Reset round, first priming read | 28 | 28 | Also carries the lag moves |
| Measure round | 28 | 0 | The shift comes from the measure in the reset round, from `p_init_log2` after a reset, or from the two diagonals a move keeps |
| Renormalization round, second priming read | 28 | 28 | |
| Update rounds | 14,336 | 14,336 | |
| Settle round | 29 | 0 | The ring's output shows each chain's final state in phase 0 of the next round, whatever slot that round carries |
| Four extractions | about 700 | about 700 | Off the path with candidate 1 or 2 |
| Round end, lag and snapshot rounds | 68 to 89 | 0 | Moves in the next reset round, the record diagonals measured there |
| Four records | 26 to 33 | 0 | Beside the next job |

With the move before window k + 1 the least sequence holds the estimator
for 14,336 + about 785 cycles a job of updating windows, against 14,336 +
about 1,000 as built, and with candidate 2 for 14,336 + 57. The lean head
needs `jc_group_sched` to offer the next job while one runs (today it offers
none while a job is outstanding), a second set of decision registers, and
the measure unit to leave out the diagonal that a move drops. The model
takes the head as overlapped when the next job was offered 48 cycles or more
before the last job's tail ends, enough for four rows.

### What candidate 2 changes

This is the list that was worked out before the change. The bit-exact model
now follows it, with two rules from the design review added: `lag_moved`
flags the record of the job whose reset round makes the move (row L2), and
the lag is limited to −96 to 96 (row L6). Its acceptance runs are in
`runs/model-acceptance.md`.

For the bit-exact model candidates 1 and 2 are the same, since both make the
move between window k + 1 and window k + 2. In `model/src/tracker`:

- `ChainState` gains `move_due` and `move_next` (−1, 0 or +1).
- At the start of every job, whatever the chain's window, the acquisition
  compares `peak_lag` with `lag + move_due`. A reset clears both moves with
  the counters. Otherwise `lag += move_due` and `rls_shift_lag(move_due)`.
  Then `move_due = move_next` and `move_next = 0`.
- After the extraction, a window fitted while `move_due` is set counts no
  move and clears the counter, because its lag is about to change. Without
  this, `move_windows = 1` would move the lag twice. Otherwise a move sets
  `move_next` and flags the record `lag_moved`, and the lag is not changed.
- `lag` and `p_diag_max` of the record are taken at the end of the job as
  now, which no longer includes the window's own move.
- `sim/est/tb_rls.cpp` keeps its own copy of the move rule and changes with
  it. The correlator's centre in `ChainRun` stays the lag after the last
  job. In the RTL it is the lag at the correlator's take, which already
  depends on timing.

In `jc_rls.sv`:

- The job sequence ends with `S_SETTLE`, and `job_ready` rises at its round
  end. `S_EXTRACT`, `S_LAG`, `S_SNAP` and `S_RECORD` leave the job sequence.
  The settle round also waits while the last job's results or records are
  out, which cannot happen within the unit's 6,208-cycle bound.
- In the settle round every updated chain is offered from the ring output in
  phases 6 and 0, as `S_EXTRACT` does now, and the diagonals for the records
  are measured.
- The decision reads `lag_use` plus the chain's due move for `decide_gap`
  and `decide_lag`. `S_RESET` gives `SLOT_LAG_UP` or `SLOT_LAG_DN` to a
  chain with a due move that is not reset, and `stat.lag_move` pulses
  there. A pending move carries the parity of the job whose result decided
  it and is made by the job of the same parity after, because a result can
  come before or after the next job's decision.
- Results are handled beside the next job. A result whose window lag (kept
  per chain from the offer) differs from `lag_use` plus the pending move
  counts no move. A result of a job before the chain's last reset counts no
  move, and a reset decided while a result of the chain is out loads the
  hold counter after that result, so that the order of the model is kept.
- A record sequence gives the four records from 3 cycles after the last
  result. The finished job's flags, event, carrier, exponent and lag, skip
  count and largest diagonal are kept apart from the running job's, about
  75 bits a chain. `hold_windows`, `move_windows` and `move_threshold` are
  kept with them, because the next job may take new settings.

The extraction inputs must outlive the settle round. A snapshot in each
group is 4 × 314 bits, 10,048 flip-flops for the eight groups, or about
3,800 LUT sites as distributed RAM, on a device whose image already packs
into 85% of its LUTs (`runs/impl-route.md`). A queue of 32 requests at the
shared unit is cheaper: two DP16KD as 72-bit words, five words a request,
written from the unit's request copy at most once every five cycles and read
back into it before the sequence starts. A group has at most four requests
in it, and the result carries the chain. That is 170 of 208 EBRs, and about
5 more cycles an extraction. The model's snapshot offers in any cycle and
the unit picks round-robin, where a queue serves in the order taken. The two
differ only when groups collide, which these bursts do not.

`make acceptance` would have to show on the changed model:

- the step runs at or above 95% within the targets, with every miss listed
  (today 200 of 200 at full load and 50 of 50 on each partial load),
- lags 0, 2 and 20 within the targets with the same skip counts, and no
  move, reset or update in the idle stretches,
- the hour run bounded (no clamp, a bit of mantissa headroom, exponents
  inside their limits), with about the same 13 to 16 lag moves a chain,
  none undone within a few windows, and at least today's 97.3% to 97.7% of
  updated windows within the targets. It should also count the windows
  fitted with a move due and their errors, since each move now has one more
  window fitted beyond the threshold.

`tracker_lag_tracking` would need cases with `move_windows` 1 and 3 and a
re-acquisition while a move is due. The `jc_rls` testbench
(`sim/est/tb_rls.cpp`) forces its moves through `do_move` in job 1's lag
round, and both the forcing and its reference move to job 3's reset round.
The top-level testbench delays its windows by whole samples, so it makes no
move of its own. It would need a case whose delay crosses a sample boundary,
with frozen windows between a move's decision and the job that makes it.

## Tests

| Test | Result |
|---|---|
| `sched_rule` (frozen windows but the extraction checks) | 30 of 30 checks pass |
| `sched_linkloss` (frozen windows) | 18 of 18 checks pass |
| `sched_budget` (updating windows) | 5 of 5 checks pass. Before the change it failed 3 of 4 and was a known failure |
| `make test-sched-record` | passes, and its copy with 529.1 changed to 519.1 is refused |
| `sched_lag_move` (updating windows, moves before window k + 2 and the least sequence) | 20 of 20 checks pass |
| `sched_queue` (updating windows, the request queue) | 7 of 7 checks pass |
| `make test-sched-candidates-record` | passes, and its copy with 443.6 changed to 443.9 is refused |

Besides the rule and relock checks, `sched_rule` checks the new parts:

- a group's four results within a round and 776 cycles of its last update,
- records polled 8 cycles apart, which a collector that takes every cycle
  fails,
- with the move before window k + 1, every job starting after the results
  of the job before, which the earlier model fails,
- no wait from the share units in normal traffic, while a correlator slowed
  to 2,500 cycles a window makes group p + 4 wait.

The first of them has no input on which it was seen to fail.

`sched_lag_move` checks that with the move before window k + 2 (lag round or
reset round with a snapshot, and reset round with the queue) the budget is
met, a job starts before the results of the job before, every record follows
its job's extraction and no job waits for the one before, and that the least
sequence takes a waiting job straight to its reset round. Each of these
checks fails on an input shown in the test: the sequence with the move before
window k + 1, a record moved to the last update, an extraction of 500 cycles
and the sequence without `--lean`. `sched_budget` requires the sequence with
the move before window k + 1 to miss the budget on the same bursts.

`sched_queue` checks that every request is queued in its settle round and
served on the nominal bursts, with at most one group's requests queued; that
with group 1's frames of events 0 and 1 failed only those 8 windows are lost,
within the budget, with two groups' requests queued together; and that with a
write of 10 cycles the settle rounds repeat and every request is still served.
The serving check fails on the same input without the repeat.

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
- The candidates are model runs. The bit-exact model and the scheduling
  model follow candidate 2 with the request queue. The RTL does not yet.
- All eight groups offering in the same settle round was not run in the
  scheduling model, because the burst plans stagger the groups by about
  16.7 µs. Two groups 1.8 µs apart (group 1 after losing two events) and a
  slowed input register were run.
- The queue's read of 5 cycles into the unit's request copy, and the unit
  waiting for it before the extraction starts, are the model's assumption
  for the RTL, which may overlap the read with the extraction before.
- The capture in the settle round, the lean head's 48 cycles and the
  dropped measure round follow from reading `jc_rls.sv` and
  `jc_rls_core.sv`, not from a simulation of a changed design.
- The costs of the snapshot and of the request queue are estimates. Neither
  was written or synthesized.
