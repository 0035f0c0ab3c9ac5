# Correlator share unit testbench

`jc_group_share` lets groups p and p + 4 take turns on one correlator. Its
rules are in the correlator chapter (Sharing between two groups). The unit
testbench `sim/group/tb_group_share.sv` was written from that section and run
at 4912601. At 1f97c27 the chapter gained a reset rule (its Reset section) and
the testbench checks it, which is the second part of this record.

## Testbench

Two group sides queue windows at random, raise `pending` while the queue is
not empty, and take their head with `free && !busy && pending`. Each side has
its own buffer contents, in which the feedback is the reference delayed by an
even number of samples near the side's lags (-50 to -40 for side 0, 40 to 50
for side 1). A window searched around the other side's lag therefore finds
no peak. The estimator reads a quarter of the cycles on each side's port, and
the data of any read, the estimator's included, is on the port two cycles
later. Lags change at any time, settings only between a side's own windows,
and the settings are the defaults, an energy threshold no window passes, or a
peak threshold of 440 to 470 close to a clean window's peak of about 467.

A correlator of its own per side (`jc_group_corr`) is started with the side's
take, lag and settings and has every read granted at once. Every result of
the share unit is compared with it.

The run has light traffic, in which both sides are three times made to ask of
an idle correlator in the same cycle, a reset while a window reads, heavy
traffic, a reset asserted between edges in a grant cycle, and a drain.

Checks, each with its own tag:

- `free` one-hot (`free-onehot`), given only after a cycle in which the
  correlator was idle or finishing, no grant was outstanding and no window
  started (`free-busy`), only to a side that was pending (`free-pending`),
  always given when those conditions held with a side pending
  (`grant-missing`), and with both pending to the side that did not start the
  last window (`free-order`).
- Every grant used (`grant-unused`), no take while a window runs
  (`start-while-running`).
- `rd_request` and `finish` only on the side that owns the running window
  (`read-owner`, `finish-owner`), each result equal to the side's own
  correlator (`result`), and as many results as windows (`count`).
- A waiting side passed by at most one window of the other side (`passed`).
- `free`, `finish` and `rd_request` low in reset (`reset-outputs`), and no
  read or finish after a reset before a new take (`reset-stale`).
- The run must have seen excited and not excited windows, both sides asking
  of an idle correlator with a known last side, a side passed, denied reads,
  grants from idle and at least 30 windows a side (`coverage`). A watchdog
  ends a hung run (`timeout`).

## Results

`make test-tb-group-share`:

    windows compared: 76 on side 0, 74 on side 1, 100 excited, 50 not
    135 grants with both pending, 2 of them from idle, 10 grants from idle, 5 times both asking from the same cycle
    138 windows passing a waiting side, 35548 reads denied
    PASS tb_group_share

The unit's own assertions were on and did not fire. Seeds 1 to 20 of the same
build passed, with 145 to 150 windows compared. The share unit met every rule
checked.

`make test-tb-group-share-bad` builds 17 faulty copies behind one selector
(`scripts/unit_mutants.py`), without the unit's own assertions so that the
testbench's checks are the ones seen, and runs 2 input faults on the
unchanged copy. It took 106 s.

| Fault | Reported by |
|-------|-------------|
| none (unchanged unit behind the selector) | passes |
| settings of side 0 for every window | `result` |
| lag selected by the owner register | `result` |
| take index selected by the owner register | `result` |
| side 0 first when both wait | `free-order`, `passed` |
| both sides granted when both wait | `free-onehot`, `start-while-running` |
| side 0 granted when idle, pending or not | `free-pending`, `grant-unused` |
| grant while a window runs | `free-busy`, `start-while-running` |
| grant without the outstanding and start conditions | `free-busy` |
| grant one cycle late | `grant-missing` |
| read request to both sides | `read-owner` |
| correlator read granted without the group's grant | `result` |
| read data always from side 0 | `result` |
| every finish on side 0 | `finish-owner`, `timeout` |
| side 0 finish repeated a cycle later | `finish-owner`, `count` |
| grant kept through reset | `reset-outputs` |
| running flag kept through reset | `grant-missing`, `timeout` |
| correlator not reset | `reset-stale` |
| side 1 never takes its grant (input) | `grant-unused` |
| settings no window passes (input) | `coverage` |

All 20 rows gave the expected result.

## Not checked

- At 4912601 the correlator chapter gave no rule for reset. The testbench
  took the rule of the record path (outputs quiet in reset, nothing of a
  window cut by the reset after it) and accepted either side first when both
  asked right after a release. The reset rule below replaces this.
- The wait bound of 2,670 cycles in the chapter assumes windows of at most
  1,334 cycles. With a quarter of the reads denied, windows here take longer,
  so only the structural bound (one window of the other side) is checked.
- The result is 10 bits. A fault that misreads a few rows can leave it
  unchanged, which is why the peak threshold is set near the clean peak. A
  fault that misreads a single row was not tried.
- The reference is the same `jc_group_corr`, so the testbench checks the
  routing around it, not the correlator's arithmetic, which the group tests
  compare with the C++ model.

# Reset rule at 1f97c27

## Cause

