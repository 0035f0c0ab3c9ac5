# Correlator share unit testbench

`jc_group_share` lets groups p and p + 4 take turns on one correlator. Its
rules are in the correlator chapter (Sharing between two groups). The unit
testbench `sim/group/tb_group_share.sv` was written from that section and run
at 4912601.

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

- The correlator chapter gives no rule for reset. The testbench takes the
  rule of the record path (outputs quiet in reset, nothing of a window cut by
  the reset after it) and accepts either side first when both ask right after
  a release, since no last side is defined then.
- The wait bound of 2,670 cycles in the chapter assumes windows of at most
  1,334 cycles. With a quarter of the reads denied, windows here take longer,
  so only the structural bound (one window of the other side) is checked.
- The result is 10 bits. A fault that misreads a few rows can leave it
  unchanged, which is why the peak threshold is set near the clean peak. A
  fault that misreads a single row was not tried.
- The reference is the same `jc_group_corr`, so the testbench checks the
  routing around it, not the correlator's arithmetic, which the group tests
  compare with the C++ model.
