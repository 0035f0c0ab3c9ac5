# Tests of the job sequence, the lag limit and CI traffic that updates chains

These runs cover the tests written for review rows L1 to L6 and the CI cases
that now send exciting windows. They were made twice: on the test branch
alone, whose RTL and model are those of main (`jobseq-tests` at 9ca3275, main
07f236a), and on a scratch merge of that branch with the job-sequence RTL and
model (641c138, `jobseq-rtl` at cdf0633, which carries `jobseq-model`).
Verilator 5.046, `make -k -j3 TB_JOBS=1`, seed 1 with random initial values.

```
make -k -j3 test-tb_smoke ... test-tb_lag_limit test-tb_checker test-est-jobseq test-est-lag-limit \
  test-est-extract-queue test-est-extract-queue-rounds test-est-smoke test-est-extract test-lint-est test-lint-extract
make -k -j1 TB_JOBS=1 test-tb_plant test-tb_plant_lag_limit
```

## What the tests send

`tb_smoke` now carries full-load OFDM from the model's window source on chain
`c` of event `e` when `c + e` is even, and noise on the others, so every job of
every group waits for extraction results and every CI run fits windows
through the shared pipeline, group 7's own core and the extraction unit.
`tb_burst_excite` sends a whole burst of twelve events with every window
fitting. `tb_lag_limit` drives groups 0 and 1 from base lags of 95 and -95
with delays growing by half a sample an event to 98.8 either way. Each job's
records are now compared with the model on the rows that job fetched, because
with the new sequence a job's rows come before the records of the job before.

`est-jobseq` and `est-lag-limit` run one group against `GroupEstimator` with
jobs back to back, after idle gaps and at 355 to 357 offsets of the next offer
over the last job's extraction. `est-extract-queue` drives the queue and the
unit from eight emulated groups.

## Results

| Test | Main (9ca3275) | Merged (641c138) | Wall time, merged |
|---|---|---|---|
| `tb_smoke` | pass, 96 records, 96 windows updated or frozen as made | pass | 12 s |
| `tb_burst_excite` | fails: `job_offer`, `job_present` 24 of 96, `cor_event` 3 of 12, `cor_latency` 3 of 344 (31 s) | pass, 384 of 384 records, 427.8 us | 38 s |
| `tb_lag_limit` | fails: `lag_limit` 7 of 256, `lag_at_limit` 7 of 8 | pass, all 8 chains held at ±96 to delays of 98.5 to 98.8 | 24 s |
| `tb_cfg_every_window` | pass, 0 records formed after the next job's rows | pass, 16 such records | 23 s |
| `tb_setting_mid_job` | pass | pass | 18 s |
| the other 17 cases and `tb_checker` | pass | pass | 13 to 48 s |
| `est-jobseq` | pass, 1,536 records equal | pass, 1,544 records equal | 47 s |
| `est-lag-limit` | fails: lags 97, 100, -120 and a base lag of 110 | pass | 5 s |
| `est-extract-queue`, `-rounds` | no queue in the tree, not built | pass | 8 s, 9 s |
| `est-smoke`, `est-extract`, `lint-est`, `lint-extract` | pass | pass | 1 to 22 s |
| `tb_plant` | pass, 58 of 58 checks caught (309 s) | pass, 58 of 58 | 316 s |
| `tb_plant_lag_limit` | fails, its clean run is `tb_lag_limit` | pass | 23 s |

On main the burst case fails as the budget chapter predicts. Events 8, 9 and
11 lose windows for want of a half and the last corrections of event 11 leave
at 507.1 us:

```
tb: 1134 correction frames, 344 fresh, worst latency 507.1 us, peak backlog 197.4 us
FAIL cor_event                3 of 12
     event 8 had 32 good frames, 24 records with a window and 24 fresh corrections
FAIL job_offer                24 of 96
     group 0 event 8 offered at 1706.626 us with present e, the deframer passed f
```