The chapter said nothing about an estimator-domain reset, so the testbench
took no last side after a release and let either side go first. We read the
unit and found a rule already in it:

- `grant`, `running` and `owner` reset to 0 and `last` to 1, asynchronously.
  `free`, `finish` and `rd_request` are therefore low in reset, and after the
  release the unit acts as though side 1 had started the last window, so side 0
  goes first when both wait.
- `jc_group_corr` resets to idle with `finish` and `result` at 0, so the
  window in progress gives no finish.
- Both schedulers (`jc_group_sched`) reset on the same `est_rst_n` as the
  share unit (`rtl/top/jc_top.sv`, `rtl/group/jc_group.sv`). Every half
  becomes free and the correlation queue empties, so a cut window is dropped
  and `corr_pending` stays low until a frame that starts after the release
  has been written.

Nothing in this was wrong, so the RTL is unchanged. The chapter now states the
rule and the testbench checks it exactly.

## Testbench changes

Eight releases, each of which must give its first grant as the rule says:

| Release | Reset | Sides asking | First grant |
|---|---|---|---|
| 1 | power-on | both, first cycle after the release | side 0 |
| 2 | side 0's window reading | both, first cycle | side 0 |
| 3 | side 1's window reading | both, four cycles later | side 0 |
| 4 | side 0's window reading | side 1 alone, first cycle | side 1 |
| 5 | side 1's window reading | side 0 alone, first cycle | side 0 |
| 6 | side 0's window reading | side 1 from inside the reset, side 0 from the first cycle | side 0 |
| 7 | grant cycle, between edges | both, first cycle | side 0 |
| 8 | finish cycle, between edges | both, two cycles later | side 0 |

No random window arrives between a reset and its release case. New checks:

- `reset-first`: no `free` after the release before a side asks, and `free`
  in the cycle after the first edge that sees a side pending, to side 0 when
  both are pending and to the single side otherwise. `free-order` still
  applies from the first take after the release.
- `reset-cut`: no `finish` to a side before the side's own correlator has
  finished the window the side took since the release. That correlator has
  every read granted at once, so it is never later.
- `read-window`: every read of the owner is of the chain and half it took,
  and until its first denied read the owner's requests and addresses equal
  those of the side's own correlator in every cycle.
- `coverage` also needs each release case above, windows cut on both sides,
  a reset in a finish cycle, a side pending in reset and reads compared in
  step.

## Results

`make test-tb-group-share` at 1f97c27:

    cycle 6: release 1, pending 11 at edge 1, first grant 01
    cycle 57541: release 3, pending 11 at edge 5, first grant 01
    cycle 66477: release 4, pending 10 at edge 1, first grant 10
    cycle 111040: release 6, pending 11 at edge 1, first grant 01
    windows compared: 83 on side 0, 88 on side 1, 112 excited, 59 not
    137 windows passing a waiting side, 40725 reads denied, 609 reads in step with the own correlator
    8 releases: first grant with both asking at the first edge 4, both later 2, one side alone 1 and 1
    3 and 2 windows cut while reading, 1 in the finish cycle, 6 edges with a side asking in reset
    PASS tb_group_share

Seeds 1 to 20 of the same build (`+verilator+seed+N`) passed, with 168 to
174 windows compared and 608 to 742 reads compared in step. The run takes
3 ms of simulated time against 2 ms before.

`make test-tb-group-share-bad` has three rows more, added to the table before
they were run:

| Fault | Reported by |
|-------|-------------|
| `last` reset to 0, side 1 first after a release | `reset-first` |
| correlator not reset, its reads and finish gated by `running` | `reset-cut` |
| read chain tied to 0 | `read-window` |

All 23 rows gave the expected result, in 94 to 162 s over four runs on a
shared machine. Besides the checks each row names, the logs show `reset-cut`
and `read-window` also reporting the correlator that is not reset, the lag or
take index from the owner register and the gated correlator. No earlier row
changed its result.

| | before (4912601) | after (1f97c27) |
|---|---|---|
| Releases checked | 3, either side first | 8, side and cycle of the first grant |
| Windows cut by a reset | 1 | 5 reading, 1 in its finish cycle |
| Fault rows | 20 | 23 |
| Windows compared, seeds 1 to 20 | 145 to 150 | 168 to 174 |

`make test-group-pair` and `make test-group-pair-bad` passed at 1f97c27 with
the RTL unchanged.

## Not checked

- The pair testbench (`tb_group_pair`) has only the power-on reset, so the
  rule is checked on the share unit between group models, not between two
  real schedulers. The top-level case `tb_reset_est` resets the estimator
  domain in traffic but checks records and corrections, not the grant order.
- Release 3 and release 8 have no request in the first cycle after the
  release, because they test both sides asking later. The other six have one.
- `read-window` compares reads cycle for cycle only until the first denied
  read, 609 reads over 171 windows in the default run. After that it checks the chain and
  half only, so a cut window that ran on from the same chain and half with
  its second pass would be seen by `reset-cut` or `result` alone.
- `reset-cut` rests on the correlator never finishing sooner with fewer
  reads granted. That holds for every run here but is not proved.
- Reset recovery and removal timing of `est_rst_n` at these flip-flops is a
  place-and-route matter, and the image does not route yet.
