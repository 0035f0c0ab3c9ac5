# Scheduling model runs

These runs decide the group closing rule, the estimator's per-job overhead limit and the relock budget. They were made with the scheduling model at commit 1d82381, built by `make cmodel` (g++ 12, `-O2`).

```
make sched-model                      # build/model/bin/jc_sched --table --periods 2
build/model/bin/jc_sched --trace 11:31
build/model/bin/jc_sched --rule later-event --fail 0:29 --trace 11:31
build/model/bin/jc_sched --job-overhead N [--fail 0:29]     # N from 0 to 1536
build/model/tests/sched_linkloss
```

Each run is two DDDSU periods of 12 events 150 µs apart (24 events, 768 windows), with the ASIC sending each event as late as its contract allows. The settings are those listed in the specification's budget chapter.

## Group closing rule

The earlier rule (`--rule later-event`) closed a group's event on a complete set, a later event's window for the same group, or 150 µs. With one CRC failure mid-group that rule keeps the group waiting for the next event, so a chain's window of event k+2 finds both halves taken. Losses then continue for the rest of the burst and the latency passes the slot. The model confirms the failing case as stated: the loss does not stay at one window, and the latency reaches 512.1 µs (the case estimated about 520 µs).

The group close rule closes on a complete set, on any frame of a later group or another event, or 40 µs (3,687 cycles) after the first window. With it the failed window is the only one lost.

This is the output of `make sched-model`, unchanged. The `sched-record` CI test checks that it still matches the model.

| Rule | Case | Worst latency (us) | At event, chain | Peak backlog (us) | Jobs ahead | Windows lost | No free half | Longest hold (us) | Least slack (us) |
|---|---|---|---|---|---|---|---|---|---|
| group close | no fault | 390.7 | 11, 31 | 68.8 | 1 | 0 | 0 | 252.4 | 60.1 |
| group close | chain 1 fails (group 0) | 390.7 | 11, 31 | 68.8 | 1 | 1 | 0 | 252.4 | 60.1 |
| group close | chain 29 fails (group 7) | 396.6 | 11, 31 | 74.7 | 1 | 1 | 0 | 258.3 | 54.2 |
| group close | chain 31 fails (group 7, last) | 396.6 | 11, 31 | 74.7 | 1 | 1 | 0 | 258.3 | 54.2 |
| later event | no fault | 390.7 | 11, 31 | 68.8 | 1 | 0 | 0 | 252.4 | 60.1 |
| later event | chain 1 fails (group 0) | 395.3 | 11, 3 | 185.1 | 2 | 14 | 13 | 370.8 | -62.5 |
| later event | chain 29 fails (group 7) | 512.1 | 11, 31 | 185.1 | 2 | 14 | 13 | 370.8 | -62.5 |
| later event | chain 31 fails (group 7, last) | 511.3 | 11, 31 | 185.1 | 2 | 15 | 14 | 368.8 | -62.5 |

Under the earlier rule the worst window (event 11, chain 31) spends its time as follows. Chain 28 of that event found no free half, so group 7 waited for its 150 µs timeout.

```
| Capture end to header accepted | 1657.03 | 1802.99 | 145.96 |
| Rest of the frame and CRC | 1802.99 | 1807.10 | 4.10 |
| Group close | 1807.10 | 1940.49 | 133.40 |
| Wait for the estimator | 1940.49 | 2009.24 | 68.75 |
| RLS over the group's event | 2009.24 | 2165.49 | 156.25 |
| Total | 1657.03 | 2169.17 | 512.14 |
```

`model/tests/sched_rule.cpp` runs both rules on the chain 1 and chain 29 failures, and requires that the group close rule loses one window and keeps every correction under 500 µs, and that the earlier rule fails that same check.

## Per-job overhead

The two halves per chain, not the latency, limit the estimator's per-job overhead. Sweeping the overhead with the correlation overhead at 24 cycles gave these results.

| Job overhead (cycles) | No fault: worst latency (µs) | No fault: lost | Chain 29 fails: lost | Chain 29 fails: least slack (µs) |
|---|---|---|---|---|
| 0 | 382.4 | 0 | 1 | 61.1 |
| 64 | 390.7 | 0 | 1 | 54.2 |
| 256 | 415.7 | 0 | 1 | 33.3 |
| 512 | 448.8 | 0 | 1 | 5.6 |
| 560 | 455.1 | 0 | 1 | 0.3 |
| 580 | 457.7 | 0 | 2 | −1.8 |
| 620 | 461.9 | 16 | 18 | −6.2 |
| 768 | 479.3 | 64 | 65 | −22.2 |
| 1024 | 515.7 | 64 | 66 | −50.0 |

We set the budget at 512 cycles. `sched_rule` checks that 768 cycles runs a chain out of halves.

## Relock budget

The first relock budget was 300 µs, on the assumption that the next frame follows within 1 ms of the clock's return. That fails at full DDDSU load. If relock ends just after the last frame of a burst starts, the next frame start is the next burst's first, 720.8 µs later.

| Relock budget | First frame after the clock returns, worst phase |
|---|---|
| 300 µs | 1,020.9 µs (misses 1 ms) |
| 250 µs | 970.9 µs |

The budget is now 250 µs, and `sched_linkloss` checks it at that phase and at clock returns every 100 µs of a period. The same test keeps the 300 µs case as a check that must fail.

## Not checked

- The model is transaction-level. The overheads (correlation 24 cycles, job 64 cycles, extraction 92 cycles per chain, FIFO latency 4 cycles) are assumptions until the RTL gives its own figures, and the testbench does not compare the RTL's scheduling against this model yet.
- Relock is a fixed time in the model. The composition of about 155 µs in the budget chapter is arithmetic, not a run.
- Frames are assumed to come in ascending order, as the contract states. The rule that frees halves older than the event being run never fired in any run.
- Only the DDDSU pattern with 10 downlink symbols in the special slot was run, with events at exactly 150 µs. Jittered or sparser event timing was not run.
- Jobs that finish while the link is down still send their corrections, because their windows were whole. The specification should say whether that is wanted.

## With the correlator as built

The group's correlator takes 1,235 to 1,250 cycles per window in two passes of
32 lags (`runs/group-ooc.md`), against the 512 plus 24 cycles assumed above.
We reran the model with the measured time:

```
build/model/bin/jc_sched --periods 2 --correlate-overhead 740
build/model/bin/jc_sched --periods 2 --correlate-overhead 740 --fail 0:29
```

| Case | Worst latency (us) | Peak backlog (us) | Windows lost | Longest hold (us) | Least slack (us) |
|---|---|---|---|---|---|
| no fault | 421.7 | 68.8 | 0 | 283.4 | 29.1 |
| chain 29 fails (group 7) | 421.7 | 68.8 | 1 | 283.4 | 29.1 |

The latency stays inside 0.5 ms, and the halves still free before event k+2
can arrive, but the slack to it falls from 54.2 to 29.1 us.