The merged state gives 1,172 correction frames, 384 fresh, worst latency
427.8 us and a peak backlog of 117.1 us on the same burst.

The job-sequence bench shows which move rule each state follows. On main job 5
moves chain 0's lag at once. On the merged state the move waits for job 7 and
job 6's re-acquisition cancels it, and no record is flagged `lag_moved`:

```
main:   chain 0's move decided in job 5 is made in job 5 (move before window k + 1)
merged: chain 0's move decided in job 5 is cancelled by job 6's re-acquisition (move before window k + 2)
merged: script sweep: 358 jobs, 1432 records compared, 230 jobs accepted before the last record of the
        job before, 888 rows acknowledged while results of the job before were due, 9 of them in the cycle
        of a result
```

The queue bench on the merged state:

```
two groups 170 cycles apart: 4 and 4 offers, 0 repeated rounds, last result 1024 cycles after group 1's updates
pair sweep: 2005 runs of two groups 0 to 400 cycles apart, 146 with a repeated round
all eight groups, trial 2: 29 repeated rounds, at most 7 for one group, last result 4858 cycles after the updates
14886 results compared, 14886 taken by the unit, worst wait 4858 cycles (bound 6208)
```

## After main was merged

main at 7041959 (with `tb_slip_skew_range`, `tb_reset_eth_setting` and
`tb_cor_late`) was then merged into the branch (24d4dca). On the branch alone
the 25 cases and `tb_checker` give the results above: `tb_burst_excite` and
`tb_lag_limit` fail on the same checks and the other 24 pass. `tb_plant`
catches 71 of 71 checks (396 s). Merged with `jobseq-rtl` at 99e5e79
(eaa286a), all 25 cases, `tb_checker`, the six estimator and queue tests and
both lint tests pass, and `tb_plant` catches 71 of 71 (406 s) and
`tb_plant_lag_limit` 2 of 2.

## What failed on the way and what followed

- The first queue RTL (f642eed) let the queue pick an offer in its second
  cycle, which is gone at the take, and pass over a group one cycle behind. In
  8 of 2,005 pair runs the later group needed two more settle rounds, against
  the one of the budgets chapter (`est-extract-queue-rounds`). b097eef picks
  among first-cycle offers only, and every pair now repeats one round at most.
- `tb_reset_est` and `tb_reset_ctl` failed `record_flags` on the merged state
  (9 and 8 records flagged `no_window` while enabled), because the check took
  the enable of the row fetched last, which was already the next job's after
  the table was written again. It now takes each job's own row.
- `tb_setting_mid_job` failed `setting_edge` on the merged state, because its
  writes were aimed from the first record of the running job and the next job
  is now accepted before those records. The test branch's mark from `job_done`
  while the next job is offered did not help either, because the scheduler
  offers the next job two cycles after `job_done` (22 ns in the run). `jobseq-rtl` (257f014) marks
  the offer itself, and the case passes.
- A planted copy of `jc_rls` that forms the finished job's corrections from the
  running job's targets (`target_ram[{parity, result_focus}]` for
  `target_ram[{done_parity, result_focus}]`) fails `est_model` in 12 of 160
  records of `tb_cfg_every_window`, while `cfg_consistent` still passes. The
  copy was run by hand on the merged state and is not in `tb_plant`, because
  the line exists only with the new sequence.

## Not run or not checked

- The whole `make test` was not run on either state, only the tests above.
  The netlist cases, coverage and the release runs were not run.
- One seed only. The sweep's offsets are counted from job 0 of each run, so
  they follow the first job's timing and not every job's.
- In `tb_lag_limit` the first window of groups 0 and 1 is correlated around
  lag 0 and is frozen, because the groups boot before the table holds the
  base lags. `excite_updated` does not judge those eight records.
- The queue bench emulates the groups' offer cadence. It does not run
  `jc_rls`, so a difference between that cadence and the RTL's would not show
  there. `est-jobseq` runs the real sequencer with a queue of one requester.
