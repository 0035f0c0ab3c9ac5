# Job sequence with the lag move before window k + 2, in the RTL

With every window updating its chain a group's job took about 166 µs against
150 µs between events, because it waited for its four extraction results:
the lag move that they decided had to be made before the next window.
`make tb-full-excite` failed at 626efd6 with a worst latency of 511.7 µs and
96 of 384 jobs short of a window (`runs/tb-top.md`).

## Change

We built the fix of the budgets chapter and review rows L1 to L6 in
`jc_rls`, a new `jc_extract_queue` and `jc_top`:

- A move decided from window k is pending with the parity of its job and is
  made in the reset round of job k + 2, which flags its record `lag_moved`.
  A reset clears both pending moves. The acquisition compares the peak with
  the lag after the move.
- The job ends in phase 3 of the round after its settle round. In the settle
  round every updated chain is offered to the queue, and the round repeats,
  holding every slot, until all are acknowledged and the records of the job
  before are out. `S_EXTRACT`, `S_LAG`, `S_SNAP` and `S_RECORD` are gone.
- The results, their move and hold decisions, the corrections and the four
  records of the finished job run beside the next job, from copies of its
  flags, event, carrier, move settings, skip counts and diagonals, and from
  banks by job parity for the targets and the record's exponent and lag.
- A result waits in its register for a row's acknowledgement only and uses
  a chain register of its own for its correction. A reset decided while the
  chain's result is out makes that result count no move and loads the
  running job's `hold_windows` after it. A result fitted while a move was due
  counts no move. The held flag of a chain that did not update is taken at
  the handoff.
- The lag is limited to -96..96 at the base lag, a re-acquisition and a move,
  and a move beyond it counts as none.
- `jc_extract_queue` takes an offer into a 316-bit input register, writes it
  into two EBRs as five 72-bit words, reads the head back while the unit works
  and hands the unit (`jc_extract` with one requester) one entry at a time.
  Results carry the chain. Its pick takes offers in their first cycle only.

The bit-exact model is the one of branch `jobseq-model` (8e66e3f, merged),
and the unit and top-level tests of branch `jobseq-tests` are merged too.

## Runs

The full-length runs were made at a756476, with `make tb-full-excite` and
`make tb-full` (Verilator 5.046, seed 1). The commits after it change only
the setting case's write placement and the documents.

```
tb-full-excite:
tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
PASS cor_latency              1536
PASS est_model                1536
PASS job_offer                384
PASS job_present              384
PASS records                  384
PASS tb_full_excite

tb-full:
tb: 5367 correction frames, 1536 fresh, worst latency 422.4 us, peak backlog 117.9 us
PASS est_model                1536
PASS tb_full
```

| `make tb-full-excite`, four DDDSU periods, 32 chains | 626efd6 | a756476 |
|---|---|---|
| Worst latency | 511.7 µs | 429.1 µs (70.9 µs inside 500 µs) |
| Peak backlog | 201.2 µs | 117.9 µs |
| Jobs short of a window | 96 of 384 | 0 of 384 |
| Records equal to the model | 1,536 | 1,536 of 1,536 |
| Late corrections | 12 of 1,376 | 0 of 1,536 |

`make tb-full` (noise windows) went from 433.0 µs (`runs/record-path.md`) to
422.4 µs. The scheduling model gave 429.9 µs for the testbench's frame plan
(`runs/sched-model.md`).

In `est-jobseq`'s burst run (own extraction unit, rows 3 to 6 cycles after
their request), with the accept and record cycles printed from a copy of
`sim/est/tb_jobseq.cpp`, jobs are accepted 14,476 cycles (517 rounds) apart,
and 14,504 when the rows end past a round's first period. The last record of
a job comes 457 to 613 cycles after the next job's accept. The figures are
the same at bb31a2b and at 472ece8.

## Area

Synthesized and packed as `synth-top` and `pack-top` run them, the tree of
07f236a against that of 257f014 (same RTL as a756476):

| Packed | 07f236a | 257f014 |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 63,838 (76.3%) | 66,223 (79.2%) |
| TRELLIS_FF | 52,608 | 55,406 |
| DP16KD | 168 | 170 of 208 |
| MULT18X18D | 106 | 106 |
| TRELLIS_RAMW | 638 | 638 |

