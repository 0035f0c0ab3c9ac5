# Collector testbench on the record path

`tb-collect` had been failing since the record path changed, because its
producers drove every stream's record at all times and it expected the output
one cycle after the take. It was written again from the partition chapter
(Record path) and the estimator chapter's port table, and run at 785be3c.

## Testbench

Eight wrapper models offer four records a job in chain order, hold
`rec_valid` until the take and drive the record on their port in the cycle
after the take only. Half of the jobs offer each record in the cycle after the
previous take, the others pause 0 to 5 cycles between records, and jobs are
0 to 150 cycles apart. The run has two random phases of 4,000 cycles, a reset
right after a take, a reset asserted between edges while a `rec_ready` is
high, 800 cycles with every stream busy, and a drain.

Checks, each with its own tag in the log:

- `rec_ready`: at most one a cycle (`two-ready`), only after a `rec_valid` in
  the cycle before (`ready-without-valid`), never twice in a row for a stream
  (`repeat-grant`), low in reset and at once on an asynchronous assertion
  (`ready-in-reset`), and equal in every cycle to a model that polls from
  stream 0 after reset, one stream a cycle (`poll-order`).
- At most one record port nonzero (`ports-mixed`), and the model's own port
  rule (`wrapper-rule`).
- Output: `rec_valid` exactly two cycles after each take (`missing`,
  `unexpected`), the record as taken (`record-data`), `cor_valid` for records
  without `no_window` only (`no-window`), the correction fields of the record
  (`cor-fields`), `rec` held between records (`hold`), each record once
  (`duplicate`), chain order within a job and event order (`order`), no valid
  in reset (`valid-in-reset`), and no record taken before a reset after it
  (`stale`).
- Bounds: taken by cycle `v + 8` of its valid (`wait-bound`), the last
  record of a job without pauses taken within 32 cycles of its first valid
  (`job-bound`), and 100 ± 1 records a stream in the 800 busy cycles
  (`share`).
- The run must have lost a record in a reset, seen records without a window,
  contention and grants in the first eight cycles after a release, and reached
  the 8-cycle wait (`coverage`). A watchdog ends a hung run (`timeout`).

## Results

`make test-tb-collect`:

    6635 records taken, 6633 delivered, 2 lost in 2 resets, 4939 corrections, 1694 without window
    longest wait 8 cycles, longest tight job 32 cycles, 10448 contended cycles
    records per stream in 800 busy cycles: 100 100 100 99 100 100 100 100
    PASS tb_jc_collect

The same binary with `+verilator+seed+1` to `+30` passed all 30 runs. The
collector meets every rule checked. Stream 3 has 99 records in the busy window
because its `rec_valid` was still low in the cycle before the window, when the
pointer was at it, so the window's first cycle has no grant and its 100th
grant falls in the cycle after the window (seen in a traced copy of the run).

`make test-tb-collect-bad` builds 14 faulty copies of the collector behind one
selector (`scripts/unit_mutants.py`), runs one of them also with wrappers that
keep their ports through reset, and runs 3 wrapper input faults on the
unchanged copy:

| Fault | Reported by |
|-------|-------------|
| none (unchanged collector behind the selector) | passes |
| poll pointer stuck at stream 0 | `poll-order`, `repeat-grant`, `wait-bound`, `job-bound`, `share`, `timeout` |
| every valid stream granted at once | `two-ready`, `ports-mixed`, `record-data` |
| polled stream granted without its valid | `ready-without-valid` |
| poll pointer reset to stream 3 | `poll-order` |
| stream 7 left out of the OR | `record-data` |
| output valid also in the take cycle | `unexpected`, `duplicate` |
| output valid dropped after a valid | `missing` |
| output register loaded every cycle | `hold` |
| `cor_valid` with every record | `no-window` |
| `cor.held` from `flags.frozen` | `cor-fields` |
| `rec_valid` set in reset | `valid-in-reset` |
| take of the last cycle kept through reset | `unexpected` |
| the same, with wrappers that keep their port through reset | `stale` |
| grant kept through reset and not gated by it | `ready-in-reset` |
| stream 3's record left on its port one cycle more | `wrapper-rule`, `record-data` |
| stream 5 offers chains 1 and 2 swapped | `order` |
| no record without a window | `coverage` |

All 18 rows gave the expected result. `tb-top-bad`, whose collector half is
the stuck poll pointer, now fails that half with `poll-order` as it should,
instead of passing without showing anything.

## Not checked

- A wrapper that follows the specification raises its first `rec_valid` one
  cycle after the reset release at the earliest, so no grant at the first
  edge after release is ever seen. The poll model would check one.
- The models are wrappers as the specification describes them, not `jc_rls`.
  The real wrappers' record path is run by `est-smoke` and the top-level
  cases.
- Build and run take about 22 s for `tb-collect` and 19 to 25 s for
  `tb-collect-bad` on two cores.