Each unit alone: the `jc_rls` wrapper at `GROUP=0`, `SHARED_CORE=1`
(`synth_ecp5 -noflatten`) grows from 963 to 1,126 LUT4 and from 1,177 to
1,423 flip-flops, and the extraction unit with its queue
(`sim/est/tb_extract_queue_top.sv`) against the unit alone with eight
requesters from 3,621 to 4,255 LUT4, 1,249 to 2,097 flip-flops and 1 to 3
DP16KD. The queue's eight-way offer select replaces the one the unit had.

## Tests at 257f014

Every test of `mk/est.mk`, `mk/extract.mk`, `mk/extracttest.mk`,
`mk/pipetest.mk` and `mk/jobif.mk` passes: `est-seed-table`, `lint-est`,
`est-smoke`, `est-jobseq`, `est-lag-limit`, `est-shift`, `est-add`,
`est-gamma`, `extract-rom`, `lint-extract`, `est-extract`,
`est-extract-elab`, `est-extract-queue`, `est-extract-queue-rounds`,
`est-pipe-diff`, `est-port-bad`. So do the 22 cases of `TB_CASES`,
`tb_plant`, `tb_plant_lag_limit`, `tb_xcheck`, `tb_checker`,
`tb_coverage_report`, `tb_netlist_elab`, `lint-top`, `lint-top-standins`,
`synth-top`, `pack-top`, `fit-top`, `fit-report-bad`, `floorplan-bad`,
`synth-report-bad` and `regions-bad`. `tests/known_failures.txt` is empty.

- `est-extract-queue`: all eight groups settling in one round repeat 27 to
  29 settle rounds a trial, at most 7 for one group, and the last result
  comes at most 4,858 cycles after the updates (bound 6,208). Two groups
  settling 170 cycles apart repeat none.
- `est-extract-queue-rounds` failed before the queue's pick took offers in
  their first cycle only (b097eef): with two groups a cycle apart the pick
  chose the group whose offer was ending, both lost an offer and one
  repeated two rounds. Now each group of a pair repeats one round at most.
- `est-jobseq`'s sweep ran 358 jobs over 357 offsets, 230 of them accepted
  before the last record of the job before and 888 rows acknowledged while
  results were due, 9 in the cycle of a result.
- `tb_cfg_every_window` had 16 records formed after the next job of their
  group fetched another target, all equal to the model.
- `tb_setting_mid_job` failed `setting_edge` until its writes took their mark
  from the next job's offer (257f014): the mark it had waited for `job_done`
  with `job_valid` high, which never comes, since the next job is offered in
  the cycle after `job_done`.
- `est-smoke`'s runs compared 8,583 and 8,584 slots with 7,058 and 7,054
  updates, and twelve-job runs at seeds 11 to 13 of both settings 139,195
  updates, all bit-exact.

The whole CI run at 9c441f0 (the model's and the test branch's later
documents merged), `make test TEST_JOBS=3`, took 16.4 minutes:

```
0 known failures, each listed with its reason in tests/known_failures.txt
143 passed, 0 failed
```

`make tb-full-excite` at 9c441f0 gives the same figures as at a756476. At
cde321c, with group 7's retimed core and the shared pipeline's changes merged,
`make tb-full-excite` and `make tb-full` give them again:

```
tb-full-excite: tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
                PASS job_present 384, PASS records 384, PASS tb_full_excite
tb-full:        tb: 5367 correction frames, 1536 fresh, worst latency 422.4 us, peak backlog 117.9 us
```

## Not run or not checked

- Routing did not finish. `make pnr SEED=1` at 99e5e79 placed the image
  (static placer, 66,223 LUT sites, 170 DP16KD), with the placer's estimate
  of `est_clk` at 47.68 MHz and `cor_clk` at 106.18 MHz, and `link_clk`,
  `eth_clk` and `ctl_clk` met. We stopped router1 after 3,847 s with 71,327
  of 320,054 arcs still to route, since it could not end before the time
  set for this work (seed 1 at ac7b50c took 4,569 s in all). So there is no
  routed clock figure for this change, and whether the image routes is not
  shown. The placer's figures were not recorded for ac7b50c, so they cannot
  be compared.
- The wrapper's and the queue's out-of-context timing were not run.
- `make tb-coverage` and the release's other full-size runs were not run.
- `make acceptance` was not run on the changed model here.
- The top-level cases delay their windows by whole samples, so the full runs
  make no lag move. Moves, cancelled moves and the limit are covered by
  `est-jobseq`, `est-lag-limit` and `tb_lag_limit` only.
- The queue never fills in any run. A group has at most four entries in it,
  so 32 are enough, and the `count` limit was not reached.
